# Repair settings beyond OpenROAD's, sourced by the clock tree and routing stages

# Port buffers stay, since sign-off wants one at every port that switches.
# A path that cannot meet (a scan output far from its last flop) must not
# stop setup repair of the ports that can.
proc backend_repair_settings {} {
  set_opt_config -keep_port_buffers 1 -close_reachable 1
}
