# Hold buffers of one layout by cause, and the scan hops between clock branches
#
# Reads the database in ODB and prints, for the hold buffers (instances named
# hold*), how many sit in front of each kind of endpoint and after each kind
# of source, and for every scan flop whether its scan input comes from a flop
# on another clock branch. A branch is the clock gate, or the clock port,
# that a flop's clock pin reaches through the tree's buffers and inverters.
# A block input is a pin of a macro or of a partition. Every hold buffer
# must be placed in one class, or the script fails.

read_db $::env(ODB)
set block [ord::get_db_block]

proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# The clock branch of a clock pin: the gate or port that the tree leads back to
proc clock_branch {net depth} {
  if {$net eq "NULL" || $depth > 40} {
    error "hold buffers: a clock net without a source"
  }
  foreach port [$net getBTerms] {
    return "port:[$port getName]"
  }
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return "gate:[$inst getName]"
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [clock_branch [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  error "hold buffers: no driver on clock net [$net getName]"
}

# The source of a data net through buffers: a port, a flop, a block or logic
proc source_of {net depth} {
  if {$net eq "NULL"} {
    return [list none ""]
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [list input_port [$port getName]]
    }
  }
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list block [$inst getName]]
    }
    if {[is_flop $inst]} {
      return [list flop $inst]
    }
    if {$depth < 64 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [source_of [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
    return [list logic [$inst getName]]
  }
  return [list none ""]
}

# The endpoints that a hold buffer's output reaches through other hold buffers
proc endpoints_of {net depth} {
  set found {}
  if {$depth > 256} {
    error "hold buffers: a loop of hold buffers at [$net getName]"
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[is_hold $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[endpoints_of [$output getNet] [expr {$depth + 1}]]
        }
      }
    } elseif {[[$inst getMaster] isBlock]} {
      lappend found block_input
    } elseif {[is_flop $inst]} {
      lappend found "flop_[[$term getMTerm] getName]"
    } else {
      lappend found logic
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend found output_port
    }
  }
  return $found
}

set total 0
array set by_end {}
array set by_source {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set output "NULL"
  set input "NULL"
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set output [$term getNet]
    } elseif {[$term isInputSignal]} {
      set input [$term getNet]
    }
  }
  if {$output eq "NULL" || $input eq "NULL"} {
    error "hold buffers: [$inst getName] is not connected"
  }
  # A buffer counts under the scan input when any endpoint behind it is one.
  set ends [lsort -unique [endpoints_of $output 0]]
  if {[llength $ends] == 0} {
    error "hold buffers: [$inst getName] drives no endpoint"
  }
  if {"flop_SI" in $ends} {
    set end scan_input
  } elseif {"output_port" in $ends} {
    set end output_port
  } elseif {"flop_D" in $ends} {
    set end flop_data
  } elseif {"block_input" in $ends} {
    set end block_input
  } else {
    set end logic
  }
  incr by_end($end)
  set source [lindex [source_of $input 0] 0]
  incr by_source($source)
}

set scan_flops 0
set hops 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  incr scan_flops
  lassign [source_of [[$inst findITerm SI] getNet] 0] kind driver
  if {$kind ne "flop"} {
    continue
  }
  if {[clock_branch [[$inst findITerm CLK] getNet] 0] ne [clock_branch [[$driver findITerm CLK] getNet] 0]} {
    incr hops
  }
}

puts "hold buffers: $total in all"
foreach end {scan_input flop_data output_port block_input logic} {
  puts "hold buffers: [expr {[info exists by_end($end)] ? $by_end($end) : 0}] before $end"
}
foreach source [lsort [array names by_source]] {
  puts "hold buffers: $by_source($source) after $source"
}
puts "scan hops: $hops of $scan_flops scan flops take their scan input from another clock branch"
