# The grant pipeline of the reorder buffer keeps shifting in reset (rtl/wab_seq_rob.sv).
s/^      flight_valid_q <= '0;$/      flight_valid_q <= {flight_valid_q[1:0], grant_valid};/
