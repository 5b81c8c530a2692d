# Input registers beside their pins: each register that an input port reaches
# through repeaters and at most one gate is moved next to the pin, with the
# cells on the way, before legalization.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {int(($input_register_reach - 4) * $dbu)}]
set core [$block getCoreArea]

proc is_register {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Registers whose D an input reaches through repeaters and at most one other
# gate, each with the cells on the way.
proc register_loads {net path gates} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[is_register $inst]} {
      if {[[$term getMTerm] getName] eq "D"} {
        lappend found [list $inst $path]
      }
      continue
    }
    set through $gates
    if {![is_repeater $inst]} {
      incr through
    }
    if {$through > 1 || [llength $path] > 8} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[register_loads [$output getNet] [concat $path [list $inst]] $through]
      }
    }
  }
  return $found
}

set moved 0
set registers 0
set input_cells {}
foreach pattern $input_register_ports {
  foreach port [$block getBTerms] {
    if {![string match $pattern [$port getName]] || [$port getIoType] ne "INPUT"} {
      continue
    }
    set pin [$port getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {max([$core xMin], min([$core xMax], $pin_x))}]
    set y [expr {max([$core yMin], min([$core yMax], $pin_y))}]
    foreach pair [register_loads [$port getNet] {} 0] {
      incr registers
      foreach inst [concat [list [lindex $pair 0]] [lindex $pair 1]] {
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$distance > $reach} {
          $inst setLocation $x $y
          incr moved
        }
        $inst setPlacementStatus LOCKED
        lappend input_cells $inst
      }
    }
  }
}
puts "input registers: $registers found, $moved cells moved beside their pins"

# The rest of the logic follows them, then they are legalized with it.
global_placement -incremental -density $place_density
foreach inst [lsort -unique $input_cells] {
  $inst setPlacementStatus PLACED
}
