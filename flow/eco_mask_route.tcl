# Scratch routing session of the error mask ECO: only the listed nets are routed

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
source $flow_dir/wab_top.tcl
source $flow_dir/kit.tcl
set_thread_count $::env(NUM_THREADS)
read_kit_lef
read_def $::env(PATCHED_DEF)

# The base keeps routing room over the spare gates' outputs; this is the
# change that it was kept for.
source $flow_dir/spare_access.tcl
release_spare_outputs

set block [ord::get_db_block]
set handle [open $::env(ROUTE_NETS)]
set route_nets [split [string trim [read $handle]] "\n"]
close $handle
set routed [dict create]
foreach name $route_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco mask route: no net $name in $::env(PATCHED_DEF)"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco mask route: $name still has its wires"
  }
  dict set routed $name 1
}

# Held nets
# The router rips up and moves the wires of neighbouring signal nets, and
# neither FIXED wires nor dont_touch stop it. Special nets it leaves alone,
# so every other net becomes one, with its wires as special shapes. Their
# shapes still count as obstacles, with the same spacing rules.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco mask route: $held nets held as special wiring, [dict size $routed] to route"

# route
set_routing_layers -signal [join $signal_layers -] -clock M2-$top_routing_layer
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

# A spare output that was never routed can lie under the held wires, so
# that the router finds no way into it. Such spares go to a file, and the
# stage is run again without them.
proc route_details {} {
  global out_dir
  detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
}
file delete $out_dir/blocked_spares.txt $out_dir/blocked_nets.txt
if {[catch {tee -variable route_output route_details} message options]} {
  set blocked {}
  foreach {match inst} [regexp -all -inline {DRT-0073\] No access point for ([^/ ]+)/} $route_output] {
    if {[string match spare_c* $inst]} {
      lappend blocked $inst
    }
  }
  if {[llength $blocked] == 0} {
    return -options $options $message
  }
  set handle [open $out_dir/blocked_spares.txt w]
  puts $handle [join [lsort -unique $blocked] "\n"]
  close $handle
  error "eco mask route: no way into [join [lsort -unique $blocked] {, }] under the held wires"
}
set violations 0
if {[file exists $out_dir/route_drc.rpt]} {
  set handle [open $out_dir/route_drc.rpt]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
}
puts "eco mask route: $violations router violations left"

# A violation beside a spare of the patch, mostly between two new nets on
# the crowded pins of one cluster, sends the nearest such spare to the file
# as well.
if {$violations > 0} {
  set handle [open $out_dir/used_spares.txt]
  set used [split [string trim [read $handle]] "\n"]
  close $handle
  set handle [open $out_dir/route_drc.rpt]
  set report [read $handle]
  close $handle
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$dbu / 2}]
  set blocked {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
    set x [expr {($x0 + $x1) / 2 * $dbu}]
    set y [expr {($y0 + $y1) / 2 * $dbu}]
    set nearest {}
    foreach name $used {
      set box [[$block findInst $name] getBBox]
      set gap [expr {max([$box xMin] - $x, $x - [$box xMax], 0) + max([$box yMin] - $y, $y - [$box yMax], 0)}]
      if {$gap <= $reach && ($nearest eq "" || $gap < [lindex $nearest 1])} {
        set nearest [list $name $gap]
      }
    }
    if {$nearest ne ""} {
      lappend blocked [lindex $nearest 0]
    }
  }
  if {[llength $blocked] > 0} {
    set handle [open $out_dir/blocked_spares.txt w]
    puts $handle [join [lsort -unique $blocked] "\n"]
    close $handle
  }
  # A violation away from every spare of the patch lies among the existing
  # cells that the patch reads or rewires. The existing nets in it go to a
  # file of their own, and the next try takes other copies of those terms
  # where the base has them, which sends the new routes another way.
  set crowded {}
  foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $report] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      if {[dict exists $routed $name] && ![string match error_mask_* $name] && ![string match spare_c* $name]} {
        lappend crowded $name
      }
    }
  }
  if {[llength $blocked] == 0 && [llength $crowded] > 0} {
    set handle [open $out_dir/blocked_nets.txt w]
    puts $handle [join [lsort -unique $crowded] "\n"]
    close $handle
  }
  error "eco mask route: the routed nets leave $violations violations ($out_dir/route_drc.rpt)"
}

foreach name $route_nets {
  set net [$block findNet $name]
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms > 1 && [$net getWire] eq "NULL"} {
    error "eco mask route: $name has no wires after routing"
  }
}
write_def $::env(OUT_DEF)
