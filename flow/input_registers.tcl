# Input registers beside their pins: the first register behind an input,
# reached through repeaters and at most one gate, is moved next to the pin
# with the cells on the way. They are held there while the rest of the logic
# is placed again around them.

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

set moved 0
set registers 0
set input_cells {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT"} {
    continue
  }
  set matched 0
  foreach pattern $input_registers {
    if {[string match $pattern [$port getName]]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set pin [$port getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, $pin_x))}]
  set y [expr {max([$core yMin], min([$core yMax], $pin_y))}]
  foreach pair [register_loads [$port getNet] {} 0] {
    set register [lindex $pair 0]

    # Registers kept in a region, such as the reset synchronizer, stay there.
    if {[$register getGroup] ne "NULL"} {
      continue
    }
    incr registers
    foreach inst [concat [list $register] [lindex $pair 1]] {
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$distance > $reach} {
        $inst setLocation $x $y
        incr moved
      }
      lappend input_cells $inst
    }
  }
}
puts "input registers: $registers found, $moved cells moved beside their pins"

# They are legalized where they stand, so that the later legalization moves
# them little.
set input_cells [lsort -unique $input_cells]
detailed_placement
foreach inst $input_cells {
  $inst setPlacementStatus LOCKED
}
global_placement -incremental -density $place_density
foreach inst $input_cells {
  $inst setPlacementStatus PLACED
}
