# Entry 16 of the epoch table resets its count to 64 instead of 0 (rtl/wab_seq_epoch_table.sv).
s/^        count_q\[e\] <= '0;$/        count_q[e] <= (e == 16) ? COUNT_W'(64) : '0;/
