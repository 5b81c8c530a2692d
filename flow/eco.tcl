# Hold ECO on the routed partition, timed on the sign-off's extraction of the same layout

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
source $flow_dir/$design.tcl
source $flow_dir/kit.tcl
source $flow_dir/corners.tcl
set_thread_count $::env(NUM_THREADS)
read_corner_liberty {slow fast}
read_db $::env(ROUTE_ODB)
if {[info exists ::env(BACKEND_HOOKS)] && [file exists $::env(BACKEND_HOOKS)]} {
  source $::env(BACKEND_HOOKS)
  backend_repair_settings
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_kit_parasitics
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock M2-$top_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* SDF* ICG*}

# The router's extraction spreads each wire's coupling along it, where
# sign-off's puts it behind the wire's whole resistance, so the two read a
# long net's delay apart by up to 12 ps (runs/extraction_correlation.rst).
# This stage reads sign-off's own parasitics of the same layout.
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
hold_scan_enable
puts "eco: before, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Where a level allows it, hold may take setup, since both are read here as
# sign-off reads them, and setup repair then wins back what it can. In the
# bank that moved the miss to setup (114 endpoints), so it keeps setup.
set hold_margin 4
set hold_options {}
if {[info exists ::env(HOLD_TAKES_SETUP)] && $::env(HOLD_TAKES_SETUP) eq "1"} {
  lappend hold_options -allow_setup_violations
}
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0}]
remove_fillers
global_route -start_incremental
lift_scan_enable
report_hold_by_mode "eco: before hold repair"
repair_hold $hold_margin -max_buffer_percent 20 {*}$hold_options
report_hold_by_mode "eco: after hold repair"
hold_scan_enable
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
puts "eco: after repair, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# route the touched nets, fill again
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $out_dir/eco.odb
write_def $out_dir/eco.def
