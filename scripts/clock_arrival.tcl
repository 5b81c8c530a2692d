# Clock arrivals, boundary paths and hold buffers of one level at one corner
#
# The parasitics are read before the constraints, as sign-off reads them, so
# that the port budgets' reference register is picked on the extracted tree.
# They are read once more afterwards for the loads that the constraints set.

set level $env(LEVEL)
set mode $env(MODE)
set corner $env(CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32}
set flat [expr {$level eq "wab_top"}]
set partitions [expr {$flat ? {u_bank0 wab_bank u_bank1 wab_bank u_bank2 wab_bank u_bank3 wab_bank u_seq wab_seq} : {}}]
set levels [lsort -unique [concat $level [dict values $partitions]]]

# Inputs
set sdc constraints/${level}_${mode}.sdc
set missing {}
if {![file isfile $sdc]} { lappend missing $sdc }
foreach name $levels {
  set netlist($name) $env(FINAL_DIR)/$name/final/final.v
  set spef($name) $env(SIGNOFF_DIR)/$name/parasitics/$kit_corner.spef
  foreach path [list $netlist($name) $spef($name)] {
    if {![file isfile $path]} { lappend missing $path }
  }
}
if {[llength $missing] > 0} {
  error "missing input: [join $missing {, }]"
}

# Cells, macros and netlists
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2*.lib*]
    if {[llength $found] == 0} {
      error "no $kit_corner library of $group $vt in $lib_dir"
    }
    read_liberty [lindex [lsort $found] 0]
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
foreach name [lreverse $levels] {
  read_verilog $netlist($name)
}
if {$flat} {
  link_design -hier $level
} else {
  link_design $level
}

proc read_parasitics {} {
  global level partitions spef
  read_spef $spef($level)
  dict for {instance name} $partitions {
    read_spef -path $instance $spef($name)
  }
}

read_parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

set report_dir $env(REPORT_DIR)/${level}_$corner
file mkdir $report_dir

