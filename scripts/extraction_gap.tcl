# Setup slack of the repaired top on the router's extraction and on sign-off's, end by end
#
# Loads the top's database (ODB) at the slow corner with the partitions'
# timing views (PARTITION_VIEWS) and the layout constraints, extracts it with
# the kit's rules, and times it; then reads sign-off's extraction of the same
# layout (SPEF) and times it again. Every end within 80 ps at sign-off goes
# to OUT as: end, slack on the router's extraction, slack on sign-off's (ps).
# The largest difference is the setup margin that the top's routed repair
# needs in front of the closing repair (tools/top_repair_hooks.tcl).

foreach name {ODB SPEF OUT PARTITION_VIEWS FLOW_HOME} {
  if {![info exists ::env($name)]} {
    error "extraction gap: $name is not set"
  }
}
foreach path [list $::env(ODB) $::env(SPEF)] {
  if {![file isfile $path]} {
    error "extraction gap: no file $path"
  }
}

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
set design wab_top
source $flow_dir/$design.tcl
source $flow_dir/kit.tcl
source $flow_dir/corners.tcl
source $flow_dir/top_views.tcl
read_corner_liberty {slow}
read_db $::env(ODB)
read_partition_views {slow}
set ::clock_tree_built 1
read_sdc $constraints/wab_top_func.sdc
read_sdc $constraints/wab_top_flow.sdc
set_kit_parasitics

proc end_slacks {} {
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 80] {
    dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $found
}

# The timer takes an extraction through a SPEF file.
set own_spef [file rootname $::env(OUT)].router.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $own_spef
read_spef $own_spef
set router [end_slacks]
set router_worst [worst_slack -max]
read_spef $::env(SPEF)
set signoff [end_slacks]
set signoff_worst [worst_slack -max]
if {[dict size $signoff] == 0} {
  error "extraction gap: no end within 80 ps on sign-off's extraction"
}

set file [open $::env(OUT) w]
set gaps {}
dict for {end slack} $signoff {
  if {[dict exists $router $end]} {
    set own [dict get $router $end]
  } else {
    # Over 80 ps on the router's extraction: the gap is at least that far.
    set own 80.0
  }
  puts $file [format "%s %.1f %.1f" $end $own $slack]
  lappend gaps [list [expr {$own - $slack}] $end]
}
close $file
puts [format "extraction gap: worst setup %.1f ps on the router's extraction, %.1f ps on sign-off's" $router_worst $signoff_worst]
foreach item [lrange [lsort -real -decreasing -index 0 $gaps] 0 9] {
  puts [format "extraction gap: %.1f ps at %s" {*}$item]
}
