# Scan stitch by clock branch and location: chains of equal length that snake through each clock gate's registers in turn

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < $scan_chains} {
  error "scan stitch: [llength $flops] scan flops for $scan_chains chains"
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block flop} {
  set term [$flop findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    $term connect $net
  }
  return $net
}

proc port_centre {block name} {
  set box [[$block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Whether a net reaches a port, directly or through a few repeaters
proc drives_port {net depth} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [drives_port [$output getNet] [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc nearest_flop {flops point skip} {
  set best ""
  set best_distance inf
  foreach flop $flops {
    if {$skip ne "" && [string match *${skip}* [$flop getName]]} {
      continue
    }
    if {$skip ne "" && [drives_port [[$flop findITerm QN] getNet] 3]} {
      continue
    }
    set box [$flop getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $point 0]) \
      + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

# Removes the cells that drove a scan output port before stitching (a buffer
# from a tie cell), once nothing else reads them.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set upstream "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set upstream [$term getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# The flops nearest the scan ports start and end the chains, since the port
# paths are timed at the functional clock. They are taken from all flops,
# as the ports of both chains may lie at one end of the edge. A chain never
# ends on the reset synchronizer's first stage, nor on a flop that already
# drives a port of its own.
set ends {}
set taken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pool [lmap item $flops {expr {[lsearch -exact $taken [lindex $item 0]] < 0 ? [lindex $item 0] : [continue]}}]
  set first [nearest_flop $pool [port_centre $block "scan_in\[$chain\]"] {}]
  lappend taken $first
  set pool [lsearch -all -inline -not -exact $pool $first]
  set last [nearest_flop $pool [port_centre $block "scan_out\[$chain\]"] rst_meta_q]
  lappend taken $last
  lappend ends [list $first $last]
}
set flops [lmap item $flops {expr {[lsearch -exact $taken [lindex $item 0]] < 0 ? $item : [continue]}}]

# Registers behind one clock gate follow each other, so that a chain changes
# branch of the clock tree as seldom as the balance allows: a hop between two
# gated branches sees their skew, which the hold repair would otherwise pay
# for with buffers at nearly every scan input. Each group snakes through
# columns of its own flops in placement order, and the groups follow each
# other along the partition, each starting at the end where the one before
# it stopped. The one sequence is then cut into chains of equal length.
proc clock_group {flop} {
  set net [[$flop findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}
array set groups {}
foreach item $flops {
  lappend groups([clock_group [lindex $item 0]]) $item
}
proc median_x {items} {
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  lindex $xs [expr {[llength $xs] / 2}]
}
set group_order [lsort -command {apply {{a b} {
  set difference [expr {[median_x $::groups($a)] - [median_x $::groups($b)]}]
  expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : [string compare $a $b])}
}}} [array names groups]]

set column_width 10.0
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set sequence {}
set westward 0
foreach name $group_order {
  set group [lsort -real -index 1 $groups($name)]
  if {$westward} {
    set group [lreverse $group]
  }
  set span [expr {abs([lindex $group end 1] - [lindex $group 0 1]) / double($dbu)}]
  # An even number of columns brings the group back to the edge where it began.
  set columns [expr {max(2, 2 * int(round($span / (2 * $column_width))))}]
  set size [llength $group]
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $group [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
    if {$column % 2 == 0} {
      set part [lsort -real -increasing -index 2 $part]
    } else {
      set part [lsort -real -decreasing -index 2 $part]
    }
    foreach item $part {
      lappend sequence [lindex $item 0]
    }
  }
  set westward [expr {!$westward}]
}
set per_chain [expr {int(ceil([llength $sequence] / double($scan_chains)))}]
puts "scan stitch: [llength $group_order] clock groups"

set gate_hops 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [list [lindex $ends $chain 0]]
  lappend order {*}[lrange $sequence [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  lappend order [lindex $ends $chain 1]
  set hops 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[clock_group [lindex $order $index]] ne [clock_group [lindex $order [expr {$index - 1}]]]} {
      incr hops
    }
  }
  incr gate_hops $hops

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    set term [$flop findITerm SI]
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
    $term connect $previous
    set previous [output_net $block $flop]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL"} {
    error "scan stitch: no port scan_out\[$chain\]"
  }
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_dead_drivers $old_net
  puts "scan stitch: chain $chain has [llength $order] flops, $hops hops between clock branches, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
puts "scan stitch: $gate_hops hops between clock branches in all"

# Each partition chain gets one more scan flop beside its scan_out port. Its D
# and SI both take the partition's scan output, so that the wire across the
# die becomes a register to register path in every mode. The flop's QN adds
# one inversion to the chain.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [$block findNet scan_en]
set stage_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set core [$block getCoreArea]

# The partition pin behind a net, through repeaters
proc partition_source {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      return $term
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        return [partition_source $input]
      }
    }
  }
  return ""
}

set stages 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$port getName] -> chain] || $chain < $scan_chains} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL" || [partition_source $net] eq ""} {
    error "scan stitch: no partition drives [$port getName]"
  }
  # The port keeps a net of its own name, or the netlist writer turns the
  # port into an assignment from the renamed net.
  set stage [odb::dbInst_create $block $stage_master "scan_out_stage_$chain"]
  $net rename "scan_out_stage_${chain}_d"
  set stage_net [odb::dbNet_create $block [$port getName]]
  $port disconnect
  $port connect $stage_net
  [$stage findITerm QN] connect $stage_net
  [$stage findITerm D] connect $net
  [$stage findITerm SI] connect $net
  [$stage findITerm SE] connect $scan_enable
  [$stage findITerm CLK] connect $clock_net
  lassign [port_centre $block [$port getName]] x y
  $stage setLocation [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, $x))}] \
    [expr {max([$core yMin], min([$core yMax] - 2 * $dbu, $y))}]
  $stage setPlacementStatus PLACED
  incr stages
}
if {$stages > 0} {
  global_connect
  puts "scan stitch: $stages partition chains end on a flop beside their scan_out port"
}
