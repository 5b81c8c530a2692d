# Repair settings of the top's change order revision, with the router in the loop

source [file join [file dirname [file normalize [info script]]] top_backend_hooks.tcl]

# The revision may only size, add and take out buffers (set_opt_config
# -keep_logic 1), so that the logic stays that of the base. The clock tree is
# held by dont_touch, and the two steps of laypnr that would still change it
# are left out: the finish of repair_timing, which moves the tree a little
# for a near miss (-skip_last_gasp), and -all_gains of the routed repair,
# which moves the clocks of late registers. Hold is left to the stage, which
# checks it after the repair.
proc eco_repair_settings {} {
  backend_repair_settings
  set_opt_config -keep_logic 1 -close_reachable 0
}

proc eco_routed_repair {rules setup_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] -setup_margin $setup_margin -skip_hold \
    -repair_args {-skip_last_gasp}
}
