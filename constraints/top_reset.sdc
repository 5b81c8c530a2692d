# Asynchronous reset at the top (times in ps)
#
# rst_n is asynchronous to clk, and its only reader is the first stage of the
# reset synchronizer. It takes the common input budget from the outside.

set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# The first stage samples rst_n with no setup relation to clk, so its setup
# check becomes a bound of one period, clock latency aside. With the input
# budget above, that leaves 60% of the period for the wire from the pin.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]

# An asynchronous input has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
