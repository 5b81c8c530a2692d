# Floorplan stage: die, macros, pins, taps, scan flops and power grid

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
source $flow_dir/$design.tcl
source $flow_dir/kit.tcl
set_thread_count $::env(NUM_THREADS)
read_kit_lef
read_kit_liberty

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# die and rows
set core_box [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -]

# macros and pins
suppress_message PPL 70
write_def $out_dir/initial.def
set lef_arguments {}
foreach macro $macro_masters {
  lappend lef_arguments --lef $platform/lef/$macro.lef
}
if {[info exists ::env(BLOCK_VIEWS)]} {
  foreach view $::env(BLOCK_VIEWS) {
    lappend lef_arguments --lef $view.lef
  }
}
puts [exec python3 $flow_dir/floorplan.py --settings $flow_dir/$design.tcl --def $out_dir/initial.def \
  --tracks $platform/openRoad/make_tracks.tcl --out $out_dir/placement.tcl {*}$lef_arguments]
source $out_dir/placement.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops
source $flow_dir/scan_swap.tcl

# Regions come after the swap, which makes the flops anew.
if {[info exists cell_regions]} {
  source $flow_dir/regions.tcl
}

# power grid
source $flow_dir/$pdn_script

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
