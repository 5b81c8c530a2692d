# Constraint checks and ideal-clock timing of a synthesized netlist
# Environment: NETLIST, TOP, SDC, OUT (report folder), CHECKS (queries or endpoints),
# BLOCK_VIEWS (LEF and Liberty of black boxes, as paths without the suffix)

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
foreach view $env(BLOCK_VIEWS) {
  read_lef $view.lef
  read_liberty $view.lib
}

read_verilog $env(NETLIST)
link_design $env(TOP)

source [file join [file dirname [info script]] sdc_check.tcl]
sdc_check::read_sdc $env(SDC)
if {$env(CHECKS) eq "endpoints"} {
  sdc_check::endpoints
}

# Ideal clocks, no wires
file mkdir $env(OUT)
report_worst_slack -max > $env(OUT)/worst.txt
report_wns > $env(OUT)/wns.txt
report_tns > $env(OUT)/tns.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $env(OUT)/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $env(OUT)/hold_paths.txt
