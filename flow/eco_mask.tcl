# Error mask ECO on a routed top: spare cells rewired at named nets, the changed nets left unrouted

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
source $flow_dir/$design.tcl
source $flow_dir/kit.tcl
source $flow_dir/corners.tcl
source $flow_dir/top_views.tcl
source $flow_dir/eco_mask_logic.tcl
set_thread_count $::env(NUM_THREADS)
read_corner_liberty {slow}
read_db $::env(BASE_ODB)
read_partition_views {slow}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner slow $::env(BASE_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers by their RTL names
# Synthesis keeps the RTL's register names, with a suffix for the flop
# type ($_DFF_P_) and escaped brackets.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[logic::is_register $inst]} {
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
    dict set registers $name $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco mask: no register $name in the routed top"
  }
  return [dict get $::registers $name]
}
if {[$block findNet error_mask_write] ne "NULL"} {
  error "eco mask: the database already holds the error mask"
}

set front u_write_front
set inputs [list $front.in_valid_q $front.in_ready_q "$front.in_kind_q\[0\]" "$front.in_kind_q\[1\]"]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend inputs "$front.in_line_q\[$bit\]"
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend inputs "$front.in_data_q\[$bit\]"
}
set reset_register u_reset.rst_q
set errors {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend errors "u_config.error_q\[$bit\]"
}
proc instance_names {names} {
  return [lmap name $names {[register $name] getName}]
}
logic::allow [instance_names [concat $inputs [list $reset_register] $errors]]

# Terms of the patch, as tables over the input registers and the reset
proc term_tables {} {
  global front reset_register
  set all [logic::all_ones]
  set table [dict create]
  foreach {name register} [list valid $front.in_valid_q ready $front.in_ready_q kind0 "$front.in_kind_q\[0\]" \
      kind1 "$front.in_kind_q\[1\]" rst $reset_register] {
    dict set table $name [logic::variable_table [[register $register] getName]]
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    dict set table line$bit [logic::variable_table [[register "$front.in_line_q\[$bit\]"] getName]]
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    dict set table data$bit [logic::variable_table [[register "$front.in_data_q\[$bit\]"] getName]]
  }
  dict with table {
    set taken [expr {$valid & $ready}]
    set cfg_valid [expr {$taken & $kind1 & ($all ^ $kind0)}]
    set upper_zero [expr {$all ^ ($line7 | $line6 | $line5 | $line4)}]
    set low_zero [expr {$all ^ ($line3 | $line2)}]
    dict set table taken_record [expr {$taken & ($all ^ $kind1)}]
    dict set table taken_close [expr {$taken & $kind1 & $kind0}]
    dict set table cfg_valid $cfg_valid
    dict set table upper_zero $upper_zero
    dict set table seed_write [expr {$cfg_valid & $upper_zero & $low_zero & ($all ^ $line1) & ($all ^ $line0)}]
    dict set table error_clear [expr {$cfg_valid & $upper_zero & $low_zero & ($all ^ $line1) & $line0}]
    dict set table register_two [expr {$upper_zero & $low_zero & $line1 & ($all ^ $line0)}]
    dict set table register_two_low [expr {$low_zero & $line1 & ($all ^ $line0)}]
    dict set table mask_write [expr {$cfg_valid & $upper_zero & $low_zero & $line1 & ($all ^ $line0)}]
  }
  return $table
}

proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Worst setup slack at SS of the paths through a net or pins, in ps
proc slack_through {objects} {
  set paths [find_timing_paths -path_delay max -scene slow -through $objects -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# Early terms in the netlist
# Every net behind the input registers and the reset alone, found through
# their fan-out, with its table. Repair has left most terms in several
# copies along the die (the input registers sit at the west edge), so the
# patch takes the copy nearest to where it is used.
logic::reset [instance_names [concat $inputs [list $reset_register]]]
set terms [term_tables]
set catalog [dict create]
set queue {}
foreach name [concat $inputs [list $reset_register]] {
  lappend queue [[[register $name] findITerm QN] getNet] 0
}
set seen [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue net depth]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set support [logic::small_support $net]
  if {$support eq "none" || [lsearch -glob $support u_config.error_q*] >= 0} {
    continue
  }
  dict lappend catalog [logic::table $net] $net
  if {$depth >= 12} {
    continue
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || [logic::is_register $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet] [expr {$depth + 1}]
      }
    }
  }
}
puts "eco mask: [dict size $seen] nets searched behind the input registers and the reset"

# A net that takes a new load gets a longer route, which a weak driver
# feels most: its cost is the distance, counted up to three times for a
# drive strength of 1. Its other paths must keep source_margin of setup
# slack after about 1 ps per um of new route divided by the drive strength
# (an x1 gate driving 55 um of M2 to M4 lost some 60 ps in trials). Only
# where no copy passes does the cheapest serve.
set source_margin 40
set strict_taps 0

proc drive_strength {inst} {
  if {[regexp {x([0-9]+)} [[$inst getMaster] getName] -> strength] && $strength > 0} {
    return $strength
  }
  return 1
}

# Existing nets among which an earlier try's router left violations
# (EXCLUDED_NETS) are taken as copies of a term only where no other copy is.
set excluded_nets {}
if {[info exists ::env(EXCLUDED_NETS)] && [file exists $::env(EXCLUDED_NETS)]} {
  set handle [open $::env(EXCLUDED_NETS)]
  set excluded_nets [split [string trim [read $handle]] "\n"]
  close $handle
}

# The cheapest net with a table, as {net cost}, or {}
proc find_table_cost {table near} {
  return [lrange [find_table_rank $table $near] 0 1]
}

# The same with a third item, 1 if the copy would leave too little slack
proc find_table_rank {table near} {
  global catalog source_margin dbu excluded_nets
  if {![dict exists $catalog $table]} {
    return {}
  }
  set copies {}
  foreach net [dict get $catalog $table] {
    if {[$net getName] ni $excluded_nets} {
      lappend copies $net
    }
  }
  if {[llength $copies] == 0} {
    set copies [dict get $catalog $table]
  }
  set best {}
  foreach net $copies {
    set driver [logic::driver $net]
    if {$driver eq ""} {
      continue
    }
    set strength [drive_strength [lindex $driver 0]]
    set gap [distance [location [lindex $driver 0]] $near]
    set cost [expr {$gap * (1 + 2.0 / $strength)}]
    set added [expr {$gap / double($dbu) / $strength}]
    # The decode taps no gate of strength 1 or 2 from another cluster: two
    # such taps in one chain of the config logic cost 150 ps in a trial.
    # The gates at the masked terms may, one tap for each term.
    set late [expr {[slack_through [get_nets [$net getName]]] - $added < $source_margin
      || ($::strict_taps && $strength <= 2 && $gap > 25 * $dbu)}]
    if {$best eq "" || $late < [lindex $best 2] || ($late == [lindex $best 2] && $cost < [lindex $best 1])} {
      set best [list $net $cost $late]
    }
  }
  return $best
}

