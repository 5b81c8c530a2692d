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
