# Repair stage of the top: timing on the extracted routes, then fill again

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
source $flow_dir/$design.tcl
source $flow_dir/kit.tcl
source $flow_dir/corners.tcl
source $flow_dir/top_views.tcl
set_thread_count $::env(NUM_THREADS)
read_corner_liberty {slow fast}
read_db $::env(ROUTE_ODB)
read_partition_views {slow fast}
source $::env(BACKEND_HOOKS)
backend_repair_settings
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_kit_parasitics
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock M2-$top_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* SDF* ICG*}

# repair on extracted routes
remove_fillers
routed_timing_repair $platform/rcx_patterns.rules

# fill
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# results
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
source $flow_dir/stage_reports.tcl
write_db $out_dir/repair.odb
write_def $out_dir/repair.def
