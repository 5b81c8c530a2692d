# Entry 9 of the reorder buffer reads valid in every cycle after reset (rtl/wab_seq_rob.sv).
/^      if (alloc && tail_q\[i\]) begin$/i\      if (rst_q \&\& i == 9) valid_q[i] <= 1'b1;
