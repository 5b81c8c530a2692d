# ASAP7 views at the slow corner, shared by every stage

set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32}

proc read_kit_lef {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  if {[info exists ::env(BLOCK_VIEWS)]} {
    foreach view $::env(BLOCK_VIEWS) {
      read_lef $view.lef
    }
  }
}

proc read_kit_liberty {} {
  global platform macro_masters
  set lib_dir $platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  # Macros have a typical view only.
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
  if {[info exists ::env(BLOCK_VIEWS)]} {
    foreach view $::env(BLOCK_VIEWS) {
      read_liberty $view.lib
    }
  }
}

# Wire values for estimates; derates come with the constraints.
proc set_kit_parasitics {} {
  global platform
  source $platform/setRC.tcl
}
