# Truth tables of nets over a few registers, for the error mask ECO

# A table is an integer with one bit for each assignment of the variables,
# so that one integer operation evaluates every assignment at once. A
# variable is the state of a register (Q), or a net that is left free.
namespace eval logic {
  variable count 0
  variable mask 1
  variable tables {}
  variable memo {}
  variable expressions {}
  variable overrides {}
}

# Variables, in order: register instance names or net names
proc logic::reset {names} {
  variable count [llength $names]
  variable mask [expr {(1 << (1 << $count)) - 1}]
  variable tables {}
  variable memo {}
  variable overrides {}
  set size [expr {1 << $count}]
  set index 0
  foreach name $names {
    # bit k of the assignment index is variable k
    set run [expr {1 << $index}]
    set pattern [expr {((1 << $run) - 1) << $run}]
    set width [expr {2 * $run}]
    while {$width < $size} {
      set pattern [expr {$pattern | ($pattern << $width)}]
      set width [expr {2 * $width}]
    }
    dict set tables $name $pattern
    incr index
  }
}

proc logic::variable_table {name} {
  variable tables
  return [dict get $tables $name]
}

proc logic::all_ones {} {
  variable mask
  return $mask
}

# Liberty function of an output pin, as a Tcl expression over $pins(NAME)
proc logic::expression {master pin} {
  variable expressions
  set key $master/$pin
  if {[dict exists $expressions $key]} {
    return [dict get $expressions $key]
  }
  set lib_pin [lindex [get_lib_pins -quiet $key] 0]
  if {$lib_pin eq ""} {
    error "logic: no library pin $key"
  }
  set function [get_property $lib_pin function]
  if {$function eq ""} {
    error "logic: $key has no function"
  }
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[()!*&+|^']|[01]} $function]
  set position 0
  set result [logic::parse_or $tokens position]
  if {$position != [llength $tokens]} {
    error "logic: cannot read the function '$function' of $key"
  }
  dict set expressions $key $result
  return $result
}

proc logic::parse_or {tokens position_name} {
  upvar $position_name position
  set left [logic::parse_xor $tokens position]
  while {[lindex $tokens $position] in {+ |}} {
    incr position
    set left "($left | [logic::parse_xor $tokens position])"
  }
  return $left
}

proc logic::parse_xor {tokens position_name} {
  upvar $position_name position
  set left [logic::parse_and $tokens position]
  while {[lindex $tokens $position] eq "^"} {
    incr position
    set left "($left ^ [logic::parse_and $tokens position])"
  }
  return $left
}

# Liberty also writes AND as two terms side by side.
proc logic::parse_and {tokens position_name} {
  upvar $position_name position
  set left [logic::parse_not $tokens position]
  while {1} {
    set token [lindex $tokens $position]
    if {$token in {* &}} {
      incr position
    } elseif {$token eq "" || $token in {+ | ^ )}} {
      break
    }
    set left "($left & [logic::parse_not $tokens position])"
  }
  return $left
}

proc logic::parse_not {tokens position_name} {
  upvar $position_name position
  set token [lindex $tokens $position]
  incr position
  if {$token eq "!"} {
    set term "(\$logic::mask ^ [logic::parse_not $tokens position])"
  } elseif {$token eq "("} {
    set term [logic::parse_or $tokens position]
    if {[lindex $tokens $position] ne ")"} {
      error "logic: unbalanced function"
    }
    incr position
  } elseif {$token eq "0"} {
    set term 0
  } elseif {$token eq "1"} {
    set term "\$logic::mask"
  } else {
    set term "\$pins($token)"
  }
  while {[lindex $tokens $position] eq "'"} {
    incr position
    set term "(\$logic::mask ^ $term)"
  }
  return $term
}

# An instance pin that reads another table than its net's (the patch)
proc logic::override {inst_name pin table} {
  variable overrides
  variable memo {}
  dict set overrides $inst_name/$pin $table
}

proc logic::clear_overrides {} {
  variable overrides {}
  variable memo {}
}

# The driver of a net, as {instance pin}, or {} for a port or no driver
proc logic::driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [list [$term getInst] [[$term getMTerm] getName]]
    }
  }
  return {}
}

proc logic::is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Table of a net. Registers named as variables give Q, so their QN is the
# complement; a net named as a variable is free. Anything else must be
# combinational down to variables, or this fails.
proc logic::table {net} {
  variable tables
  variable memo
  variable overrides
  variable mask
  set name [$net getName]
  if {[dict exists $tables $name]} {
    return [dict get $tables $name]
  }
  if {[dict exists $memo $name]} {
    return [dict get $memo $name]
  }
  set driver [logic::driver $net]
  if {$driver eq ""} {
    error "logic: $name has no driver inside the cone"
  }
  lassign $driver inst output
  set inst_name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[logic::is_register $inst]} {
    if {![dict exists $tables $inst_name]} {
      error "logic: $name comes from the register $inst_name, which is not a variable"
    }
    set state [dict get $tables $inst_name]
    switch $output {
      Q {set result $state}
      QN {set result [expr {$mask ^ $state}]}
      default {error "logic: $inst_name has no output $output"}
    }
  } elseif {[string match TIELO* $master]} {
    set result 0
  } elseif {[string match TIEHI* $master]} {
    set result $mask
  } else {
    array set pins {}
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set pin [[$term getMTerm] getName]
      if {[dict exists $overrides $inst_name/$pin]} {
        set pins($pin) [dict get $overrides $inst_name/$pin]
      } else {
        set pins($pin) [logic::table [$term getNet]]
      }
    }
    set result [expr [logic::expression $master $output]]
  }
  dict set memo $name $result
  return $result
}

# Registers that a net depends on, through combinational cells, if all of
# them are allowed; "none" if any other register, port or net is behind it.
proc logic::allow {registers} {
  variable allowed {}
  variable supports {}
  foreach name $registers {
    dict set allowed $name 1
  }
}

proc logic::small_support {net} {
  variable allowed
  variable supports
  set name [$net getName]
  if {[dict exists $supports $name]} {
    return [dict get $supports $name]
  }
  # no loop through the netlist is expected, but a guard costs nothing
  dict set supports $name none
  set driver [logic::driver $net]
  set result none
  if {$driver ne ""} {
    lassign $driver inst output
    set master [[$inst getMaster] getName]
    if {[logic::is_register $inst]} {
      if {[dict exists $allowed [$inst getName]]} {
        set result [list [$inst getName]]
      }
    } elseif {[string match TIE* $master]} {
      set result {}
    } else {
      set result {}
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
          continue
        }
        set inner [logic::small_support [$term getNet]]
        if {$inner eq "none"} {
          set result none
          break
        }
        set result [lsort -unique [concat $result $inner]]
      }
    }
  }
  dict set supports $name $result
  return $result
}