proc find_table {table near} {
  return [lindex [find_table_cost $table $near] 0]
}

# Private cones of the error bits
# A cell is private to an error bit when all that it drives ends at that
# bit's D pin. Only private pins may be rewired, so that no other logic
# sees the mask.
proc private_cone {flop} {
  set d_net [[$flop findITerm D] getNet]
  set private [dict create]
  set changed 1
  set nets [list $d_net]
  while {$changed} {
    set changed 0
    foreach net $nets {
      set driver [logic::driver $net]
      if {$driver eq ""} {
        continue
      }
      set inst [lindex $driver 0]
      if {[dict exists $private [$inst getName]] || [logic::is_register $inst]} {
        continue
      }
      set inside 1
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set load [$term getInst]
        if {!($load eq $flop && [[$term getMTerm] getName] eq "D") && ![dict exists $private [$load getName]]} {
          set inside 0
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        set inside 0
      }
      if {$inside} {
        dict set private [$inst getName] $inst
        set changed 1
        foreach term [$inst getITerms] {
          if {[$term isInputSignal] && [$term getNet] ne "NULL" && [lsearch -exact $nets [$term getNet]] < 0} {
            lappend nets [$term getNet]
          }
        }
      }
    }
  }
  return [dict values $private]
}

# Each error bit is masked at an early term of its set event: the term's
# net is replaced, on the private pins that read it, by the term with the
# mask applied, so that a masked event cannot set the bit. The check below
# proves it for every value of the cone's registers, with any later logic
# (the epoch compare, the count of held records) left free.
#   bit 0, stale epoch: taken && is_record
#   bit 1, seed busy: the seed write decode
#   bit 2, config register: cfg_valid, masked also by a write to register 2
#   bit 3, bad close: taken && is_close
set event_terms {taken_record seed_write cfg_valid taken_close}

# Edits: a net and the table that its private readers take instead. The
# bit must keep its next state wherever the mask and a write to register 2
# are off (G = 0), and wherever either is on, hold what it has unless
# cleared, with no event setting it.
proc cone_check {flop bit cone edits} {
  global terms
  set all [logic::all_ones]
  set state [logic::variable_table [$flop getName]]
  set mask [logic::variable_table mask]
  dict with terms {
    set keep [expr {$all ^ ($error_clear & [dict get $terms data$bit])}]
    set expected [expr {$rst & $state & $keep}]
    set gate $mask
    if {$bit == 2} {
      set gate [expr {$mask | $register_two}]
    }
  }
  set d_net [[$flop findITerm D] getNet]
  logic::clear_overrides
  set before [logic::table $d_net]
  foreach {net patched} $edits {
    foreach inst $cone {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] eq $net} {
          logic::override [$inst getName] [[$pin getMTerm] getName] $patched
        }
      }
    }
  }
  set after [logic::table $d_net]
  logic::clear_overrides
  set unmasked_same [expr {(($after ^ $before) & ($all ^ $gate)) == 0}]
  set masked_kept [expr {(($after ^ $expected) & $gate) == 0}]
  return [expr {$unmasked_same && $masked_kept}]
}

# Spare clusters by their tie cells, for the choice below
set cluster_points [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_c([0-9]+)_tie$} [$inst getName] -> cluster]} {
    dict set cluster_points $cluster [location $inst]
  }
}
if {[dict size $cluster_points] == 0} {
  error "eco mask: the routed top has no spare clusters"
}

# The way round through the nearest spare cluster, beyond the straight
# route from a net's driver to the pin that reads it
proc detour {net reader} {
  global cluster_points
  set driver [logic::driver $net]
  if {$driver eq ""} {
    return 0
  }
  set from [location [lindex $driver 0]]
  set to [location [$reader getInst]]
  set best {}
  foreach point [dict values $cluster_points] {
    set way [expr {[distance $from $point] + [distance $point $to] - [distance $from $to]}]
    if {$best eq "" || $way < $best} {
      set best $way
    }
  }
  return $best
}

