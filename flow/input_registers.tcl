# Input registers beside their pins: each register that an input port reaches
# directly, or through one gate, is moved next to the pin before legalization.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {int(($input_register_reach - 4) * $dbu)}]
set core [$block getCoreArea]

proc is_register {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc register_loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[is_register $inst]} {
      if {[[$term getMTerm] getName] eq "D"} {
        lappend found [list $inst {}]
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach next [[$output getNet] getITerms] {
          set load [$next getInst]
          if {[$next isInputSignal] && [is_register $load] && [[$next getMTerm] getName] eq "D"} {
            lappend found [list $load $inst]
          }
        }
      }
    }
  }
  return $found
}

set moved 0
set registers 0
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
    foreach pair [register_loads [$port getNet]] {
      incr registers
      foreach inst $pair {
        if {$inst eq ""} {
          continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$distance > $reach} {
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          incr moved
        }
      }
    }
  }
}
puts "input registers: $registers found, $moved cells moved beside their pins"
