# Clock insertion delay and skew over every register and macro clock pin of the flat design

source [file join [file dirname [info script]] flat_design.tcl]

set insertion_limit 595.0
set skew_limit 100.0
set report_dir $env(REPORT_DIR)/${mode}_$corner
file mkdir $report_dir

# Sinks: register clock pins and the macros' clock pins
set sinks [all_registers -clock_pins -edge_triggered]
foreach instance [get_cells *] {
  if {[get_property $instance is_macro]} {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend sinks $pin
      }
    }
  }
}
set sinks [lsort -unique $sinks]
if {[llength $sinks] == 0} {
  error "no clock sinks found"
}

# Late arrival of the rising edge at each sink
set arrivals {}
set output [open $report_dir/clock_arrivals.txt w]
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    close $output
    error "no clock arrival at [get_full_name $pin]"
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
  puts $output [format "%8.1f %s" $arrival [get_full_name $pin]]
}
close $output
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
report_clock_skew -digits 1 > $report_dir/clock_skew.txt
report_clock_latency -digits 1 > $report_dir/clock_latency.txt

puts [format "clock tree: %s %s, %d sinks, insertion %.1f ps at %s (limit %.0f), earliest %.1f ps at %s, skew %.1f ps (limit %.0f)" \
  $mode $corner [llength $sinks] $latest $latest_pin $insertion_limit $earliest $earliest_pin $skew $skew_limit]
# With CLOCK_SLEW_LIMIT (ps) set, the run judges clock-path slew alone, since
# the insertion and skew limits belong to the flat top.
set failures {}
set slew_only [expr {[info exists env(CLOCK_SLEW_LIMIT)] && $env(CLOCK_SLEW_LIMIT) ne ""}]
if {!$slew_only && $latest > $insertion_limit} {
  lappend failures "insertion delay [format %.1f $latest] ps"
}
if {!$slew_only && $skew > $skew_limit} {
  lappend failures "skew [format %.1f $skew] ps"
}

# Clock-path slew, where an SDC limits it
if {$slew_only} {
  set limit $env(CLOCK_SLEW_LIMIT)
  set tree_pins {}
  set nets [get_nets -of_objects [get_ports [get_property [lindex [all_clocks] 0] sources]]]
  set visited {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited [get_full_name $net]]} continue
    dict set visited [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend tree_pins $pin
      set instance [get_property $pin instance]
      if {[get_property $pin direction] ne "input"} continue
      if {[get_property $instance is_buffer] || [get_property $instance is_inverter] \
          || [get_property $instance is_clock_gate]} {
        foreach out [get_pins -of_objects $instance -filter "direction == output"] {
          lappend tree_pins $out
          lappend nets [get_nets -of_objects $out]
        }
      }
    }
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [lsort -unique $tree_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  puts [format "clock slew: %s %s, %d tree pins, worst %.1f ps at %s (limit %s)" $mode $corner \
    [llength [lsort -unique $tree_pins]] $worst $worst_pin $limit]
  if {$over > 0} {
    lappend failures "$over clock tree pins over $limit ps"
  }
}

if {[llength $failures] > 0} {
  error "clock tree: $mode $corner fails: [join $failures {, }]"
}
puts "clock tree: $mode $corner PASS"
