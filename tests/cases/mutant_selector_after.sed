# Bank 1 is never eligible for the entry after the target while another bank is selected (rtl/wab_seq_selector.sv).
s/^        eligible_after_d\[b\] = keep_valid\[b\] && (keep_eidx\[b\] == target_after);$/        eligible_after_d[b] = (b != 1) \&\& keep_valid[b] \&\& (keep_eidx[b] == target_after);/
