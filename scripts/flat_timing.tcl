# Flat setup and hold of one mode and corner

source [file join [file dirname [info script]] flat_design.tcl]

set report_dir $env(REPORT_DIR)/${mode}_$corner
file mkdir $report_dir
set failures {}

proc number_in {text what} {
  if {![regexp {(-?[0-9]+(\.[0-9]+)?(e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    error "no number in the report of $what: $text"
  }
  return $value
}

# Whole design
foreach {check delay} {setup max hold min} {
  with_output_to_variable text { report_worst_slack -$delay -digits 1 }
  set worst($check) [number_in $text "worst $check slack"]
  with_output_to_variable text { report_tns -$delay -digits 1 }
  set total($check) [number_in $text "$check TNS"]
  report_checks -path_delay $delay -group_path_count 20 -format full_clock_expanded \
    > $report_dir/${check}_paths.txt
  if {$worst($check) < 0} {
    lappend failures "$check WNS $worst($check) ps"
  }
}

# Named paths across the partitions
set bank_registers {}
set seq_registers {}
set response_registers {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  if {[string match u_bank*/* $name]} {
    lappend bank_registers $register
  } elseif {[string match u_seq/* $name]} {
    lappend seq_registers $register
  } elseif {[string first / $name] < 0 && [string match *rsp_*_q* $name]} {
    lappend response_registers $register
  }
}
set response_ports [get_ports -quiet host_rsp_*]

set groups [list \
  drain [list $bank_registers $seq_registers] \
  response [list $bank_registers $response_registers] \
  response_out [list $response_registers $response_ports]]

set named {}
foreach {group ends} $groups {
  lassign $ends from to
  if {[llength $from] == 0 || [llength $to] == 0} {
    error "no start or end points for the $group paths"
  }
  foreach {check delay} {setup max hold min} {
    set ends_found [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1 -sort_by_slack]
    if {[llength $ends_found] == 0} {
      error "no $check path in the $group group"
    }
    set slack [get_property [lindex $ends_found 0] slack]
    set slack [format %.1f $slack]
    lappend named "$group $check $slack"
    if {$slack < 0} {
      lappend failures "$group $check $slack ps"
    }
    report_checks -path_delay $delay -from $from -to $to -group_path_count 5 -format full_clock_expanded \
      > $report_dir/${group}_$check.txt
  }
}

puts [format "flat timing: %s %s setup WNS %s TNS %s, hold WNS %s TNS %s (ps)" $mode $corner \
  $worst(setup) $total(setup) $worst(hold) $total(hold)]
foreach line $named {
  puts "flat timing: $mode $corner [lindex $line 0] [lindex $line 1] slack [lindex $line 2] ps"
}
if {[llength $failures] > 0} {
  error "flat timing: $mode $corner fails: [join $failures {, }]"
}
puts "flat timing: $mode $corner PASS"
