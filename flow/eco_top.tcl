# Change order revision of the top, on the base revision's routed database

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
read_db $::env(BASE_ODB)
read_partition_views {slow fast}
source $::env(BACKEND_HOOKS)
eco_repair_settings
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_kit_parasitics
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock M2-$top_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* SDF* ICG*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $platform/rcx_patterns.rules
set moved_buses {media_wr_*}
set host_inputs [get_ports -filter "direction == input" {host_wr_* host_rd_*}]
set media_outputs [get_ports -filter "direction == output" $moved_buses]

# Setup slack at SS that the moved outputs must reach on the router's
# extraction under the layout constraints. These pad each output's setup by
# 12.0 ps (constraints/wab_top_flow.sdc), so the target keeps 27 ps against
# the output budget, of which sign-off's extraction, reading the media
# outputs 4 to 8 ps worse than the router's, leaves 19 to 23 ps.
set output_setup_target 15
# Hold slack at FF under the layout constraints that a moved output keeps
# when its hold buffers come out. With their 0.45 ps of hold padding, this
# keeps 30.45 ps against the output budget.
set output_hold_keep 30

proc worst_of {delay scene args} {
  set paths [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "eco: no $delay path at $scene for $args"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc report_ports {label} {
  global host_inputs media_outputs
  puts "$label: host inputs setup [worst_of max slow -from $host_inputs] ps,\
    media write outputs setup [worst_of max slow -to $media_outputs] ps, hold at FF [worst_of min fast -to $media_outputs] ps,\
    media_wr_ready setup [worst_of max slow -from [get_ports media_wr_ready]] ps"
  puts "$label: worst setup [format %.1f [worst_slack -max -scene slow]] ps at SS,\
    hold [format %.1f [worst_slack -min -scene slow]] ps at SS and [format %.1f [worst_slack -min -scene fast]] ps at FF"
}

proc input_terms {net} {
  set terms {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend terms $term
    }
  }
  return $terms
}

proc read_extraction {name} {
  global rules out_dir
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/$name.spef
  read_spef -corner slow $out_dir/$name.spef
  read_spef -corner fast $out_dir/$name.spef
}

# Wires of the nets that an edit touched are taken out, so that the
# incremental route lays them again from their new pins.
proc route_touched {nets step label} {
  global out_dir
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $out_dir/congestion_$step.rpt
  set congested 0
  if {[file exists $out_dir/congestion_$step.rpt]} {
    set handle [open $out_dir/congestion_$step.rpt]
    set congested [regexp -all {violation type} [read $handle]]
    close $handle
  }
  estimate_parasitics -global_routing
  puts "eco: global route after the $label, $congested gcell edges over their adjusted capacity"
  report_ports "eco: global route after the $label (estimates on every net)"
  detailed_route -output_drc $out_dir/route_drc_$step.rpt -droute_end_iter 64 -verbose 1
}

# before, on the base's own extraction
read_spef -corner slow $::env(BASE_SPEF)
read_spef -corner fast $::env(BASE_SPEF)
report_ports "eco: before"

# Clock tree held
# Every net from the clock port through buffers and clock gates to the
# register, macro and partition clock pins, with the cells that drive them.
set clock_nets {}
set clock_cells {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[lsearch -exact $clock_nets [$net getName]] >= 0} {
    continue
  }
  lappend clock_nets [$net getName]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {![$term isInputSignal] || [$master isBlock] || [regexp {^(DFF|SDF|fakeram)} [$master getName]]} {
      continue
    }
    lappend clock_cells [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
set_dont_touch [get_nets $clock_nets]
set_dont_touch [get_cells $clock_cells]
puts "eco: clock tree held, [llength $clock_cells] cells and [llength $clock_nets] nets"

remove_fillers
global_route -start_incremental

# pins
source $::env(PIN_MOVES)
set touched {}
foreach bterm [$block getBTerms] {
  if {[string match $moved_buses [$bterm getName]]} {
    lappend touched [$bterm getNet]
  }
}

# Spare buffers at the moved inputs
# The spare nearest the new pin becomes the port's buffer and drives the
# base's loads over the long wire south. The base's port buffer beside the
# old pin would only add delay and is taken out.
set spare_masters {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set used_spares {}
set removed_cells {}
foreach bterm [$block getBTerms] {
  if {![string match $moved_buses [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set spare NULL
  set nearest 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [lsearch -exact $spare_masters [[$inst getMaster] getName]] < 0
        || [lsearch -exact $used_spares [$inst getName]] >= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$spare eq "NULL" || $distance < $nearest} {
      set spare $inst
      set nearest $distance
    }
  }
  if {$spare eq "NULL"} {
    error "eco: no spare buffer left for [$bterm getName]"
  }
  lappend used_spares [$spare getName]

  # The spare drives the port buffer's own output net, so that its loads
  # keep their connections.
  set port_net [$bterm getNet]
  set loads [input_terms $port_net]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
    error "eco: [$bterm getName] has no port buffer of its own"
  }
  set buffered_net [[$buffer findITerm Y] getNet]
  lappend removed_cells [$buffer getName]
  odb::dbInst_destroy $buffer
  set input [$spare findITerm A]
  set tie_net [$input getNet]
  $spare setDoNotTouch 0
  $tie_net setDoNotTouch 0
  $input disconnect
  $tie_net setDoNotTouch 1
  $input connect $port_net
  [$spare findITerm Y] connect $buffered_net
  $spare setDoNotTouch 1
  lappend touched $buffered_net
  puts "eco: [$bterm getName] buffered by [$spare getName] ([[$spare getMaster] getName]),\
    [format %.1f [expr {$nearest / double($dbu)}]] um from its pin, port buffer taken out: [lindex $removed_cells end]"
}

route_touched $touched pins "pin moves"
read_extraction pins
report_ports "eco: pins moved"

# The layout constraints pad the outputs for flat timing, and the repairs
# below aim at them.
read_sdc $::env(FLOW_SDC)
set_case_analysis 0 [get_ports scan_en]

# Only the cells named are legalized; every other cell is locked where it stands.
proc legalize_only {names} {
  global block
  set moving [dict create]
  foreach name $names {
    dict set moving $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc nets_of {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  return $nets
}

# Port buffers of the moved outputs
# The last buffer of each output now drives some 60 um of wire to its north
# pin, where the base chose it for a few microns (often a BUFx2). Each output
# short of the target whose port buffer is smaller gets a BUFx6f there. A
# BUFx12f gained 4 ps more, but these buffers draw most of the strip's
# current, and with them the supply dropped 2.03%, over the 2% limit.
set port_buffer_master BUFx6f_ASAP7_75t_L
set port_buffer_width [[[ord::get_db] findMaster $port_buffer_master] getWidth]

# East of the last M5 straps the rails are fed only along their own thin
# metal, so the strip's cells at the core's edge drop the most. With the
# resized buffers moved west, those that were already large enough still
# dropped 2.02% there, so every port buffer of a moved output goes west to
# the straps, at the same height.
set strap_x 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box xMax] > $strap_x} {
      set strap_x [$box xMax]
    }
  }
}
if {$strap_x == 0} {
  error "eco: no M5 strap of VDD"
}
set resized_cells {}
set moved_cells {}
set touched {}
global_route -start_incremental
foreach port [get_ports -filter "direction == output" $moved_buses] {
  set path [lindex [find_timing_paths -path_delay max -scene slow -to $port] 0]
  if {$path eq ""} {
    continue
  }
  set driver NULL
  foreach term [[[$block findBTerm [get_name $port]] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
    continue
  }
  if {[get_property $path slack] < $output_setup_target && [[$driver getMaster] getWidth] < $port_buffer_width} {
    replace_cell [$driver getName] $port_buffer_master
    lappend resized_cells [$driver getName]
  }
  lassign [$driver getLocation] x y
  set west [expr {$strap_x - [[$driver getMaster] getWidth]}]
  if {$x > $west} {
    $driver setLocation $west $y
    lappend moved_cells [$driver getName]
  }
  lappend touched {*}[nets_of $driver]
}
legalize_only [lsort -unique [concat $resized_cells $moved_cells]]
route_touched $touched sizing "port buffer sizing"
read_extraction sizing
puts "eco: [llength $resized_cells] port buffers of moved outputs resized to $port_buffer_master,\
  [llength $moved_cells] moved west of x [format %.3f [expr {$strap_x / double($dbu)}]] um"
report_ports "eco: port buffers resized and moved (layout constraints)"

# Delay from input to output of each buffer along a path, by instance, in path order
proc buffer_delays {path} {
  set delays {}
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    if {$previous ne "" && [regexp {^(.*)/Y$} [get_full_name [get_property $point pin]] -> name]} {
      dict set delays $name [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  return $delays
}

# Hold buffers out of the moved outputs
# The base padded output hold, and its hold repair left up to seven buffers
# on each media write output, which now meets hold at FF by over 100 ps. The
# wire to the north pin costs setup, so an output that misses the target
# loses the buffers right before its port buffer, one after another, as long
# as it keeps output_hold_keep of hold. The port's buffer then takes the
# input of the last buffer that stays, so that one cell is rewired for each
# output. The first buffer, which the partition's pin drives, stays too.
set touched {}
set short_outputs 0
global_route -start_incremental
foreach port [get_ports -filter "direction == output" $moved_buses] {
  set path [lindex [find_timing_paths -path_delay max -scene slow -to $port] 0]
  if {$path eq "" || [get_property $path slack] >= $output_setup_target} {
    continue
  }
  incr short_outputs
  set need [expr {$output_setup_target - [get_property $path slack]}]
  set hold_path [lindex [find_timing_paths -path_delay min -scene fast -to $port] 0]
  set hold [get_property $hold_path slack]
  set late [buffer_delays $path]
  set early [buffer_delays $hold_path]

  set names [dict keys $late]
  set port_buffer [$block findInst [lindex $names end]]
  set run {}
  foreach name [lreverse [lrange $names 1 end-1]] {
    set inst [$block findInst $name]
    set output_net [[$inst findITerm Y] getNet]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]
        || [llength [input_terms $output_net]] != 1 || ![dict exists $early $name]} {
      break
    }
    if {$need <= 0 || $hold - [dict get $early $name] < $output_hold_keep} {
      break
    }
    lappend run $inst
    set need [expr {$need - [dict get $late $name]}]
    set hold [expr {$hold - [dict get $early $name]}]
  }
  if {[llength $run] == 0} {
    continue
  }

  set upstream_net [[[lindex $run end] findITerm A] getNet]
  set port_input [$port_buffer findITerm A]
  $port_input disconnect
  foreach inst $run {
    set output_net [[$inst findITerm Y] getNet]
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  $port_input connect $upstream_net
  lappend touched $upstream_net
}
puts "eco: $short_outputs moved outputs under the $output_setup_target ps target, [llength $removed_cells] cells taken out in all"

route_touched $touched removal "hold buffer removal"
read_extraction removal
report_ports "eco: hold buffers taken out (layout constraints)"

# Routed repair
# Sizing on the extraction, under the layout constraints, with 10 ps of
# margin: the base's routed repair left other paths from 14 ps up, which
# this revision has no reason to touch.
eco_routed_repair $rules 10

# fill
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# results under the revision's constraints
read_sdc $::env(SDC)
read_extraction eco
report_ports "eco: after"
source $flow_dir/stage_reports.tcl
set handle [open $out_dir/changes.txt w]
puts $handle "spares_connected [join $used_spares]"
puts $handle "cells_removed [join $removed_cells]"
puts $handle "port_buffers_resized [join $resized_cells]"
puts $handle "port_buffers_moved [join $moved_cells]"
close $handle
write_db $out_dir/eco.odb
write_def $out_dir/eco.def
