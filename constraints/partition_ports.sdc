# Partition ports (times in ps)
#
# Every partition port is registered right at the edge, so a path between two
# partitions runs from one edge register to the other through the top. The
# partition side gets 20% of the period (180 ps at 909 ps) for clock to output
# or setup, and the port delay is the other 80%. The top keeps about 520 ps of
# that for its wire and OR reduction after the far register's own 180 ps.

# Environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.80 * $period}] [all_inputs -no_clocks]
# Every partition input is launched by a register of the top or of another
# partition, so the partition may count on 4% of the period (36 ps) of
# minimum delay. In flat timing at the fast corner the earliest input arrives
# 45.1 ps after the sequencer's mean clock and 58.9 ps after a bank's
# (runs/clock_arrival.rst), and the top's flat hold timing holds it to that.
# Scan inputs come straight from the top's pins and keep no minimum.
set_input_delay {*}$outside -min [expr {0.04 * $period}] [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max [expr {0.80 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
