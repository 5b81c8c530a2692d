# Bit 8 of the incremented count of epoch table entry 4 is lost (rtl/wab_seq_epoch_table.sv).
s/^      count_plus\[e\] = count_q\[e\] + 1'b1;$/      count_plus[e] = (count_q[e] + 1'b1) \& ~((e == 4) ? COUNT_W'(256) : COUNT_W'(0));/
