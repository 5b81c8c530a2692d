# Clock tree stage of the top: trunk to the partitions, tree of the top's own registers, repair at both corners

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
read_db $::env(PLACED_ODB)
read_partition_views {slow fast}
if {[info exists ::env(BACKEND_HOOKS)] && [file exists $::env(BACKEND_HOOKS)]} {
  source $::env(BACKEND_HOOKS)
  backend_repair_settings
}
read_sdc $::env(SDC)
set_kit_parasitics
set_routing_layers -signal [join $signal_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* SDF* ICG*}
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock gates beside their registers
# The placer leaves a gate near the logic of its enable, up to 200 um from
# the registers that it clocks (the response gate sat in the spine). Its
# branch then needs four levels and 200 ps, and the whole tree waits for it.
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set inst [$block findInst [get_full_name $gate]]
  set xs {}
  set ys {}
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$term getInst] eq $inst} {
      continue
    }
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  puts "clock tree: [get_full_name $gate] moved by [format %.1f [expr {(abs($x - [lindex [$inst getLocation] 0]) + abs($y - [lindex [$inst getLocation] 1])) / double($dbu)}]] um to its registers"
  $inst setLocation $x $y
}
detailed_placement

# Trunk and partition branches
# Each partition's clock pin sits at the middle of its spine edge. The hub
# lies at the middle of the spine, between the bank columns, and feeds one
# buffer above each bank column and one on the way to the sequencer.
proc clock_pin_location {instance} {
  global block dbu
  set box [[[$block findInst $instance] findITerm clk] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Puts one trunk cell in front of the given pins and returns the new cell's input.
set trunk_cell BUFx16f_ASAP7_75t_L
proc drive_pins {pins location name} {
  global trunk_cell
  insert_buffer -buffer_cell $trunk_cell -load_pins $pins -location $location \
    -buffer_name $name -net_name $name -load_pins_on_diff_nets
  return "[get_full_name [get_cells ${name}*]]/A"
}

lassign [clock_pin_location u_bank0] west_x south_y
lassign [clock_pin_location u_bank2] - north_y
lassign [clock_pin_location u_bank1] east_x
lassign [clock_pin_location u_seq] sequencer_x sequencer_y
set spine_y [expr {($south_y + $north_y) / 2.0}]
set hub_x [expr {($west_x + $east_x) / 2.0}]
set west_branch [drive_pins {u_bank0/clk u_bank2/clk} [list $west_x $spine_y] clock_west]
set east_branch [drive_pins {u_bank1/clk u_bank3/clk} [list $east_x $spine_y] clock_east]
set sequencer_branch [drive_pins {u_seq/clk} [list [expr {($east_x + $sequencer_x) / 2.0}] $sequencer_y] clock_sequencer]
set trunk_input [drive_pins [list $west_branch $east_branch $sequencer_branch] [list $hub_x $spine_y] clock_hub]

# The trunk runs from the clock port at the southwest corner up the host
# strip to the spine, then along the spine to the hub, with a cell every
# trunk_step microns at most.
set trunk_step 100.0
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {[$port_box xMax] / double($dbu) + 8.0}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set strip_x [expr {$host_strip_width / 2.0}]
set rise [expr {$spine_y - $port_y}]
set trunk_length [expr {abs($strip_x - $port_x) + $rise + ($hub_x - $strip_x)}]
set segments [expr {int(ceil($trunk_length / $trunk_step))}]
for {set index [expr {$segments - 1}]} {$index >= 0} {incr index -1} {
  set distance [expr {$index * $trunk_length / $segments}]
  if {$distance <= $rise} {
    set location [list $strip_x [expr {$port_y + $distance}]]
  } else {
    set location [list [expr {$strip_x + $distance - $rise}] $spine_y]
  }
  set trunk_input [drive_pins [list $trunk_input] $location clock_trunk_$index]
}

# Everything else on the port's net is the top's own tree.
set register_loads {}
foreach pin [get_pins -of_objects [get_nets clk]] {
  if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne $trunk_input} {
    lappend register_loads [get_full_name $pin]
  }
}
set register_root [drive_pins $register_loads [list $port_x $port_y] clock_registers]
set register_net [get_full_name [get_nets -of_objects [get_pins [file dirname $register_root]/Y]]]

# The register tree hangs off a trunk cell part of the way up the host
# strip, so that the top's registers come out level with the partitions'
# registers, which sit a partition's own latency (about 185 ps) behind
# their clock pins.
set tap_cell [$block findInst [get_full_name [get_cells clock_trunk_${register_tree_tap}*]]]
set root_cell [$block findInst [file dirname $register_root]]
[$root_cell findITerm A] disconnect
[$root_cell findITerm A] connect [[$tap_cell findITerm Y] getNet]
$root_cell setLocation {*}[$tap_cell getLocation]
puts "clock tree: register tree taps [$tap_cell getName]"

# The trunk keeps to the upper layers at double width and spacing, and
# neither the tree builder nor the repairs touch it.
set trunk_pattern {clock_trunk_* clock_hub* clock_west* clock_east* clock_sequencer*}
set trunk_cells [get_cells $trunk_pattern]
set trunk_nets [get_nets $trunk_pattern]
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  set_net_routing -layers M5-M7 $net
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
}
set_dont_touch $trunk_cells
set_dont_touch $trunk_nets
puts "clock tree: trunk of [llength $trunk_cells] cells, [format %.0f $trunk_length] um to the hub"

# Register tree
# The gated branches are built first, so that the register tree counts
# their delay when it balances them against the free registers.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 45
set gated_nets [lmap gate [get_cells -filter "ref_name =~ ICG*"] {get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -clk_nets $gated_nets \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr root_only
# Leaf clusters of at most 50 um and 32 registers. Left to itself, the tree
# builder made the register tree 8 to 12 levels deep from one placement to
# the next (396 to 471 ps); with these clusters it came out 10 to 11 deep
# at 383 to 428 ps on the same placements.
set clock_cluster_diameter 50
set clock_cluster_size 32
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -clk_nets [list $register_net] \
  -sink_clustering_max_diameter $clock_cluster_diameter -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr root_only

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency > $out_dir/latency_tree.rpt
report_clock_skew > $out_dir/skew_tree.rpt
foreach partition [get_cells -filter "is_macro"] {
  set pin [get_pins [get_full_name $partition]/clk]
  puts "clock tree: [get_full_name $pin] at [format %.1f [get_property $pin arrival_max_rise]] ps, slew [format %.1f [get_property $pin slew_max]] ps"
}

# Port buffers, as in the partitions
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
detailed_placement

# Setup and hold at both corners
set setup_margin 10
set hold_margin 0
repair_design
repair_timing -setup -setup_margin $setup_margin

# The functional mode holds scan_en constant, so its tree's slews read 0 and
# the first repair leaves it alone, while sign-off reads them in every mode.
# Reading another SDC adds to the constraints and keeps the case analysis,
# so it is lifted for this repair alone. The partitions' scan_en pins allow
# 302.7 ps, and the margin covers what routing adds.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]

# Hold under the layout constraints, which pad the outputs
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_hold $hold_margin -max_buffer_percent 50
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# results
estimate_parasitics -placement
source $flow_dir/stage_reports.tcl
write_db $out_dir/cts.odb
write_def $out_dir/cts.def
