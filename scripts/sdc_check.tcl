# Constraint checks for a linked design, in OpenROAD or OpenSTA

# Queries with -quiet or -of_objects may come back empty on purpose, so only
# the others count as matching nothing.

namespace eval sdc_check {
  variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
  variable empty {}
}

proc sdc_check::wrap {command} {
  rename ::$command ::sdc_check::plain_$command
  proc ::$command {args} [string map [list @COMMAND@ $command] {
    set found [::sdc_check::plain_@COMMAND@ {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args && "-of_objects" ni $args} {
      lappend ::sdc_check::empty "[info script]: @COMMAND@ $args"
    }
    return $found
  }]
}

proc sdc_check::unwrap {command} {
  rename ::$command {}
  rename ::sdc_check::plain_$command ::$command
}

proc sdc_check::read_sdc {file} {
  variable queries
  variable empty
  if {[llength [get_cells -quiet *]] == 0} {
    error "sdc_check: no design is linked"
  }
  set empty {}
  foreach command $queries {
    wrap $command
  }
  set code [catch {uplevel #0 [list read_sdc $file]} result options]
  foreach command $queries {
    unwrap $command
  }
  if {$code} {
    return -options $options $result
  }
  foreach line $empty {
    puts "sdc_check: matches nothing: $line"
  }
  if {[llength $empty] > 0} {
    error "sdc_check: [llength $empty] constraint queries in $file match nothing"
  }
  puts "sdc_check: every query in $file matches"
}

# Loops, unclocked registers and unconstrained endpoints. An input without a
# delay counts only through the endpoints it reaches, so an asynchronous input
# that a maximum delay bounds passes.
proc sdc_check::endpoints {} {
  if {[llength [all_clocks]] == 0} {
    error "sdc_check: no clock is defined"
  }
  with_output_to_variable text {
    set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
  }
  if {!$clean} {
    puts $text
    error "sdc_check: check_setup found unconstrained endpoints, unclocked registers or loops"
  }
  puts "sdc_check: every endpoint is constrained"
}
