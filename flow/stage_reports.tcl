# Reports of the clock tree and routing stages: slack at each corner, tree, area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage [file tail $out_dir]

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out_dir/hold.rpt
report_clock_latency -digits 1 > $out_dir/latency.rpt
report_clock_skew -digits 1 > $out_dir/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# slack by corner
set metrics [dict create design $design stage $stage]
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  dict set metrics setup_${corner}_ps [format %.1f [worst_slack -max -scene $corner]]
  dict set metrics hold_${corner}_ps [format %.1f [worst_slack -min -scene $corner]]
}
dict set metrics wns_ps [format %.1f [expr {min(0.0, [worst_slack -max])}]]
dict set metrics tns_ps [format %.1f [total_negative_slack -max]]
dict set metrics hold_ps [format %.1f [worst_slack -min]]

# Insertion delay and spread over the register clock pins, from the late
# arrivals, derates included.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival < 1e6} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
dict set metrics insertion_max_ps [format %.1f [lindex $arrivals end]]
dict set metrics insertion_mean_ps [format %.1f $mean]
dict set metrics arrival_spread_ps [format %.1f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
with_output_to_variable skew_text { report_clock_skew -digits 1 }
if {[regexp {(-?[0-9.]+) setup skew} $skew_text -> skew]} {
  dict set metrics skew_ps $skew
}
set slews [lmap pin [all_registers -clock_pins] {get_property $pin slew_max}]
dict set metrics clock_pin_slew_max_ps [format %.1f [tcl::mathfunc::max {*}$slews]]

# cells and area
set cells 0
set clock_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    incr clock_cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
dict set metrics cells $cells
dict set metrics clock_buffers $clock_cells
dict set metrics cell_area_um2 [format %.1f $cell_area]
dict set metrics utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

set handle [open $out_dir/metrics.json w]
set fields {}
dict for {key value} $metrics {
  if {[string is double -strict $value]} {
    lappend fields "  \"$key\": $value"
  } else {
    lappend fields "  \"$key\": \"$value\""
  }
}
puts $handle "\{\n[join $fields ",\n"]\n\}"
close $handle

dict for {key value} $metrics {
  puts "$stage: $key $value"
}
