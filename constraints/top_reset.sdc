# Asynchronous reset at the top (times in ps)
#
# rst_n is asynchronous to clk, and its only reader is the first stage of the
# reset synchronizer. It takes the common input budget from the outside.

set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# The first stage samples rst_n with no setup relation to clk, so its setup
# check becomes a bound of one period, clock latency aside. The input budget
# above counts from the mean clock arrival at the registers, so the bound
# counts from there too, which leaves 60% of the period for the wire from
# the pin. With several corners in one session the slow one's arrival is taken.
if {[catch {mean_clock_arrival clk} reset_reference]} {
  set reset_reference [mean_clock_arrival clk slow]
}
set_max_delay -ignore_clock_latency [expr {$period + $reset_reference}] -from [get_ports rst_n]

# An asynchronous input has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
