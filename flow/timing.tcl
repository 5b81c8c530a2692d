# Timing of a placed level in one mode, on estimated wires and ideal clocks

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set mode $::env(MODE)
source [file dirname [file normalize [info script]]]/kit.tcl
set_thread_count $::env(NUM_THREADS)
read_kit_liberty
read_db $::env(PLACED_ODB)
read_sdc $::env(SDC)
set_kit_parasitics
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -digits 1 > $out_dir/setup_$mode.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold_$mode.rpt
puts "timing $mode: worst slack [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
