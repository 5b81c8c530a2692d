# Stage checks: constraints, macros and supplies. Every fault is listed
# before the stage fails.

set faults {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints
if {[regexp -all {not found|does nothing} $sdc_messages] > 0} {
  foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|does nothing} $line]} {
      lappend faults "constraint: $line"
    }
  }
}
# A partition output that its timing view gives no arc (a tied bit) leaves
# its top port untimed. Such ports are listed, but they are no fault.
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
set untimed {}
set tied {}
foreach line [split $unconstrained "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
    continue
  }
  set port [get_ports -quiet $endpoint]
  set driver {}
  if {[llength $port] > 0} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  }
  if {[llength $driver] == 1 && [get_property [get_cells -of_objects $driver] is_macro]
      && [llength [get_timing_edges -to $driver]] == 0} {
    lappend tied $endpoint
  } else {
    lappend untimed $endpoint
  }
}
if {[llength $tied] > 0} {
  puts "checks: ports behind tied partition outputs: $tied"
}
if {[llength $untimed] > 0} {
  lappend faults "timing: [llength $untimed] unconstrained endpoints, such as [lrange $untimed 0 4]"
}

# macros inside the die, on their grid, apart from each other
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro: $name lies outside the die"
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    lappend faults "macro: $name is not fixed ([$inst getPlacementStatus])"
  }
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    set grid [list [expr {int(0.054 * $dbu)}] [expr {int(0.048 * $dbu)}]]
    set origin [list [[$block getCoreArea] xMin] 0]
  } else {
    set grid [list [expr {int(0.144 * $dbu)}] [expr {int(0.192 * $dbu)}]]
    set origin {0 0}
  }
  if {([$box xMin] - [lindex $origin 0]) % [lindex $grid 0] != 0 || ([$box yMin] - [lindex $origin 1]) % [lindex $grid 1] != 0} {
    lappend faults "macro: $name at ([$box xMin] [$box yMin]) is off its placement grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# supplies
set floating 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr floating
        if {$floating <= 10} {
          lappend faults "supply: [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
}
if {$floating > 10} {
  lappend faults "supply: [expr {$floating - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend faults "supply: no $net net"
    continue
  }
  with_output_to_variable grid_report { set grid_ok [catch {check_power_grid -net $net} grid_error] }
  if {$grid_ok != 0 || [regexp -nocase {unconnected|not connected} $grid_report]} {
    lappend faults "supply: $net grid is not connected"
  }
}

foreach fault $faults {
  puts "check: $fault"
}
if {[llength $faults] > 0} {
  error "checks: [llength $faults] faults"
}
puts "checks: constraints, macros and supplies are clean"
