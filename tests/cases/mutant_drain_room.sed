# The read hold counts a waiting drain read only when the drain buffer has no room (rtl/wab_bank_log.sv).
s/assign drain_waiting = drain_owed \&\& (drain_ptr != log_tail) \&\& drain_room;/assign drain_waiting = drain_owed \&\& (drain_ptr != log_tail) \&\& !drain_room;/
