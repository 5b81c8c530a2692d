# Routing room at the outputs of the general spare gates
#
# A spare gate's inputs are routed to its cluster's tie cell, but its output
# is left open, so the base's router is free to run other wires over it. In
# the top's spine every M2 track above some outputs carried a long wire, and
# a metal-only change, which holds every other wire, found no access point
# on them. Before the first global route, an obstruction on one M2 track
# and one on one M3 track over each output keep a via's landing and a way
# off it free. They
# stay in the routed database as the reservation for a later change, whose
# router takes them off (release_spare_outputs) before it routes. The spare
# gates are held in place (FIRM) from then on, so that no later legalization
# moves one off its boxes.

# Each spare gate's output, as {instance pin box} in database units
proc spare_gate_outputs {} {
  set block [ord::get_db_block]
  set outputs {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_c[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind] || $kind in {flop tie}} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set box [$term getBBox]
        lappend outputs [list [$inst getName] [[$term getMTerm] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  return $outputs
}

# The reserved boxes of one output, as {layer x0 y0 x1 y1}: on M2 (across)
# the one track nearest the pin's middle, over the pin's own width, and on
# M3 (upright) the track nearest its middle, over two M2 pitches to either
# side. Wider boxes walled in the neighbours' pins (1,632 router violations
# with an M2 box of five M3 pitches by two tracks). The pin is given as its
# box {x0 y0 x1 y1}.
proc nearest_track {layer coordinate axis} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set best {}
  foreach track $tracks {
    if {$best eq "" || abs($track - $coordinate) < abs($best - $coordinate)} {
      set best $track
    }
  }
  if {$best eq ""} {
    error "spare access: $layer has no tracks"
  }
  return $best
}

proc spare_output_boxes {pin} {
  lassign $pin x0 y0 x1 y1
  set tech [ord::get_db_tech]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  set y [nearest_track M2 [expr {($y0 + $y1) / 2}] y]
  set x [nearest_track M3 [expr {($x0 + $x1) / 2}] x]
  set half2 [expr {[$m2 getWidth] / 2}]
  set half3 [expr {[$m3 getWidth] / 2}]
  set pitch2 [$m2 getPitch]
  return [list \
    [list M2 $x0 [expr {$y - $half2}] $x1 [expr {$y + $half2}]] \
    [list M3 [expr {$x - $half3}] [expr {$y - 2 * $pitch2 - $half2}] [expr {$x + $half3}] [expr {$y + 2 * $pitch2 + $half2}]]]
}

proc reserve_spare_outputs {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set outputs [spare_gate_outputs]
  if {[llength $outputs] == 0} {
    error "spare access: no spare gate outputs to reserve"
  }
  # The later stages' legalization must not move a spare off its boxes.
  set block_insts [ord::get_db_block]
  foreach output $outputs {
    [$block_insts findInst [lindex $output 0]] setPlacementStatus FIRM
  }
  set count 0
  foreach output $outputs {
    lassign $output inst pin box
    foreach box [spare_output_boxes $box] {
      lassign $box layer x0 y0 x1 y1
      odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
      incr count
    }
  }
  puts "spare access: $count obstructions on M2 and M3 over [llength $outputs] spare gate outputs"
}

# Takes off the obstructions over the spare outputs, and only those. Each
# one must be found, and no other obstruction may be left on M2 or M3.
proc release_spare_outputs {} {
  set block [ord::get_db_block]
  set wanted [dict create]
  foreach output [spare_gate_outputs] {
    lassign $output inst pin box
    foreach box [spare_output_boxes $box] {
      dict set wanted [join $box ,] 1
    }
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [join [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
    if {[dict exists $wanted $key]} {
      odb::dbObstruction_destroy $obstruction
      dict unset wanted $key
      incr removed
    }
  }
  if {[dict size $wanted] > 0} {
    error "spare access: [dict size $wanted] reserved boxes over spare outputs were not found, such as [lindex [dict keys $wanted] 0]"
  }
  foreach obstruction [$block getObstructions] {
    set layer [[[$obstruction getBBox] getTechLayer] getName]
    if {$layer in {M2 M3}} {
      error "spare access: an obstruction on $layer is left that reserves no spare output"
    }
  }
  puts "spare access: $removed obstructions over spare gate outputs taken off"
}
