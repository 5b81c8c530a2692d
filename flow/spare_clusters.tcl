# General spare cells, in clusters over the standard cell area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The standard cell area in bins: each bin whose middle lies in a row and
# off every macro and partition needs a cluster within reach.
set bin [expr {$spare_bin * $dbu}]
set core [$block getCoreArea]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc inside {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
# An exclusive region holds its own cells only, such as the top's spare
# cells for the change order, and needs no cluster.
set keep_out {}
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    foreach box [$region getBoundaries] {
      lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
array set bin_area {}
for {set bx [expr {[$core xMin] / $bin}]} {$bx * $bin < [$core xMax]} {incr bx} {
  for {set by [expr {[$core yMin] / $bin}]} {$by * $bin < [$core yMax]} {incr by} {
    set x [expr {int(($bx + 0.5) * $bin)}]
    set y [expr {int(($by + 0.5) * $bin)}]
    if {[inside $row_spans $x $y] && ![inside $obstacles $x $y] && ![inside $keep_out $x $y]} {
      set bin_area($bx,$by) [list $x $y]
    }
  }
}

# Greedy cover: each new cluster goes to the bin that brings the most bins
# still uncovered within reach, until every bin is covered.
set reach_bins [expr {int(ceil(double($spare_reach) / $spare_bin))}]
set reach2 [expr {double($spare_reach) * $spare_reach / $spare_bin / $spare_bin}]
array set covers {}
array set uncovered {}
foreach key [array names bin_area] {
  set uncovered($key) 1
}
foreach key [array names bin_area] {
  lassign [split $key ,] bx by
  set list {}
  for {set dx -$reach_bins} {$dx <= $reach_bins} {incr dx} {
    for {set dy -$reach_bins} {$dy <= $reach_bins} {incr dy} {
      set other "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {$dx * $dx + $dy * $dy <= $reach2 && [info exists bin_area($other)]} {
        lappend list $other
      }
    }
  }
  set covers($key) $list
}
set candidates [lsort [array names bin_area]]
set sites {}

# Anchors: a level may name the registers of logic that takes late changes
# (spare_anchors, pattern and count), such as the top's config registers,
# whose next-state logic the cover alone would leave some 40 um from a
# cluster. The register nearest to all the others of the pattern (its
# medoid) then takes that many clusters of its own, in the bins nearest to
# it, ahead of the cover; their spare flops stand beside those registers.
# With spare_anchor_clearance (um), those bins keep that far from every
# macro and partition, whose pins' wires crowd the rows along their edges.
if {[info exists spare_anchors]} {
  foreach {pattern count} $spare_anchors {
    set points {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
        lappend points [$inst getLocation]
      }
    }
    if {[llength $points] == 0} {
      error "spare clusters: no placed cell matches the anchor $pattern"
    }
    set medoid {}
    set medoid_sum inf
    foreach point $points {
      set sum 0.0
      foreach other $points {
        set sum [expr {$sum + abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
      }
      if {$sum < $medoid_sum} {
        set medoid $point
        set medoid_sum $sum
      }
    }
    lassign $medoid mx my
    set by_distance {}
    foreach key $candidates {
      lassign $bin_area($key) x y
      if {[info exists spare_anchor_clearance]} {
        set near_block 0
        foreach box $obstacles {
          lassign $box x0 y0 x1 y1
          set gap [expr {hypot(max($x0 - $x, $x - $x1, 0), max($y0 - $y, $y - $y1, 0))}]
          if {$gap < $spare_anchor_clearance * $dbu} {
            set near_block 1
            break
          }
        }
        if {$near_block} {
          continue
        }
      }
      lappend by_distance [list $key [expr {hypot($x - $mx, $y - $my)}]]
    }
    set by_distance [lsort -real -index 1 $by_distance]
    if {[llength $by_distance] < $count} {
      error "spare clusters: the anchor $pattern asks for $count clusters, and [llength $by_distance] bins can hold one"
    }
    foreach item [lrange $by_distance 0 [expr {$count - 1}]] {
      set key [lindex $item 0]
      lappend sites $bin_area($key)
      foreach other $covers($key) {
        unset -nocomplain uncovered($other)
      }
    }
    puts [format "spare clusters: %d clusters anchored at %s, around (%.1f, %.1f) um, within %.1f um of it" $count $pattern \
      [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}] [expr {[lindex $by_distance [expr {$count - 1}] 1] / double($dbu)}]]
  }
}
while {[array size uncovered] > 0} {
  set best ""
  set best_gain 0
  foreach key $candidates {
    set gain 0
    foreach other $covers($key) {
      if {[info exists uncovered($other)]} {
        incr gain
      }
    }
    if {$gain > $best_gain} {
      set best $key
      set best_gain $gain
    }
  }
  if {$best eq ""} {
    error "spare clusters: [array size uncovered] bins have no place for a cluster within reach"
  }
  lappend sites $bin_area($best)
  foreach other $covers($best) {
    unset -nocomplain uncovered($other)
  }
}
set clusters [llength $sites]

# One of each kind in every cluster, then more in the netlist's proportions
# up to the area that the level allows.
set cluster_area [expr {double($spare_area) / $clusters}]
set tie_area [expr {double([$spare_tie_master getWidth]) * [$spare_tie_master getHeight] / $dbu / $dbu}]
set used $tie_area
set counted 0
set total 0
foreach {kind master_name pattern} $spare_kinds {
  set per_cluster($kind) 1
  set used [expr {$used + $kind_area($kind)}]
  incr counted $kind_count($kind)
  incr total
}
if {$used > $cluster_area} {
  error "spare clusters: $clusters clusters of at least [format %.2f $used] um2 exceed $spare_area um2"
}
set added 1
while {$added} {
  set added 0
  set best ""
  set best_deficit 0.0
  foreach {kind master_name pattern} $spare_kinds {
    set deficit [expr {double($kind_count($kind)) / $counted * ($total + 1) - $per_cluster($kind)}]
    if {$deficit > $best_deficit && $used + $kind_area($kind) <= $cluster_area} {
      set best $kind
      set best_deficit $deficit
    }
  }
  if {$best ne ""} {
    incr per_cluster($best)
    incr total
    set used [expr {$used + $kind_area($best)}]
    set added 1
  }
}

# Scan flops on the ungated clock, each with the next flop of its chain. A
# spare flop joins the chain between the nearest such pair, so that its scan
# path stays short and on one branch of the clock tree.
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  error "spare clusters: no clock net"
}
set links {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne $clock_net} {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    continue
  }
  foreach term [$output getITerms] {
    if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
      lappend links [list $inst $term {*}[$inst getLocation]]
      break
    }
  }
}
if {[llength $links] == 0} {
  error "spare clusters: no scan flop on the ungated clock to join a chain at"
}

