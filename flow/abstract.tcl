# Abstract of a placed partition: LEF and slow-corner Liberty for the top

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
source $flow_dir/$design.tcl
source $flow_dir/kit.tcl
set_thread_count $::env(NUM_THREADS)
read_kit_liberty
read_db $::env(PLACED_ODB)

# The view is written without the ports' driving cells, which the model
# would otherwise count into every arc.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

set_kit_parasitics
estimate_parasitics -placement
write_timing_model -library_name ${design}_slow -cell_name $design $out_dir/$design.lib
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
