# Global route of a placed level, for its congestion only

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
source [file dirname [file normalize [info script]]]/$design.tcl
source [file dirname [file normalize [info script]]]/kit.tcl
set_thread_count $::env(NUM_THREADS)
read_kit_liberty
read_db $::env(PLACED_ODB)
read_sdc $::env(SDC)
set_kit_parasitics
set_routing_layers -signal [join $signal_layers -]
global_route -allow_congestion -verbose -congestion_report_file $out_dir/congestion.rpt