# A spare flop far from every register would get a branch of the clock tree
# of its own, and the tree builder would then delay every register to match
# it (23 ps at FF on the top). Each spare flop therefore stands beside the
# ungated register that it follows in its chain, and flops go only to
# clusters with such a register within spare_flop_reach, as many in all as
# the proportions give.
set near_sites {}
set index 0
foreach site $sites {
  lassign $site x y
  set nearest inf
  foreach link $links {
    set nearest [expr {min($nearest, abs([lindex $link 2] - $x) + abs([lindex $link 3] - $y))}]
  }
  if {$nearest <= $spare_flop_reach * $dbu} {
    lappend near_sites [list $index $nearest]
  }
  set site_flops($index) 0
  incr index
}
if {[llength $near_sites] == 0} {
  error "spare clusters: no cluster has a register within $spare_flop_reach um"
}
set near_sites [lsort -real -index 1 $near_sites]
for {set flop 0} {$flop < $clusters * $per_cluster(flop)} {incr flop} {
  incr site_flops([lindex $near_sites [expr {$flop % [llength $near_sites]}] 0])
}

# cells, tie cells and connections
set index 0
set longest_link 0.0
foreach site $sites {
  lassign $site x y
  set tie [odb::dbInst_create $block $spare_tie_master "spare_c${index}_tie"]
  set tie_net [odb::dbNet_create $block "spare_c${index}_lo"]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  foreach {kind master_name pattern} $spare_kinds {
    set count [expr {$kind eq "flop" ? $site_flops($index) : $per_cluster($kind)}]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $kind_master($kind) "spare_c${index}_${kind}_$n"]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] ni {CLK SE SI}} {
          $term connect $tie_net
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$kind ne "flop"} {
        continue
      }

      # into the chain after the nearest ungated flop
      set nearest -1
      set nearest_distance inf
      for {set position 0} {$position < [llength $links]} {incr position} {
        lassign [lindex $links $position] flop next_input flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $nearest_distance} {
          set nearest $position
          set nearest_distance $distance
        }
      }
      if {$nearest < 0} {
        error "spare clusters: no chain place left for [$inst getName]"
      }
      lassign [lindex $links $nearest] flop next_input flop_x flop_y
      set links [lreplace $links $nearest $nearest]
      $inst setLocation $flop_x $flop_y
      set longest_link [expr {max($longest_link, $nearest_distance / $dbu)}]
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
      [$inst findITerm SI] connect [[$flop findITerm QN] getNet]
      set output [odb::dbNet_create $block "spare_c${index}_${kind}_${n}_qn"]
      [$inst findITerm QN] connect $output
      $next_input disconnect
      $next_input connect $output
    }
  }
  incr index
}
global_connect

# Gates and ties are kept from repair. Flops stay free, since the clock tree
# builder stops on a flop that it may not touch.
set_dont_touch [get_cells -quiet {spare_c*_tie spare_c*_nand2_* spare_c*_nor2_* spare_c*_inv_* spare_c*_aoi21_*
  spare_c*_oai21_* spare_c*_aoi22_* spare_c*_ao22_* spare_c*_xor2_* spare_c*_buf_*}]
set_dont_touch [get_nets spare_c*_lo]

set spare_total 0.0
foreach {kind master_name pattern} $spare_kinds {
  set spare_total [expr {$spare_total + $clusters * $per_cluster($kind) * $kind_area($kind)}]
}
set spare_total [expr {$spare_total + $clusters * $tie_area}]
puts "spare clusters: $clusters clusters within $spare_reach um of every bin of cells, [format %.2f $spare_total] um2 in all"
puts "spare clusters: each has [join [lmap {kind master_name pattern} $spare_kinds {expr {"$per_cluster($kind) $kind"}}] {, }] and a tie cell"
puts "spare clusters: flops in [llength $near_sites] of $clusters clusters, each with a register within $spare_flop_reach um"
puts "spare clusters: flops stand beside registers at most [format %.1f $longest_link] um from their cluster"
puts "spare clusters: shares of $counted netlist cells: [join [lmap {kind master_name pattern} $spare_kinds {format "%s %.1f%%" $kind [expr {100.0 * $kind_count($kind) / $counted}]}] {, }]"

# Distance from each logic cell to the nearest cluster's tie cell, once placed
proc report_spare_reach {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match spare_c*_tie [$inst getName]]} {
      lappend ties [$inst getLocation]
    }
  }
  set worst 0.0
  set worst_cell ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest inf
    foreach tie $ties {
      set distance [expr {hypot($x - [lindex $tie 0], $y - [lindex $tie 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
    }
  }
  puts "spare clusters: [llength $ties] placed, the farthest cell ($worst_cell) is [format %.1f [expr {$worst / $dbu}]] um from one"
}
