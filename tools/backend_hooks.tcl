# Repair settings beyond OpenROAD's, sourced by the clock tree and routing stages

# Port buffers stay, since sign-off wants one at every port that switches.
# A path that cannot meet (a scan output far from its last flop) must not
# stop setup repair of the ports that can.
proc backend_repair_settings {} {
  set_opt_config -keep_port_buffers 1 -close_reachable 1
}

# Hold repair pads only the ends that miss the margin. By default this
# router's hold repair also keeps slack in hand at ends that meet the margin
# narrowly: at the top's routing stage that put 5,216 buffers on ends that
# already met hold by 0 to 20 ps, where 50 cured every end under the 3 ps
# margin. Later stages repair hold again on extracted wires, so nothing
# needs to be kept in hand here.
proc repair_hold {margin args} {
  repair_timing -hold -hold_margin $margin -hold_missed_only {*}$args
}
