# gatesyn script for one level: gatesyn tools/synth.tcl TOP OUT SDC SOURCE_LIST [BLACK_BOXES [BOX_LIBS]]
lassign $argv top out sdc source_list black_boxes box_libs
file mkdir $out

set_thread_count 4

# Slow-corner libraries
# LVT comes first, so it gives the units and the tie and port buffer cells.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}

# The macros have typical views only and are read last.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# Black boxes are timed by views that hold their port budgets. Without them
# gatesyn would take 40% of the period for their outputs and inputs.
foreach view $box_libs {
  read_liberty $view
}

# Cells left out
# DFFHQx4 has no scan twin, so every flop is a DFFHQN that layout can swap
# for an SDFH. Flops stay LVT. Scan cells and clock gates come only from
# layout and from the RTL's own instances.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Registers
# Sign-off compares registers by name with the RTL, so none is merged,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Sources
set handle [open $source_list]
set sources [split [string trim [read $handle]] "\n"]
close $handle
foreach box $black_boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the
# clock tree must not shift them. A given latency above 0 stops that and
# still keeps the tree behind the clock gates.
set_clock_latency 1 [get_clocks clk]

synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -format end -path_count 500 > $out/endpoints.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/design_rules.txt
write_register_record $out/registers.tsv

# Figures for the run table
set summary [open $out/summary.txt w]
puts $summary "wns_ps [format %.1f [expr {min(0.0, [worst_slack])}]]"
puts $summary "worst_slack_ps [format %.1f [worst_slack]]"
puts $summary "tns_ps [format %.1f [total_negative_slack]]"
close $summary

write_netlist $out/synth.v
