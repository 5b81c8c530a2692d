# Final stage: checks, DEF, netlist and database of the routed partition, then extracted timing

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
set ::clock_tree_built 1
read_sdc $::env(SDC)

# checks
global_connect
check_placement
detailed_route -check_only -output_drc $out_dir/drc.rpt
set drc_count 0
if {[file exists $out_dir/drc.rpt]} {
  set handle [open $out_dir/drc.rpt]
  set drc_count [regexp -all {violation type} [read $handle]]
  close $handle
}
puts "final: router violations $drc_count"

# Hand-off files are written before extraction, which drops the router's
# patches from the database.
write_def $out_dir/final.def
# Taps and fill have no function, so the netlist leaves them out.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$cell getName]]} {
      lappend physical_cells [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $out_dir/final.v
write_db $out_dir/final.odb
write_sdc $out_dir/final.sdc

# extracted timing
set platform_rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
source $flow_dir/stage_reports.tcl
