# Port registers beside their pins: the first register behind an input, or
# the last register before an output, reached through repeaters and at most
# one gate, is moved next to the pin with the cells on the way. They are held
# there while the rest of the logic is placed again around them.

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

proc gate_count {inst gates} {
  expr {[is_repeater $inst] ? $gates : $gates + 1}
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Registers whose D an input reaches, each with the cells on the way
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
    set through [gate_count $inst $gates]
    if {$through > 1 || [llength $path] > 8 || [[$inst getMaster] isBlock]} {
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

# Registers that drive an output, each with the cells on the way
proc register_drivers {net path gates} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[is_register $inst]} {
      lappend found [list $inst $path]
      continue
    }
    set through [gate_count $inst $gates]
    if {$through > 1 || [llength $path] > 8 || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[register_drivers [$input getNet] [concat $path [list $inst]] $through]
      }
    }
  }
  return $found
}

if {![info exists output_registers]} {
  set output_registers {}
}

set moved 0
set registers [dict create INPUT 0 OUTPUT 0]
set port_registers {}
set port_cells {}

# Inputs go first. A register that an input reaches stays at that input's
# pin, even when it also drives an output (the end of a scan chain).
set input_side {}
foreach direction {INPUT OUTPUT} {
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne $direction} {
      continue
    }
    if {$direction eq "INPUT" && [matches_any [$port getName] $input_registers]} {
      set pairs [register_loads [$port getNet] {} 0]
    } elseif {$direction eq "OUTPUT" && [matches_any [$port getName] $output_registers]} {
      set pairs [register_drivers [$port getNet] {} 0]
    } else {
      continue
    }
    set pin [$port getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, $pin_x))}]
    set y [expr {max([$core yMin], min([$core yMax], $pin_y))}]
    foreach pair $pairs {
      set register [lindex $pair 0]

      # Registers kept in a region, such as the reset synchronizer, stay
      # there, and so do the cells on their way to the pin.
      if {[$register getGroup] ne "NULL"} {
        continue
      }
      if {$direction eq "INPUT"} {
        lappend input_side $register
      } elseif {[lsearch -exact $input_side $register] >= 0} {
        continue
      }
      dict incr registers $direction
      lappend port_registers [list $register $x $y]
      foreach inst [concat [list $register] [lindex $pair 1]] {
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$distance > $reach} {
          $inst setLocation $x $y
          incr moved
        }
        lappend port_cells $inst
      }
    }
  }
}
puts "input registers: [dict get $registers INPUT] found, [dict get $registers OUTPUT] output registers,\
  $moved cells moved beside their pins"

# They are legalized where they stand, so that the later legalization moves
# them little.
set port_cells [lsort -unique $port_cells]
detailed_placement
foreach inst $port_cells {
  $inst setPlacementStatus LOCKED
}
global_placement -incremental -density $place_density
foreach inst $port_cells {
  $inst setPlacementStatus PLACED
}

# Moves back beside its pin each port register that the repairs and their
# legalization took too far from it (a register with a wide fan-out).
proc return_port_registers {} {
  global port_registers reach
  set returned 0
  foreach item $port_registers {
    lassign $item register x y
    lassign [$register getLocation] register_x register_y
    if {abs($register_x - $x) + abs($register_y - $y) > $reach} {
      $register setLocation $x $y
      incr returned
    }
  }
  return $returned
}
