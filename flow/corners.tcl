# Standard-cell and macro Liberty for several corners in one session

set corner_libraries {slow SS fast FF typical TT}

proc read_corner_liberty {corners} {
  global platform macro_masters corner_libraries
  define_corners {*}$corners
  set lib_dir $platform/lib/NLDM
  foreach corner $corners {
    set tag [dict get $corner_libraries $corner]
    foreach vt {RVT LVT SLVT} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # Macros have a typical view only, so every corner reads it.
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

# Worst hold at the scan inputs, which only the shift mode times, and at
# every other end. With scan_en free both kinds are timed at once.
proc report_hold_by_mode {label} {
  set scan_inputs [get_pins -quiet */SI]
  set shift_slack none
  if {[llength $scan_inputs] > 0} {
    set worst [find_timing_paths -path_delay min -to $scan_inputs -group_path_count 1]
    if {[llength $worst] > 0} {
      set shift_slack [format %.1f [get_property [lindex $worst 0] slack]]
    }
  }
  set violations [llength [find_timing_paths -path_delay min -to $scan_inputs -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  puts "$label: hold at scan inputs $shift_slack ps ($violations ends below 0), worst of all ends [format %.1f [worst_slack -min]] ps"
}

# Both modes at once for hold repair. read_sdc adds to the constraints, so
# the functional mode's case analysis on scan_en must be lifted by hand.
# Sign-off holds scan_en constant in every mode, so paths from it are left
# out here, or the repair would pad the scan enable's own tree.
proc lift_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

proc hold_scan_enable {} {
  unset_path_exceptions -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
}

# Hold repair to a margin, with any further options of repair_timing. The
# backend hooks may give it settings of the router's own.
if {[info commands repair_hold] eq ""} {
  proc repair_hold {margin args} {
    repair_timing -hold -hold_margin $margin {*}$args
  }
}
