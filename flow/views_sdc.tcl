# One mode's constraints of a routed top, resolved on its layout at the slow corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/corners.tcl
source $flow_dir/top_views.tcl
set_thread_count $::env(NUM_THREADS)

read_corner_liberty {slow}
read_partition_views {slow}
read_db $::env(FINAL_ODB)
read_spef $::env(SPEF)

# The port budgets count from the registers' mean clock arrival, and the
# reset bound adds that arrival to the period. Both are taken here from the
# propagated tree at the slow corner, as sign-off's setup check takes them,
# and written out as plain reference pins and numbers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -digits 4 $::env(OUT)