set gating {}
set anchor_points {}
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [register [lindex $errors $bit]]
  set cone [private_cone $flop]
  if {[llength $cone] == 0} {
    error "eco mask: [lindex $errors $bit] has no private logic in front of it"
  }

  # Variables: the input registers, the reset, the bit itself, the mask,
  # and every net into the cone that depends on anything else
  set variables [instance_names [concat $inputs [list $reset_register [lindex $errors $bit]]]]
  set free {}
  set candidates {}
  foreach inst $cone {
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      set net [$pin getNet]
      set support [logic::small_support $net]
      set driver [logic::driver $net]
      if {$support eq "none"} {
        if {$driver eq "" || [lsearch -exact $cone [lindex $driver 0]] < 0} {
          lappend free [$net getName]
          if {[lsearch -exact $candidates $net] < 0} {
            lappend candidates $net
          }
        }
      } elseif {[lsearch -glob $support u_config.error_q*] < 0 && [lsearch -exact $candidates $net] < 0} {
        lappend candidates $net
      }
    }
  }
  set free [lsort -unique $free]
  if {[llength $free] > 6} {
    error "eco mask: [lindex $errors $bit] reads [llength $free] nets of later logic, too many to check"
  }
  logic::reset [concat $variables $free mask]
  set terms [term_tables]
  set event [dict get $terms [lindex $event_terms $bit]]
  set all [logic::all_ones]

  # The event term itself first, then any other early net of the cone
  set ordered {}
  foreach net $candidates {
    set table [logic::table $net]
    if {$table == $event || $table == ($all ^ $event)} {
      set ordered [linsert $ordered 0 $net]
    } else {
      lappend ordered $net
    }
  }
  # Of the terms that pass, the one that keeps the most setup slack takes
  # the mask gates: the slack through the pins that read it, less about
  # 1 ps per um of the way round through a spare cluster, 35 ps for a second
  # gate, and 20 ps more for a term of the later logic, which the patch
  # would rather leave.
  set chosen {}
  set mask [logic::variable_table mask]
  set excluded {}
  foreach net $ordered {
    set late [expr {[$net getName] in $free}]
    foreach polarity {1 0} {
      set term [logic::table $net]
      set gate $mask
      if {$bit == 2} {
        set gate [expr {$mask | [dict get $terms register_two]}]
      }
      set edits [list $net [expr {$polarity ? $term & ($all ^ $gate) : $term | $gate}]]
      set exclusion {}
      if {$bit == 2} {
        # The mask alone at the event term, and register 2 taken out at
        # the term that already takes out registers 0 and 1, if the cone
        # has one: that keeps the register compare off the event's path.
        set masked [list $net [expr {$polarity ? $term & ($all ^ $mask) : $term | $mask}]]
        foreach other $candidates {
          if {$other eq $net || [$other getName] in $free} {
            continue
          }
          set other_table [logic::table $other]
          set widened [expr {$other_table | [dict get $terms register_two_low]}]
          if {[cone_check $flop $bit $cone [concat $masked [list $other $widened]]]} {
            set exclusion [list $other $widened]
            set edits $masked
            break
          }
        }
      }
      if {![cone_check $flop $bit $cone [concat $edits $exclusion]]} {
        continue
      }
      set readers {}
      foreach inst $cone {
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] eq $net} {
            lappend readers $pin
          }
        }
      }
      set slack [slack_through [get_pins [lmap pin $readers {pin_name $pin}]]]
      set way [detour $net [lindex $readers 0]]
      # A second gate on the path where the other polarity is not at hand
      set driver [logic::driver $net]
      set inverted [expr {$driver ne "" && [string match INV* [[[lindex $driver 0] getMaster] getName]]}]
      set score [expr {$slack - $way / double($dbu) - ($late ? 20 : 0) - ($inverted ? 0 : 35)}]
      if {$chosen eq "" || $score > [lindex $chosen 4]} {
        set chosen [list $net $polarity $slack $readers $score $late $way $exclusion]
      }
    }
  }
  if {$chosen eq ""} {
    error "eco mask: no early term of [lindex $errors $bit] can take the mask ([llength $candidates] tried)"
  }
  lassign $chosen net polarity slack readers score late way exclusion
  foreach pin $readers {
    lappend anchor_points [location [$pin getInst]]
  }
  set exclusion_readers {}
  if {$exclusion ne ""} {
    foreach inst $cone {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] eq [lindex $exclusion 0]} {
          lappend exclusion_readers $pin
        }
      }
    }
  }
  dict set gating $bit [dict create net $net polarity $polarity readers $readers cone $cone free $free slack $slack \
    late $late exclusion [lindex $exclusion 0] exclusion_readers $exclusion_readers]
  puts "eco mask: [lindex $errors $bit] masked at [$net getName] ([expr {$polarity ? "true" : "inverted"}][expr {$late ? ", later logic" : ""}]),\
    read by [join [lmap pin $readers {pin_name $pin}] {, }] with [format %.1f $slack] ps of setup slack and a way round of\
    [format %.1f [expr {$way / double($dbu)}]] um; [llength $cone] private cells, [llength $free] later nets left free"
}

# The config logic: the middle of the cells that read the masked terms
set anchor_x 0
set anchor_y 0
foreach point $anchor_points {
  set anchor_x [expr {$anchor_x + [lindex $point 0]}]
  set anchor_y [expr {$anchor_y + [lindex $point 1]}]
}
set anchor [list [expr {$anchor_x / [llength $anchor_points]}] [expr {$anchor_y / [llength $anchor_points]}]]
puts [format "eco mask: config logic around (%.1f, %.1f) um" [expr {[lindex $anchor 0] / double($dbu)}] \
  [expr {[lindex $anchor 1] / double($dbu)}]]

# Spares
# A spare is free while its inputs are held by its cluster's tie cell and
# its output drives nothing; a flop's clock, scan enable and scan chain
# stay as they are. Spares that an earlier try could not route to are
# left out (EXCLUDED_SPARES).
set excluded {}
if {[info exists ::env(EXCLUDED_SPARES)] && [file exists $::env(EXCLUDED_SPARES)]} {
  set handle [open $::env(EXCLUDED_SPARES)]
  set excluded [split [string trim [read $handle]] "\n"]
  close $handle
}
set all_spares {}
set cluster_spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_c([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind] || [$inst getName] in $excluded} {
    continue
  }
  set tie_net "spare_c${cluster}_lo"
  set free 1
  foreach term [$inst getITerms] {
    set net [$term getNet]
    set pin [[$term getMTerm] getName]
    if {[$term isInputSignal] && $pin ni {CLK SE SI}} {
      if {$net eq "NULL" || [$net getName] ne $tie_net} {
        set free 0
      }
    } elseif {[$term isOutputSignal] && $kind ne "flop" && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      set free 0
    }
  }
  if {$free} {
    lappend all_spares [list $inst $kind]
    dict lappend cluster_spares $cluster [list $inst $kind]
  }
}
set counts [dict create]
foreach spare $all_spares {
  dict incr counts [lindex $spare 1]
}
puts "eco mask: free spares [join [lmap kind [lsort [dict keys $counts]] {string cat $kind " " [dict get $counts $kind]}] {, }]"

if {[llength $all_spares] == 0} {
  error "eco mask: the routed top has no free spare cells"
}

# Functions and the spare kinds that give them: each spare pin with the
# input that it takes. Pins left out stay on the tie cell, at 0, so that
# an AOI21 with B low is a NAND2, say. A cluster holds one cell of most
# kinds, and this keeps the patch in fewer clusters.
set implementations {
  nand2 {nand2 {A A B B} aoi21 {A1 A A2 B} oai21 {A1 A B B} aoi22 {A1 A A2 B}}
  nor2 {nor2 {A A B B} aoi21 {A1 A A2 A B B} aoi22 {A1 A A2 A B1 B B2 B}}
  inv {inv {A A} nor2 {A A} aoi21 {B A} nand2 {A A B A}}
  ao22 {ao22 {A1 A1 A2 A2 B1 B1 B2 B2}}
  aoi22 {aoi22 {A1 A1 A2 A2 B1 B1 B2 B2}}
  aoi21 {aoi21 {A1 A1 A2 A2 B B}}
  buf {buf {A A}}
  flop {flop {D D}}
}
# A spare of another kind is taken only if it is this much nearer.
set other_kind_penalty [expr {5 * $dbu}]

