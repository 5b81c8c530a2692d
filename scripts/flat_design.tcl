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
