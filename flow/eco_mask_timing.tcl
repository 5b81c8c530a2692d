# Error bits and mask flops of an error mask revision at SS and FF, on the flow's extraction and on sign-off's

foreach name {ODB SDC PARTITION_VIEWS FLOW_SPEF SIGNOFF_PARASITICS OUT} {
  if {![info exists ::env($name)]} {
    error "eco mask timing: $name is not set"
  }
}
foreach path [list $::env(ODB) $::env(FLOW_SPEF) $::env(SIGNOFF_PARASITICS)/SS.spef $::env(SIGNOFF_PARASITICS)/FF.spef] {
  if {![file isfile $path]} {
    error "eco mask timing: no file $path"
  }
}

set flow_dir [file dirname [file normalize [info script]]]
set design wab_top
source $flow_dir/$design.tcl
source $flow_dir/kit.tcl
source $flow_dir/corners.tcl
source $flow_dir/top_views.tcl
set_thread_count 4
read_corner_liberty {slow fast}
read_db $::env(ODB)
read_partition_views {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ends: the error bits and the flops on the mask's next-state nets
set block [ord::get_db_block]
set ends {}
foreach inst [$block getInsts] {
  if {[regexp {^u_config\.error_q\\?\[([0-3])} [$inst getName] -> bit]} {
    lappend ends [list "error_q\[$bit\]" [$inst getName]]
  }
}
for {set bit 0} {$bit < 4} {incr bit} {
  set net [$block findNet error_mask_next_$bit]
  if {$net eq "NULL"} {
    error "eco mask timing: no net error_mask_next_$bit"
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend ends [list "mask_q\[$bit\]" [[$term getInst] getName]]
    }
  }
}
if {[llength $ends] != 8} {
  error "eco mask timing: [llength $ends] ends found, 8 expected"
}

proc slack_at {delay scene pin} {
  set paths [find_timing_paths -path_delay $delay -scene $scene -to $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Paths that start at a mask flop end at an error bit, but only their own
# report shows the margin that the mask gate leaves.
proc slack_from {delay scene inst} {
  set paths [find_timing_paths -path_delay $delay -scene $scene -from [get_pins $inst/CLK] -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set report [open $::env(OUT) w]
puts $report [format "%-10s %-11s %9s %9s %9s %9s %14s %14s" extraction end "setup SS" "setup FF" \
  "hold SS" "hold FF" "out, setup SS" "out, hold FF"]
foreach {label slow fast} [list flow $::env(FLOW_SPEF) $::env(FLOW_SPEF) \
    signoff $::env(SIGNOFF_PARASITICS)/SS.spef $::env(SIGNOFF_PARASITICS)/FF.spef] {
  read_spef -corner slow $slow
  read_spef -corner fast $fast
  foreach end $ends {
    lassign $end name inst
    set pin [get_pins $inst/D]
    set from_slow "-"
    set from_fast "-"
    if {[string match mask_q* $name]} {
      set from_slow [slack_from max slow $inst]
      set from_fast [slack_from min fast $inst]
    }
    set line [format "%-10s %-11s %9s %9s %9s %9s %14s %14s" $label $name \
      [slack_at max slow $pin] [slack_at max fast $pin] [slack_at min slow $pin] [slack_at min fast $pin] \
      $from_slow $from_fast]
    puts $report $line
    puts "eco mask timing: $line"
  }
  puts "eco mask timing: $label extraction, worst setup [format %.1f [worst_slack -max -scene slow]] ps at SS,\
    hold [format %.1f [worst_slack -min -scene slow]] ps at SS and [format %.1f [worst_slack -min -scene fast]] ps at FF"
}
close $report

# Sign-off judges the slew and load of every pin. The patch's new wires and
# taps are the only change, so on sign-off's extraction (loaded last above)
# no pin may be over its limit.
set slew_over [sta::max_slew_violation_count]
set capacitance_over [sta::max_capacitance_violation_count]
puts "eco mask timing: signoff extraction, $slew_over pins over their slew limit, $capacitance_over over their capacitance limit"
if {$slew_over > 0 || $capacitance_over > 0} {
  report_check_types -max_slew -max_capacitance -violators
  error "eco mask timing: the patch leaves pins over their slew or capacitance limit"
}