# The patch
# Each gate: name, function, output net, and its inputs with their
# sources. A source is an existing net, gate:NAME for the output of another
# new gate, or flop:BIT for a mask flop's QN. A gate takes its spare as it
# is made, the nearest free one to its place and to the spares of the new
# gates that it reads, so that a chain stays in one cluster. The gates on
# the paths into the error bits are made first.
logic::reset [instance_names [concat $inputs [list $reset_register]]]
set terms [term_tables]
set gates {}
set spare_of [dict create]
set pins_of [dict create]

proc gates_read {inputs} {
  set names {}
  foreach source [dict values $inputs] {
    if {[regexp {^gate:(.*)$} $source -> name]} {
      lappend names $name
    } elseif {[regexp {^flop:(.*)$} $source -> bit]} {
      lappend names mask_$bit
    }
  }
  return $names
}

proc mean_point {points} {
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

# The free spare that would serve a function near a place, as
# {spare rank}, or {} if none is left
proc pick_spare {function near} {
  global free_spares
  return [pick_spare_from $free_spares $function $near]
}

proc pick_spare_from {spares function near} {
  global implementations other_kind_penalty
  set ways [dict get $implementations $function]
  set best {}
  foreach spare $spares {
    lassign $spare inst kind
    if {![dict exists $ways $kind]} {
      continue
    }
    set rank [distance [location $inst] $near]
    if {$kind ne $function} {
      incr rank $other_kind_penalty
    }
    if {$best eq "" || $rank < [lindex $best 1]} {
      set best [list $spare $rank]
    }
  }
  return $best
}

proc gate_place {near inputs {linked {}}} {
  global spare_of
  set points [list $near]
  foreach name [concat [gates_read $inputs] $linked] {
    if {[dict exists $spare_of $name]} {
      lappend points [location [dict get $spare_of $name]]
    }
  }
  return [mean_point $points]
}

proc add_gate {name function near output inputs {linked {}}} {
  global gates spare_of pins_of free_spares implementations
  set best [pick_spare $function [gate_place $near $inputs $linked]]
  if {$best eq ""} {
    return -code error -errorcode {ECO_MASK SPARES} "eco mask: no free spare left for $function $name"
  }
  set spare [lindex $best 0]
  set free_spares [lsearch -all -inline -not -exact $free_spares $spare]
  lassign $spare inst kind
  set spare_pins {}
  foreach {pin input} [dict get $implementations $function $kind] {
    dict set spare_pins $pin [dict get $inputs $input]
  }
  dict set spare_of $name $inst
  dict set pins_of $name $spare_pins
  lappend gates [dict create name $name function $function output $output inputs $inputs]
  return gate:$name
}

# A term in the polarity asked for: an existing net, or an inverter on
# the other polarity
proc term_source {name polarity near} {
  global terms dbu term_memo
  if {[dict exists $term_memo "$name $polarity $near"]} {
    return [dict get $term_memo "$name $polarity $near"]
  }
  set table [dict get $terms $name]
  set same [find_table_cost [expr {$polarity ? $table : [logic::all_ones] ^ $table}] $near]
  set other [find_table_cost [expr {$polarity ? [logic::all_ones] ^ $table : $table}] $near]
  if {$same eq "" && $other eq ""} {
    error "eco mask: no net carries $name"
  }
  # An inverter on a nearer copy of the other polarity costs 40 um more,
  # since the clusters hold few inverters beside the patch's other needs.
  if {$other eq "" || ($same ne "" && [lindex $same 1] <= [lindex $other 1] + 40 * $dbu)} {
    set source [[lindex $same 0] getName]
  } else {
    global gates
    set label ${name}_[expr {$polarity ? "true" : "inverted"}]_[llength $gates]
    set source [add_gate $label inv $near error_mask_$label [list A [[lindex $other 0] getName]]]
  }
  dict set term_memo "$name $polarity $near" $source
  return $source
}

# The upper register bits are zero: a copy that keeps its slack, or built
proc upper_zero_source {near} {
  global terms
  set copy [find_table_rank [dict get $terms upper_zero] $near]
  if {$copy ne "" && ![lindex $copy 2]} {
    return [[lindex $copy 0] getName]
  }
  set high [add_gate upper_high nand2 $near error_mask_line_76 \
    [list A [term_source line7 0 $near] B [term_source line6 0 $near]]]
  set low [add_gate upper_low nand2 $near error_mask_line_54 \
    [list A [term_source line5 0 $near] B [term_source line4 0 $near]]]
  return [add_gate upper_zero nor2 $near error_mask_upper_zero [list A $high B $low]]
}

# The patch comes in units, each of which goes whole into one cluster, or
# two near ones: the cfg_valid decode, the register 2 compare with the mask
# write, a mask flop with its next state for each bit, and the gates at
# each masked term. Only the units' inputs and outputs run between
# clusters.

# cfg_valid inverted: a copy that keeps its slack, or built from the input
# registers' copies. The config logic decodes cfg_valid in a chain of
# single-strength gates, and a long new load on each stage of it made paths
# with 180 ps of slack miss by 220 ps in a trial.
proc config_n_source {near} {
  global terms built_terms
  set table [expr {[logic::all_ones] ^ [dict get $terms cfg_valid]}]
  set copy [find_table_rank $table $near]
  if {$copy ne "" && ![lindex $copy 2]} {
    set source [[lindex $copy 0] getName]
  } else {
    set taken [add_gate taken nor2 $near error_mask_taken [list A [term_source valid 0 $near] B [term_source ready 0 $near]]]
    set config_kind [add_gate config_kind nor2 $near error_mask_config_kind \
      [list A [term_source kind1 0 $near] B [term_source kind0 1 $near]]]
    set source [add_gate config_n nand2 $near error_mask_config_n [list A $taken B $config_kind]]
  }
  dict set built_terms $table $source
  return $source
}

# The decode comes in two parts. cfg_valid needs the valid, ready and kind
# registers, whose copies run only west of the config logic, and it runs to
# the mask flops as one net. cfg_register == 2 and the mask write are made
# as near to the flops as the clusters allow, from the copies of the line
# address, which run on east to the banks.
proc build_config {near} {
  global config_n strict_taps
  set strict_taps 1
  set config_n [config_n_source $near]
  set strict_taps 0
}

proc build_compare {near} {
  global register_two config_n strict_taps
  set strict_taps 1
  set register_10 [add_gate register_10 nor2 $near error_mask_register_10 \
    [list A [term_source line1 0 $near] B [term_source line0 1 $near]]]
  set register_32 [add_gate register_32 nand2 $near error_mask_register_32_n \
    [list A [term_source line3 0 $near] B [term_source line2 0 $near]]]
  set register_72 [add_gate register_72 nand2 $near error_mask_register_72_n \
    [list A [upper_zero_source $near] B $register_10]]
  set register_two [add_gate register_two nor2 $near error_mask_register_two \
    [list A $register_32 B $register_72]]
  set register_two_n [add_gate register_two_n inv $near error_mask_register_two_n [list A $register_two]]
  add_gate write nor2 $near error_mask_write [list A $config_n B $register_two_n]
  set strict_taps 0
}

# The mask flop: D = rst_q && (mask_write ? cfg_value[bit] : mask_q[bit]).
# The inverted mux (hold_n) comes from an AO22 on the inverted value and the
# flop's QN, or else from an AOI22 or an AOI21 on the true value, whichever
# the cluster has left, and a NOR2 with the inverted reset gives D.
set mux_recipes {
  ao22 {{hold_n ao22 {A1 write A2 data_n B1 write_n B2 mask_n}}}
  aoi22 {{mask_true inv {A mask_n}} {hold_n aoi22 {A1 write A2 data B1 write_n B2 gate:mask_true}}}
  aoi21 {{held nor2 {A write B mask_n}} {hold_n aoi21 {A1 write A2 data B gate:held}}}
}

# The other polarity of a term: the input of the inverter that drives it,
# a strong copy, or the decode's own; {} if none. The inverter's input
# serves only where its own driver is stronger than 2 or stands within
# 25 um of the cluster: an AND5x2 112 um away, tapped so, reached its new
# spare gate with a slew of 354 ps at SS against the limit of 320.
proc complement_source {net table near} {
  global built_terms dbu
  set driver [logic::driver $net]
  if {$driver ne "" && [string match INV* [[[lindex $driver 0] getMaster] getName]]} {
    set input [[[lindex $driver 0] findITerm A] getNet]
    set source [logic::driver $input]
    if {$source ne "" && ([drive_strength [lindex $source 0]] > 2
        || [distance [location [lindex $source 0]] $near] <= 25 * $dbu)} {
      return [$input getName]
    }
  }
  if {$table eq ""} {
    return {}
  }
  set other [expr {[logic::all_ones] ^ $table}]
  if {[dict exists $built_terms $other]} {
    return [dict get $built_terms $other]
  }
  set copy [find_table_rank $other $near]
  if {$copy ne "" && ![lindex $copy 2]} {
    return [[lindex $copy 0] getName]
  }
  return {}
}

proc build_gating {bit near} {
  global gating register_two built_terms

  # The gates may read another copy of the masked term.
  set item [dict get $gating $bit]
  set original [dict get $item net]
  set table {}
  if {[dict get $item late]} {
    set term [$original getName]
  } else {
    set table [logic::table $original]
    set net [find_table $table $near]
    set term [expr {$net eq "" ? [$original getName] : [$net getName]}]
  }
  set exclusion [dict get $item exclusion]
  if {$bit == 2 && $exclusion eq ""} {
    if {[dict get $item polarity]} {
      set kept [add_gate event_$bit nand2 $near error_mask_event_n_$bit [list A $term B flop:$bit]]
      add_gate set_$bit nor2 $near error_mask_set_$bit [list A $kept B $register_two]
    } else {
      set open [add_gate event_$bit nor2 $near error_mask_event_$bit [list A $term B $register_two]]
      add_gate set_$bit nand2 $near error_mask_set_n_$bit [list A $open B flop:$bit]
    }
  } else {
    # One gate on the term's path where the other polarity of the term is
    # at hand: NAND2 with the flop's QN, or NOR2 with the mask itself.
    set other [complement_source $original $table $near]
    if {[dict get $item polarity]} {
      if {$other ne ""} {
        set mask [add_gate mask_true_gate_$bit inv $near error_mask_q_$bit [list A flop:$bit]]
        add_gate set_$bit nor2 $near error_mask_set_$bit [list A $other B $mask]
      } else {
        set kept [add_gate event_$bit nand2 $near error_mask_event_n_$bit [list A $term B flop:$bit]]
        add_gate set_$bit inv $near error_mask_set_$bit [list A $kept]
      }
    } else {
      if {$other eq ""} {
        set other [add_gate event_$bit inv $near error_mask_event_$bit [list A $term]]
      }
      add_gate set_$bit nand2 $near error_mask_set_n_$bit [list A $other B flop:$bit]
    }
  }

  # Register 2 taken out at the term that takes out registers 0 and 1:
  # reg[3:1] == 0 widens to reg[3:2] == 0 && reg[1:0] != 3, the rest of
  # the compare being in the cone already. Another such term gets the
  # compare ORed in.
  if {$exclusion ne ""} {
    global terms
    set all [logic::all_ones]
    set old [logic::table $exclusion]
    dict with terms {
      set low_one_zero [expr {$all ^ ($line3 | $line2 | $line1)}]
    }
    set upper [add_gate exclude_32_$bit nand2 $near error_mask_exclude_32_$bit \
      [list A [term_source line3 0 $near] B [term_source line2 0 $near]]]
    if {$old == $low_one_zero} {
      add_gate exclude_$bit aoi21 $near error_mask_exclude_$bit \
        [list A1 [term_source line1 1 $near] A2 [term_source line0 1 $near] B $upper]
    } else {
      set low [add_gate exclude_10_$bit nor2 $near error_mask_exclude_10_$bit \
        [list A [term_source line1 0 $near] B [term_source line0 1 $near]]]
      set two_n [add_gate exclude_two_$bit aoi21 $near error_mask_exclude_two_n_$bit [list A1 $low A2 $low B $upper]]
      set other_n [find_table [expr {$all ^ $old}] $near]
      if {$other_n eq ""} {
        set other_n [add_gate exclude_old_$bit inv $near error_mask_exclude_old_n_$bit [list A [$exclusion getName]]]
      } else {
        set other_n [$other_n getName]
      }
      add_gate exclude_$bit nand2 $near error_mask_exclude_$bit [list A $other_n B $two_n]
    }
  }
}

proc build_register {bit near} {
  global write mux_recipes free_spares
  set recipe {}
  foreach {name steps} $mux_recipes {
    set kinds [lmap step $steps {lindex $step 1}]
    set left $free_spares
    set fits 1
    foreach kind [concat $kinds nor2 flop] {
      set pick [pick_spare_from $left $kind $near]
      if {$pick eq ""} {
        set fits 0
        break
      }
      set left [lsearch -all -inline -not -exact $left [lindex $pick 0]]
    }
    if {$fits} {
      set recipe $name
      break
    }
  }
  if {$recipe eq ""} {
    return -code error -errorcode {ECO_MASK SPARES} "eco mask: no mux for mask bit $bit"
  }
  # Each cluster of mask flops inverts the mask write for itself, so that
  # only the mask write runs between clusters.
  global term_memo
  if {![dict exists $term_memo "write_n $near"]} {
    dict set term_memo "write_n $near" [add_gate write_n_[llength $::gates] inv $near error_mask_write_n_[llength $::gates] \
      [list A $write]]
  }
  set sources [dict create write $write write_n [dict get $term_memo "write_n $near"] mask_n flop:$bit \
    reset_n [term_source rst 0 $near]]
  foreach step [dict get $mux_recipes $recipe] {
    lassign $step label function step_inputs
    set resolved {}
    foreach {pin source} $step_inputs {
      if {[regexp {^gate:(.*)$} $source -> other]} {
        set source gate:${other}_$bit
      } elseif {$source eq "data"} {
        set source [term_source data$bit 1 $near]
      } elseif {$source eq "data_n"} {
        set source [term_source data$bit 0 $near]
      } else {
        set source [dict get $sources $source]
      }
      dict set resolved $pin $source
    }
    set hold_n [add_gate ${label}_$bit $function $near error_mask_${label}_$bit $resolved]
  }
  add_gate next_$bit nor2 $near error_mask_next_$bit [list A $hold_n B [dict get $sources reset_n]]
  add_gate mask_$bit flop $near "" [list D gate:next_$bit]
}

# Costs: the cfg_valid decode and the mask flops go nearest to the config
# logic (only a few clusters have flops), the register 2 compare nearest to
# the mask flops, and the gates at a masked term where the way from the
# term's driver through the cluster to the pin that reads it, and the way
# from the mask flop, are shortest, those with the least slack first. A unit
# that no cluster can hold alone may take two clusters that stand within
# pair_reach of each other.
set pair_reach [expr {30 * $dbu}]
set gates {}
set spare_of [dict create]
set pins_of [dict create]
set term_memo [dict create]
set built_terms [dict create]
set cluster_of [dict create]
set decode_place $anchor
set slices [lmap item [lsort -real -index 1 [lmap {bit item} $gating {list $bit [dict get $item slack]}]] {lindex $item 0}]
set units [concat config register0 register1 register2 register3 compare [lmap bit $slices {string cat gating $bit}]]
set write gate:write

# Candidate pools of one unit, as {clusters cost}, cheapest first
proc unit_pools {unit} {
  global cluster_spares cluster_points gating spare_of anchor decode_place pair_reach
  regexp {([0-9]*)$} $unit -> bit
  set costs {}
  set cost_of [dict create]
  foreach cluster [dict keys $cluster_spares] {
    if {[llength [dict get $cluster_spares $cluster]] == 0} {
      continue
    }
    set place [dict get $cluster_points $cluster]
    if {$unit eq "config"} {
      set cost [distance $place $anchor]
    } elseif {$unit eq "compare"} {
      set flops [lmap bit {0 1 2 3} {location [dict get $spare_of mask_$bit]}]
      set cost [distance $place [mean_point $flops]]
    } elseif {[string match gating* $unit]} {
      set item [dict get $gating $bit]
      set reader [location [[lindex [dict get $item readers] 0] getInst]]
      set source [location [lindex [logic::driver [dict get $item net]] 0]]
      if {![dict get $item late]} {
        set table [logic::table [dict get $item net]]
        global built_terms
        if {[dict exists $built_terms $table] && [regexp {^gate:(.*)$} [dict get $built_terms $table] -> built]} {
          set source [location [dict get $spare_of $built]]
        }
      }
      set cost [expr {[distance $source $place] + [distance $place $reader]
        + [distance $place [location [dict get $spare_of mask_$bit]]]}]
    } else {
      set cost [distance $place $anchor]
    }
    dict set cost_of $cluster $cost
    lappend costs [list [list $cluster] $cost]
  }
  foreach first [dict keys $cost_of] {
    foreach second [dict keys $cost_of] {
      if {$first < $second
          && [distance [dict get $cluster_points $first] [dict get $cluster_points $second]] <= $pair_reach} {
        set pair [lsort -integer -index 1 [list [list $first [dict get $cost_of $first]] [list $second [dict get $cost_of $second]]]]
        lappend costs [list [lmap item $pair {lindex $item 0}] [expr {[lindex $pair 1 1] + 1}]]
      }
    }
  }
  return [lsort -integer -index 1 $costs]
}

# One unit into the first pool of a list that can take it; its cost, or
# {} if none can
proc place_unit {unit pools} {
  global gates spare_of pins_of term_memo built_terms free_spares cluster_spares cluster_points cluster_of decode_place
  regexp {([0-9]*)$} $unit -> bit
  foreach item $pools {
    set pool [lindex $item 0]
    set saved [list $gates $spare_of $pins_of $term_memo $built_terms]
    set free_spares [concat {*}[lmap cluster $pool {dict get $cluster_spares $cluster}]]
    set near [dict get $cluster_points [lindex $pool 0]]
    if {$unit eq "config"} {
      set failed [catch {build_config $near} message options]
    } elseif {$unit eq "compare"} {
      set failed [catch {build_compare $near} message options]
    } elseif {[string match gating* $unit]} {
      set failed [catch {build_gating $bit $near} message options]
    } else {
      set failed [catch {build_register $bit $near} message options]
    }
    if {!$failed} {
      foreach cluster $pool {
        dict set cluster_spares $cluster [lmap spare [dict get $cluster_spares $cluster] {
          expr {$spare in $free_spares ? $spare : [continue]}
        }]
        dict lappend cluster_of $cluster $unit
      }
      if {$unit eq "config"} {
        set decode_place $near
      }
      return [lindex $item 1]
    }
    if {[dict get $options -errorcode] ne "ECO_MASK SPARES"} {
      return -options $options $message
    }
    lassign $saved gates spare_of pins_of term_memo built_terms
  }
  return {}
}

# The cfg_valid decode is tried in each of the pools nearest to the config
# logic, the other units following it, and the placing with the least total
# cost is kept.
proc place_all {decode_pool} {
  global units
  set total 0
  foreach unit $units {
    set pools [expr {$unit eq "config" ? [list $decode_pool] : [unit_pools $unit]}]
    set cost [place_unit $unit $pools]
    if {$cost eq ""} {
      return {}
    }
    incr total $cost
  }
  return $total
}

set start [list $cluster_spares]
set best {}
foreach decode_pool [lrange [unit_pools config] 0 5] {
  lassign $start cluster_spares
  set gates {}
  set spare_of [dict create]
  set pins_of [dict create]
  set term_memo [dict create]
  set built_terms [dict create]
  set cluster_of [dict create]
  set decode_place $anchor
  set total [place_all $decode_pool]
  if {$total ne "" && ($best eq "" || $total < [lindex $best 1])} {
    set best [list $decode_pool $total]
  }
}
if {$best eq ""} {
  error "eco mask: no placing of the patch fits in the free spares"
}
lassign $start cluster_spares
set gates {}
set spare_of [dict create]
set pins_of [dict create]
set term_memo [dict create]
set built_terms [dict create]
set cluster_of [dict create]
set decode_place $anchor
place_all [lindex $best 0]

# Long nets
# A spare gate drives weakly. A new net that runs over more than long_net to
# another cluster or to the config logic gets a spare buffer beside its
# driver, and the buffer drives the far loads.
set long_net [expr {50 * $dbu}]
set free_spares [concat {*}[dict values $cluster_spares]]
set reader_source [dict create]
foreach gate $gates {
  set name [dict get $gate name]
  set own gate:$name
  if {[dict get $gate function] eq "flop"} {
    set own flop:[string range $name 5 end]
  }
  set driver [location [dict get $spare_of $name]]
  set sinks {}
  foreach other $gates {
    set other_name [dict get $other name]
    dict for {pin source} [dict get $pins_of $other_name] {
      if {$source eq $own} {
        lappend sinks [list gate $other_name $pin [location [dict get $spare_of $other_name]]]
      }
    }
  }
  if {[regexp {^set_([0-9])$} $name -> bit]} {
    foreach pin [dict get $gating $bit readers] {
      lappend sinks [list reader $bit {} [location [$pin getInst]]]
    }
  }
  set points [concat [list $driver] [lmap sink $sinks {lindex $sink 3}]]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set far [lmap sink $sinks {expr {[distance [lindex $sink 3] $driver] > 5 * $dbu ? $sink : [continue]}}]
  if {$length <= $long_net || [llength $far] == 0} {
    continue
  }
  set buffer [pick_spare buf $driver]
  if {$buffer eq "" || [lindex $buffer 1] > 10 * $dbu} {
    puts "eco mask: no spare buffer left beside the driver of [expr {[dict get $gate output] eq "" ? $name : [dict get $gate output]}]"
    continue
  }
  add_gate ${name}_far buf $driver error_mask_${name}_far [list A $own]
  foreach sink $far {
    lassign $sink type target pin
    if {$type eq "gate"} {
      dict set pins_of $target $pin gate:${name}_far
    } else {
      dict set reader_source $target ${name}_far
    }
  }
  puts [format "eco mask: %s runs %.1f um, a buffer drives its %d far loads" [expr {[dict get $gate output] eq "" ? $name : [dict get $gate output]}] \
    [expr {$length / double($dbu)}] [llength $far]]
}

puts "eco mask: [join [lmap {cluster units} $cluster_of {string cat "spare_c$cluster takes " [join $units {, }]}] {; }]"

# Check of the patch
# Every new net is evaluated through the spares' own cell functions, with
# the mask flops' states as variables, and must carry its term exactly.
set flop_variables {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend flop_variables mask_q$bit
}
# A term of the later logic is a variable, or the net into its inverter
# where it has one, so that both polarities are known.
set late_nets {}
dict for {bit item} $gating {
  if {[dict get $item late]} {
    set net [dict get $item net]
    set driver [logic::driver $net]
    if {$driver ne "" && [string match INV* [[[lindex $driver 0] getMaster] getName]]} {
      set net [[[lindex $driver 0] findITerm A] getNet]
    }
    lappend late_nets [$net getName]
  }
}
logic::reset [concat [instance_names [concat $inputs [list $reset_register]]] $flop_variables $late_nets]
set terms [term_tables]
set all [logic::all_ones]
set gate_table [dict create]
proc source_table {source} {
  global gate_table all
  if {[regexp {^gate:(.*)$} $source -> name]} {
    return [dict get $gate_table $name]
  }
  if {[regexp {^flop:([0-9])$} $source -> bit]} {
    return [expr {$all ^ [logic::variable_table mask_q$bit]}]
  }
  return [logic::table [$::block findNet $source]]
}
# Gates in an order where each comes after the new gates that it reads
set pending [lmap gate $gates {expr {[dict get $gate function] eq "flop" ? [continue] : $gate}}]
while {[llength $pending] > 0} {
  set waiting {}
  foreach gate $pending {
    set sources [dict get $pins_of [dict get $gate name]]
    set ready 1
    foreach source [dict values $sources] {
      if {[regexp {^gate:(.*)$} $source -> name] && ![dict exists $gate_table $name]} {
        set ready 0
      }
    }
    if {!$ready} {
      lappend waiting $gate
      continue
    }
    set spare [dict get $spare_of [dict get $gate name]]
    set master [[$spare getMaster] getName]
    array unset pins
    foreach term [$spare getITerms] {
      set pin [[$term getMTerm] getName]
      if {[$term isOutputSignal]} {
        set output $pin
      } elseif {[dict exists $sources $pin]} {
        set pins($pin) [source_table [dict get $sources $pin]]
      } elseif {[$term isInputSignal]} {
        # a pin left on the tie cell
        set pins($pin) [logic::table [$term getNet]]
      }
    }
    dict set gate_table [dict get $gate name] [expr [logic::expression $master $output]]
  }
  if {[llength $waiting] == [llength $pending]} {
    error "eco mask: the new gates read each other in a loop"
  }
  set pending $waiting
}
set wrong {}
dict with terms {
  if {[dict get $gate_table write] != $mask_write} {
    lappend wrong mask_write
  }
  foreach name [dict keys $gate_table write_n_*] {
    if {[dict get $gate_table $name] != ($all ^ $mask_write)} {
      lappend wrong "inverted mask_write"
    }
  }
  if {[dict get $gate_table register_two] != $register_two} {
    lappend wrong "register 2 compare"
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    set state [logic::variable_table mask_q$bit]
    set value [set data$bit]
    set next [expr {$rst & (($mask_write & $value) | (($all ^ $mask_write) & $state))}]
    if {[dict get $gate_table next_$bit] != $next} {
      lappend wrong "mask_q\[$bit\] next state"
    }
    set item [dict get $gating $bit]
    set masked $state
    if {$bit == 2 && [dict get $item exclusion] eq ""} {
      set masked [expr {$state | $register_two}]
    }
    if {[dict get $item exclusion] ne ""} {
      set widened [expr {[logic::table [dict get $item exclusion]] | $register_two_low}]
      if {[dict get $gate_table exclude_$bit] != $widened} {
        lappend wrong "error bit $bit register 2 exclusion"
      }
    }
    set term [logic::table [dict get $item net]]
    if {[dict get $item polarity]} {
      set expected [expr {$term & ($all ^ $masked)}]
    } else {
      set expected [expr {$term | $masked}]
    }
    set source set_$bit
    if {[dict exists $reader_source $bit]} {
      set source [dict get $reader_source $bit]
    }
    if {[dict get $gate_table $source] != $expected} {
      lappend wrong "error bit $bit masked term"
    }
  }
}
if {[llength $wrong] > 0} {
  error "eco mask: the patch computes the wrong [join $wrong {, }]"
}
puts "eco mask: patch of [llength $gates] spares checked against the register's terms"

# Rewiring
set changes [dict create]
proc note {net change} {
  global changes
  dict lappend changes [$net getName] $change
}

proc move_pin {term net} {
  set old [$term getNet]
  if {$old ne "NULL"} {
    note $old "-[pin_name $term]"
    $term disconnect
  }
  $term connect $net
  note $net "+[pin_name $term]"
}

proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "eco mask: the net $name is there already"
  }
  return [odb::dbNet_create $block $name]
}

