# Placement reports: slow-corner timing, utilization, scan flops and clock gates

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold.rpt
check_setup -verbose > $out_dir/check_setup.rpt
report_design_area > $out_dir/area.rpt
if {[info exists ::env(PLACE_HOOKS)] && [file exists $::env(PLACE_HOOKS)]} {
  source $::env(PLACE_HOOKS)
  report_path_causes $out_dir/failing_paths.tsv
}

# cell counts and areas
set counts [dict create cells 0 scan_flops 0 plain_flops 0 clock_gates 0 taps 0 macros 0 lvt 0 rvt 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match SDFH* $name]} {
    dict incr counts scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    dict incr counts plain_flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  } elseif {[string match *_ASAP7_75t_L $name]} {
    dict incr counts lvt
  } elseif {[string match *_ASAP7_75t_R $name]} {
    dict incr counts rvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set metrics [dict create design $design wns_ps [format %.1f [expr {min(0.0, $wns)}]] \
  worst_slack_ps [format %.1f $wns] tns_ps [format %.1f $tns] hold_ps [format %.1f $hold] \
  cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
  core_area_um2 [format %.1f $core_area] utilization_pct [format %.2f $utilization] \
  slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]]
set metrics [dict merge $metrics $counts]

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

puts "placement: worst slack [format %.1f $wns] ps, TNS [format %.1f $tns] ps, hold [format %.1f $hold] ps"
puts "placement: utilization [format %.2f $utilization]% ([format %.0f $cell_area] um2 cells, [format %.0f $macro_area] um2 macros, core [format %.0f $core_area] um2)"
puts "placement: [dict get $counts cells] cells, [dict get $counts scan_flops] scan flops, [dict get $counts plain_flops] plain flops, [dict get $counts clock_gates] clock gates, [dict get $counts slvt] SLVT"
