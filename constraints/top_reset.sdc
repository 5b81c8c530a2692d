# Asynchronous reset at the top (times in ps)
#
# rst_n is asynchronous to clk. Its only reader is the first stage of the
# reset synchronizer, so it gets no input delay and no setup check there.

# The bound keeps the wire from the pin to the first stage within the time
# that a host input has inside the block (60% of the period).
set_max_delay -ignore_clock_latency [expr {0.60 * $period}] -from [get_ports rst_n]

# An asynchronous input has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