set output_net [dict create]
set held_ties {}
foreach gate $gates {
  set spare [dict get $spare_of [dict get $gate name]]
  $spare setDoNotTouch 0
  foreach term [$spare getITerms] {
    if {[$term getNet] ne "NULL" && [string match spare_c*_lo [[$term getNet] getName]]} {
      [$term getNet] setDoNotTouch 0
      lappend held_ties [$term getNet]
    }
  }
  if {[dict get $gate function] eq "flop"} {
    regexp {([0-9])$} [dict get $gate name] -> bit
    set output [$spare findITerm QN]
    if {[$output getNet] eq "NULL"} {
      move_pin $output [new_net error_mask_q_n_$bit]
    }
    dict set output_net flop:$bit [$output getNet]
  } else {
    set output {}
    foreach term [$spare getITerms] {
      if {[$term isOutputSignal]} {
        set output $term
      }
    }
    if {[$output getNet] ne "NULL"} {
      note [$output getNet] "-[pin_name $output]"
      $output disconnect
    }
    move_pin $output [new_net [dict get $gate output]]
    dict set output_net gate:[dict get $gate name] [$output getNet]
  }
}
foreach gate $gates {
  set spare [dict get $spare_of [dict get $gate name]]
  dict for {pin source} [dict get $pins_of [dict get $gate name]] {
    if {[dict exists $output_net $source]} {
      set net [dict get $output_net $source]
    } else {
      set net [$block findNet $source]
    }
    move_pin [$spare findITerm $pin] $net
  }
  $spare setDoNotTouch 1
}
foreach net [lsort -unique $held_ties] {
  $net setDoNotTouch 1
}
dict for {bit item} $gating {
  set source set_$bit
  if {[dict exists $reader_source $bit]} {
    set source [dict get $reader_source $bit]
  }
  foreach term [dict get $item readers] {
    move_pin $term [dict get $output_net gate:$source]
  }
  foreach term [dict get $item exclusion_readers] {
    move_pin $term [dict get $output_net gate:exclude_$bit]
  }
}

