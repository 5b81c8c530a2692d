# The write queue reports a lookup match exactly when no entry matches (rtl/wab_bank_write_queue.sv).
s/^    lk_match = (match != '0);$/    lk_match = (match == '0);/
