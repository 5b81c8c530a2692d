# Final netlists, libraries, constraints and parasitics of one level, the top with its partitions

set level $env(LEVEL)
set mode $env(MODE)
set corner $env(CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
set spef_corner [expr {[info exists env(SPEF_CORNER)] ? $env(SPEF_CORNER) : $kit_corner}]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32}

# The top's partitions, each read from its own level's netlist and parasitics
if {$level eq "wab_top"} {
  set partitions {u_bank0 wab_bank u_bank1 wab_bank u_bank2 wab_bank u_bank3 wab_bank u_seq wab_seq}
} else {
  set partitions {}
}
set levels [lsort -unique [concat $level [dict values $partitions]]]

# Every input must be there before anything is read.
set missing {}
set sdc constraints/${level}_${mode}.sdc
foreach path [list $sdc] {
  if {![file isfile $path]} { lappend missing $path }
}
foreach name $levels {
  set netlist($name) $env(FINAL_DIR)/$name/final/final.v
  set spef($name) $env(SIGNOFF_DIR)/$name/parasitics/$spef_corner.spef
  foreach path [list $netlist($name) $spef($name)] {
    if {![file isfile $path]} { lappend missing $path }
  }
}
if {[llength $missing] > 0} {
  error "missing input: [join $missing {, }]"
}

# Cells and macros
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
    # The platform's own release, where a later one stands beside it
    read_liberty [lindex [lsort $found] 0]
  }
}

# The macros have a typical view only, which stands in at both corners.
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Netlists, the top last
foreach name [lreverse $levels] {
  read_verilog $netlist($name)
}
if {[llength $partitions] > 0} {
  link_design -hier $level
} else {
  link_design $level
}

# Each level's parasitics, then the constraints as for a built tree. The
# port budgets count from a register picked by its clock arrival, so the
# tree must carry its parasitics before the constraints are read.
read_spef $spef($level)
dict for {instance name} $partitions {
  read_spef -path $instance $spef($name)
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's sign-off times the partitions as views, so its port budgets
# count from the top register whose clock arrival lies nearest the mean of
# its own registers. Over the flat design the mean also counts the
# partitions' registers and picks another register, whose clock path shares
# less of the tree with the output paths (runs/clock_arrival.rst). The
# budgets are therefore read again from the register that the top's
# sign-off named in its constraints as it read them, at this mode and
# corner (the revision's functional mode is sign-off's func).
proc top_reference_pin {level mode corner} {
  set signoff_mode [expr {$mode eq "eco_func" ? "func" : $mode}]
  set path $::env(SIGNOFF_DIR)/$level/timing/$signoff_mode/$corner/effective.sdc
  if {![file isfile $path]} {
    error "no constraints of the top's sign-off at $path"
  }
  set file [open $path]
  set pins {}
  while {[gets $file line] >= 0} {
    if {[regexp {^set_(input|output)_delay } $line]} {
      if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
        close $file
        error "a port delay without a reference register in $path: $line"
      }
      dict set pins $pin 1
    }
  }
  close $file
  if {[dict size $pins] != 1} {
    error "the top's sign-off counts its port budgets from [dict size $pins] registers in $path, not one"
  }
  set pin [lindex [dict keys $pins] 0]
  if {[llength [get_pins -quiet $pin]] != 1} {
    error "the top's reference register $pin is not in the flat design"
  }
  puts "flat design: port budgets count from $pin, as in the top's sign-off"
  return $pin
}
if {[llength $partitions] > 0} {
  set ::port_reference_pin [top_reference_pin $level $mode $kit_corner]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
