# Repair stage of the top: timing on the extracted routes, then fill again

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
source $flow_dir/$design.tcl
source $flow_dir/kit.tcl
source $flow_dir/corners.tcl
source $flow_dir/top_views.tcl
set_thread_count $::env(NUM_THREADS)
read_corner_liberty {slow fast}
read_db $::env(ROUTE_ODB)
read_partition_views {slow fast}
source $::env(BACKEND_HOOKS)
backend_repair_settings
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_kit_parasitics
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock M2-$top_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* SDF* ICG*}

# repair on extracted routes
remove_fillers

# Under the functional mode's case analysis the scan enable's tree is
# constant, so this repair would size its buffers down as if nothing
# depended on them, while sign-off reads their slews in every mode.
proc repeater_tree {net} {
  set cells {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend cells [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend cells {*}[repeater_tree [$output getNet]]
      }
    }
  }
  return $cells
}

# The tree is repaired first with scan_en free, on this layout's extraction
# (read back from SPEF, since repair_design otherwise falls back to
# placement estimates), and its changes are routed.
unset_case_analysis [get_ports scan_en]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/routed.spef
read_spef -corner slow $out_dir/routed.spef
read_spef -corner fast $out_dir/routed.spef
global_route -start_incremental
repair_design -slew_margin 10
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set_case_analysis 0 [get_ports scan_en]

set scan_enable_cells [repeater_tree [[[ord::get_db_block] findBTerm scan_en] getNet]]
set_dont_touch [get_cells $scan_enable_cells]
puts "repair: [llength $scan_enable_cells] cells of the scan enable's tree held"

# The layout constraints pad the outputs for flat timing across the levels.
read_sdc $::env(FLOW_SDC)
routed_timing_repair $platform/rcx_patterns.rules

# fill
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# results
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
source $flow_dir/stage_reports.tcl
write_db $out_dir/repair.odb
write_def $out_dir/repair.def
