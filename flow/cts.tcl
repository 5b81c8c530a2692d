# Clock tree stage: one tree for registers and macros, port buffers, setup repair at both corners

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
source $flow_dir/$design.tcl
source $flow_dir/kit.tcl
source $flow_dir/corners.tcl
set_thread_count $::env(NUM_THREADS)
read_corner_liberty {slow fast}
read_db $::env(PLACED_ODB)
if {[info exists ::env(BACKEND_HOOKS)] && [file exists $::env(BACKEND_HOOKS)]} {
  source $::env(BACKEND_HOOKS)
  backend_repair_settings
}
read_sdc $::env(SDC)
set_kit_parasitics
set_routing_layers -signal [join $signal_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* SDF* ICG*}

# Clock wires are estimated on M5, where the router puts the trunk, not at
# the platform's average of all layers (51 ohm/um against 19).
set_wire_rc -clock -layer M5

# The macros stay on the clock net while the tree is built. This tree
# builder balances them with the registers (their clock pins come 10 to
# 25 ps after the mean), whereas moving them onto leaf nets afterwards put
# them 90 to 110 ps late, over the long way from the nearest ungated leaf.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 45
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr root_only

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency > $out_dir/latency_tree.rpt
report_clock_skew > $out_dir/skew_tree.rpt

# Every port that switches needs a buffer of its own. An input then drives
# one pin instead of up to six write queue entries, which also keeps its
# edge sharp and its hold buffers short.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
detailed_placement

# Setup only: hold buffers wait for the global routes, because on
# estimated wires they overshoot and cost the input ports their setup.
set setup_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# results
estimate_parasitics -placement
source $flow_dir/stage_reports.tcl
write_db $out_dir/cts.odb
write_def $out_dir/cts.def
