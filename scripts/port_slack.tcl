# Worst slack of the top's host inputs and media ports at one corner, on sign-off's extraction

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/wab_top.tcl
source $flow_dir/kit.tcl
source $flow_dir/corners.tcl
source $flow_dir/top_views.tcl
set_thread_count 4
set corner $env(CORNER)
set label $env(LABEL)
foreach path [list $env(ODB) $env(SPEF) $env(SDC)] {
  if {![file isfile $path]} {
    error "port slack: missing input $path"
  }
}
read_corner_liberty [list $corner]
read_db $env(ODB)
read_partition_views [list $corner]

# The port budgets count from the mean clock arrival, which needs the
# parasitics and the port loads, so the constraints come last.
set ::clock_tree_built 1
set_load 10 [all_outputs]
read_spef $env(SPEF)
read_sdc $env(SDC)

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "port slack: no $delay path $args"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set host_inputs [get_ports -filter "direction == input" {host_wr_* host_rd_*}]
set media_outputs [get_ports -filter "direction == output" media_wr_*]
set ready [get_ports media_wr_ready]
puts "port slack: $label $corner all ends setup [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]] ps"
puts "port slack: $label $corner host inputs setup [worst max -from $host_inputs] hold [worst min -from $host_inputs] ps"
puts "port slack: $label $corner media write outputs setup [worst max -to $media_outputs] hold [worst min -to $media_outputs] ps"
puts "port slack: $label $corner media_wr_ready setup [worst max -from $ready] hold [worst min -from $ready] ps"