proc partition_of {name} {
  global partitions
  foreach instance [dict keys $partitions] {
    if {[string match $instance/* $name]} { return $instance }
  }
  return ""
}

proc group_of {name} {
  global flat
  set instance [partition_of $name]
  if {$instance ne ""} { return $instance }
  if {[llength [get_ports -quiet $name]] > 0} { return port }
  return [expr {$flat ? "top" : "own"}]
}

# Register clock pins, without macros and clock gates as in the port budgets
set output [open $report_dir/registers.tsv w]
puts $output "pin\tgroup\tearly\tlate"
set count 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  puts $output "$name\t[group_of $name]\t$early\t$late"
  incr count
}
close $output
if {$count == 0} {
  error "no register clock pins"
}

# Clock pins of the partitions, or the clock port
set output [open $report_dir/clock_pins.tsv w]
puts $output "pin\tearly\tlate\tslew"
set clock_pins [expr {$flat ? [lmap instance [dict keys $partitions] {get_pins $instance/clk}] : [get_ports clk]}]
foreach pin $clock_pins {
  puts $output "[get_full_name $pin]\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]\t[get_property $pin slew_max]"
}
close $output

# One path from the timer's report: both clocks, pessimism removal, slack,
# the arrival on the partition's side of its boundary and the hold buffers
# on the path, inside the partition and outside it. The partition "top"
# stands for the top's own cells, and "" for every cell of a level alone.
proc path_row {partition direction arguments} {
  with_output_to_variable text { report_checks {*}$arguments -format full -fields {input_pin} -digits 3 }
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
    return none
  }
  set clocks [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text]
  if {[llength $clocks] != 4 || ![regexp {([-0-9.]+)\s+slack} $text -> slack]} {
    error "unread path report for $arguments:\n$text"
  }
  set crpr 0.0
  regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> crpr
  set at_pin ""
  set inside_hold 0.0
  set inside_count 0
  set outside_hold 0.0
  set outside_count 0
  foreach line [split [string range $text 0 [string first "data arrival time" $text]] \n] {
    if {![regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay arrival name cell]} continue
    if {$cell in {in out}} {
      set inside 0
    } elseif {$partition eq "top"} {
      set inside [expr {[partition_of $name] eq ""}]
    } else {
      set inside [expr {$partition eq "" || [string match $partition/* $name]}]
    }
    if {$inside && ($direction eq "output" || $at_pin eq "")} {
      set at_pin $arrival
    }
    if {[regexp {(^|/)hold[0-9]+/Y$} $name]} {
      if {$inside} {
        set inside_hold [expr {$inside_hold + $delay}]
        incr inside_count
      } else {
        set outside_hold [expr {$outside_hold + $delay}]
        incr outside_count
      }
    }
  }
  return [list [group_of $start] [group_of $end] $start $end [lindex $clocks 1] [lindex $clocks 3] $crpr \
    $at_pin $slack $inside_hold $inside_count $outside_hold $outside_count]
}

set path_columns {from to start end launch capture crpr at_pin slack inside_hold inside_count outside_hold outside_count}

# Worst setup and hold path through every partition pin, or from and to
# every port of a partition alone
set output [open $report_dir/boundary.tsv w]
puts $output [join [concat check partition port direction $path_columns] \t]
if {$flat} {
  foreach instance [dict keys $partitions] {
    foreach pin [get_pins $instance/*] {
      set port [get_property $pin name]
      if {$port eq "clk"} continue
      set direction [get_property $pin direction]
      foreach {check delay} {hold min setup max} {
        set row [path_row $instance $direction [list -through $pin -path_delay $delay]]
        puts $output [join [concat $check $instance $port $direction $row] \t]
      }
    }
  }
} else {
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {hold min setup max} {
      set row [path_row "" $direction [list $side $port -path_delay $delay]]
      puts $output [join [concat $check $level [get_full_name $port] $direction $row] \t]
    }
  }
}
close $output

# Worst hold path through every hold buffer, and the pins that its chain of
# buffers finally drives
set output [open $report_dir/hold_buffers.tsv w]
puts $output [join [concat buffer loads $path_columns] \t]
foreach cell [get_cells -hierarchical hold*] {
  set name [get_full_name $cell]
  set partition [expr {$flat ? [group_of $name] : ""}]
  set loads {}
  set nets [list [get_nets -of_objects [get_pins $name/Y]]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load [get_cells -of_objects $pin]
      if {[get_property $load is_buffer]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $load -filter "direction == output"]]
      } elseif {![get_property $pin is_hierarchical]} {
        lappend loads [get_full_name $pin]
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        lappend loads [get_full_name $port]
      }
    }
  }
  set row [path_row $partition input [list -through [get_pins $name/Y] -path_delay min]]
  puts $output [join [concat $name [list [join $loads { }]] $row] \t]
}
close $output

# Output ports of the flat top against two references: the register nearest
# the flat mean, which the constraints picked, and the top's own register
# nearest the top's own mean, which the top's sign-off picks with the
# partitions as macros
if {$flat} {
  set references [list flat_mean [lindex [at_mean_arrival clk] end]]
  set top_pins {}
  set top_sum 0.0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    if {[group_of [get_full_name $pin]] ne "top"} continue
    set middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    lappend top_pins [list $middle $pin]
    set top_sum [expr {$top_sum + $middle}]
  }
  set top_mean [expr {$top_sum / [llength $top_pins]}]
  set nearest [lindex [lsort -real -index 0 [lmap entry $top_pins {list [expr {abs([lindex $entry 0] - $top_mean)}] [lindex $entry 1]}]] 0 1]
  lappend references top_mean $nearest

  set output_max [expr {0.45 * [get_property [get_clocks clk] period]}]
  set output [open $report_dir/outputs.tsv w]
  puts $output "reference\treference_pin\tearly\tlate\tcheck\tport\tstart\tslack"
  foreach {label pin} $references {
    set_output_delay -clock clk -reference_pin $pin -max $output_max [all_outputs]
    set_output_delay -clock clk -reference_pin $pin -min 0 [all_outputs]
    set prefix "$label\t[get_full_name $pin]\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
    foreach {check delay} {setup max hold min} {
      foreach path [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
        puts $output "$prefix\t$check\t[get_full_name [get_property $path endpoint]]\t[get_full_name [get_property $path startpoint]]\t[get_property $path slack]"
      }
    }
  }
  close $output
}

puts "clock arrival: $level $mode $corner, $count registers, reports in $report_dir"
