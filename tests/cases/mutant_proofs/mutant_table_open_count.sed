# Entry 10 of the epoch table opens with its old count plus one instead of the opening descriptor (rtl/wab_seq_epoch_table.sv).
s/^          count_q\[e\] <= COUNT_W'(increment\[e\]);$/          count_q[e] <= (e == 10) ? count_plus[e] : COUNT_W'(increment[e]);/
