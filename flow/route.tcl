# Routing stage: global route and repair on its wires, detailed route, fill

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
source $flow_dir/$design.tcl
source $flow_dir/kit.tcl
source $flow_dir/corners.tcl
set_thread_count $::env(NUM_THREADS)
read_corner_liberty {slow fast}
read_db $::env(CTS_ODB)
if {[info exists ::env(BACKEND_HOOKS)] && [file exists $::env(BACKEND_HOOKS)]} {
  source $::env(BACKEND_HOOKS)
  backend_repair_settings
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_kit_parasitics
set_wire_rc -clock -layer M5
# A level's backend hooks may have the estimates on global routes follow the
# extraction rules, where the router can foretell extraction from them.
if {[llength [info commands route_estimate_settings]] > 0} {
  route_estimate_settings $platform/rcx_patterns.rules
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* SDF* ICG*}

# The top routes M7 and above, so every net of the partition stays on M6
# and below. M1 holds only the cells' own pins.
set_routing_layers -signal [join $signal_layers -] -clock M2-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25

# global route
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on global routes
set setup_margin 5
set hold_margin 3
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold is repaired with scan_en free at the functional period, so scan
# inputs and data inputs are padded against the same setup limit. The shift
# mode alone would let hold buffers use up the setup slack of data paths.
# read_sdc adds to the constraints and keeps the functional mode's case
# analysis on scan_en, so it is lifted here and set again afterwards.
read_sdc $::env(FLOW_SDC)
lift_scan_enable
estimate_parasitics -global_routing
report_hold_by_mode "route: before hold repair"
repair_hold $hold_margin -max_buffer_percent 50
report_hold_by_mode "route: after hold repair"
hold_scan_enable
read_sdc $::env(SDC)
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement

# Timing at global route decides whether the detailed route is worth it.
set global_slack [worst_slack -max]
set global_hold [worst_slack -min]
puts "global route: worst slack [format %.1f $global_slack] ps, hold [format %.1f $global_hold] ps"
write_db $out_dir/global_route.odb
set route_gate [expr {[info exists ::env(ROUTE_GATE_PS)] ? $::env(ROUTE_GATE_PS) : 10}]
if {$global_slack < -$route_gate} {
  error "global route: setup misses by [format %.1f [expr {-$global_slack}]] ps, over the $route_gate ps that the detailed route may win back"
}

# detailed route
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# Fill every gap, taps stay. Decaps are left out because cells added to a
# routed block must not come near its wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# results
estimate_parasitics -global_routing
source $flow_dir/stage_reports.tcl
write_db $out_dir/route.odb
write_def $out_dir/route.def