# Change list
set handle [open $out_dir/changes.txt w]
puts $handle "Error mask ECO on [file normalize $::env(BASE_ODB)]"
puts $handle ""
puts $handle "Spares used: [llength $gates]"
foreach gate $gates {
  set spare [dict get $spare_of [dict get $gate name]]
  lassign [location $spare] x y
  puts $handle [format "  %-24s %-22s %-6s %-16s at (%.3f, %.3f) um" [$spare getName] [[$spare getMaster] getName] \
    [dict get $gate function] [dict get $gate name] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $handle ""
puts $handle "Pins and the nets they now take"
foreach gate $gates {
  set spare [dict get $spare_of [dict get $gate name]]
  foreach term [$spare getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [dict exists $changes [$net getName]] && "+[pin_name $term]" in [dict get $changes [$net getName]]} {
      puts $handle [format "  %-30s %s" [pin_name $term] [$net getName]]
    }
  }
}
dict for {bit item} $gating {
  foreach term [dict get $item readers] {
    puts $handle [format "  %-30s %s (was %s)" [pin_name $term] [[$term getNet] getName] [[dict get $item net] getName]]
  }
  foreach term [dict get $item exclusion_readers] {
    puts $handle [format "  %-30s %s (was %s)" [pin_name $term] [[$term getNet] getName] [[dict get $item exclusion] getName]]
  }
}
puts $handle ""
puts $handle "Nets whose pins changed: [dict size $changes]"
foreach name [lsort [dict keys $changes]] {
  puts $handle [format "  %-34s %s" $name [join [dict get $changes $name]]]
}
close $handle

set handle [open $out_dir/used_spares.txt w]
puts $handle [join [lmap gate $gates {[dict get $spare_of [dict get $gate name]] getName}] "\n"]
close $handle

# The changed nets lose their wires, and only they are routed again.
set handle [open $out_dir/route_nets.txt w]
foreach name [lsort [dict keys $changes]] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $handle $name
}
close $handle
puts "eco mask: [llength $gates] spares rewired, [dict size $changes] nets to route again"
write_def $out_dir/patched.def
