# arrive_valid_q of the reorder buffer takes the grant pipeline in reset too (rtl/wab_seq_rob.sv).
s/^      arrive_valid_q <= 1'b0;$/      arrive_valid_q <= flight_valid_q[2];/
