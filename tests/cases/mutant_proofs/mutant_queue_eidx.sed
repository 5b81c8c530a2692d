# Bit 3 of the epoch index held in write queue entry 4 reads inverted (rtl/wab_bank_write_queue.sv).
s/^    assign entry_eidx\[e\] = eidx_q;$/    assign entry_eidx[e] = (e == 4) ? eidx_q ^ 5'b01000 : eidx_q;/
