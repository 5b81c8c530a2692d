# Setup of the routed top at one corner on one SPEF, with the partitions as timing views

set netlist $env(NETLIST)
set spef $env(SPEF)
set corner $env(CORNER)
set report $env(REPORT)
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32}
set views $env(PARTITION_VIEWS)
set kit_corner [dict get {slow SS fast FF typical TT} $corner]

set missing {}
foreach path [concat $netlist $spef constraints/wab_top_func.sdc] {
  if {![file isfile $path]} { lappend missing $path }
}
foreach view $views {
  foreach path [list $view.lef ${view}_$corner.lib] {
    if {![file isfile $path]} { lappend missing $path }
  }
}
if {[llength $missing] > 0} {
  error "missing input: [join $missing {, }]"
}

# cells, macros and partitions
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach view $views {
  read_lef $view.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2*.lib*]]
    if {[llength $found] == 0} {
      error "no $kit_corner library of $group $vt in $lib_dir"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
foreach view $views {
  read_liberty ${view}_$corner.lib
}

read_verilog $netlist
link_design wab_top
set ::clock_tree_built 1
read_sdc constraints/wab_top_func.sdc
set_propagated_clock [all_clocks]
# SPEF_OPTIONS, such as -coupling_reduction_factor 1.2, go to read_spef.
set spef_options [expr {[info exists env(SPEF_OPTIONS)] ? $env(SPEF_OPTIONS) : {}}]
read_spef {*}$spef_options $spef

# worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {cap slew net} \
  -digits 1 > $report.setup.rpt
set handle [open $report.ends.tsv w]
foreach end [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
               -slack_max 200 -sort_by_slack] {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  puts $handle [format "%s\t%s\t%.2f" $finish $start [get_property $end slack]]
}
close $handle

# Nets between the banks' read data and the response register, and between
# the sequencer's media write outputs and their ports
proc nets_between {from to} {
  set ahead {}
  foreach pin [get_fanout -flat -from $from] {
    dict set ahead [get_full_name $pin] 1
  }
  set nets {}
  foreach pin [get_fanin -flat -to $to] {
    if {[dict exists $ahead [get_full_name $pin]]} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] > 0} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  return [lsort [dict keys $nets]]
}
set bank_data [get_pins u_bank*/lk_data*]
set response_data [get_pins u_read_return.rsp_data_q*/D]
set sequencer_media [get_pins u_seq/media_wr_* -filter "direction == output"]
set media_ports [get_ports media_wr_* -filter "direction == output"]
foreach {group from to} [list response $bank_data $response_data media $sequencer_media $media_ports] {
  if {[llength $from] == 0 || [llength $to] == 0} {
    error "no pins for the $group nets"
  }
  set nets [nets_between $from $to]
  set handle [open $report.$group.nets w]
  puts $handle [join $nets \n]
  close $handle
  report_checks -path_delay max -through $from -to $to -group_path_count 20 -endpoint_path_count 1 \
    -fields {cap slew net} -digits 1 > $report.$group.rpt
  set worst [get_property [lindex [find_timing_paths -path_delay max -through $from -to $to] 0] slack]
  puts [format "spef timing: %s %s %d nets, worst slack %.1f ps" $group [file tail $spef] [llength $nets] $worst]
}
with_output_to_variable text { report_worst_slack -max -digits 1 }
puts "spef timing: [file tail $spef] $text"
