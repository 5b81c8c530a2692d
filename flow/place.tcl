# Placement stage: global placement, scan stitch, timing repair and legalization

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
source $flow_dir/$design.tcl
source $flow_dir/kit.tcl
set_thread_count $::env(NUM_THREADS)
read_kit_liberty
read_db $::env(FLOORPLAN_ODB)
with_output_to_variable sdc_messages { read_sdc $::env(SDC) }
puts -nonewline $sdc_messages
set_kit_parasitics
set_routing_layers -signal [join $signal_layers -]

# Repairs add no SLVT cells, which keeps the SLVT share at what synthesis
# chose, well under the 28% limit.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* SDF* ICG*}

# first placement and scan chains
source $flow_dir/spare_kinds.tcl
global_placement -timing_driven -density $place_density
source $flow_dir/scan_stitch.tcl
if {[info exists input_registers]} {
  source $flow_dir/input_registers.tcl
}

# repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# A second round on the legal placement mends what legalization moved.
estimate_parasitics -placement
repair_timing -setup
if {[info exists input_registers]} {
  puts "input registers: [return_port_registers] moved back beside their pins"
}
if {[info exists spare_cells]} {
  source $flow_dir/spare_cells.tcl
}

# General spares come after the repairs, which they would otherwise steer.
source $flow_dir/spare_clusters.tcl
detailed_placement
check_placement
report_spare_reach

# results
estimate_parasitics -placement
source $flow_dir/reports.tcl
write_db $out_dir/placed.odb
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v
source $flow_dir/checks.tcl
