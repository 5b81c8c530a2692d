# Timing repair of the top on its extracted routes, with the router in the loop

source [file join [file dirname [file normalize [info script]]] top_backend_hooks.tcl]

# The media write outputs leave the sequencer on up to 150 um of wire to
# their pins, which the global routes underrated by up to 200 ps, so the
# top is repaired once more on its extraction (repair_routed_timing).
# Unlike the earlier stages, this repair works on the worst ends first: with
# -close_reachable 1 it counted the 537 media outputs, all over 100 ps late,
# as met where they stood and changed three cells.
# Its setup margin is the measured difference between this extraction and
# sign-off's. On the release 1.1 layout after this repair, the ends within
# 80 ps at sign-off read up to 34.0 ps better here (the reset input's
# 0.3 mm wire to its synchronizer; partition pins up to 23.7 ps), by
# scripts/extraction_gap.tcl. The closing repair on sign-off's own
# extraction that follows only resizes in place: with a 5 ps margin here
# the release 1.0 layout met sign-off's parasitics at -10.9 ps on the media
# write outputs and won back 2.6 ps of it, so this repair, which reroutes
# as it goes, keeps the whole difference in hand.
# Its hold repair pads only the ends that miss, as in the earlier stages
# (repair_hold in backend_hooks.tcl).
proc routed_timing_repair {rules} {
  set_opt_config -close_reachable 0
  repair_routed_timing -all_gains -extract_args [list -ext_model_file $rules] -setup_margin 34 -hold_margin 0 \
    -hold_args {-hold_missed_only}
}
