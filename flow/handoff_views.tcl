# Hand-off views of a routed top: Liberty of one corner, and the abstract LEF

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
file mkdir $out_dir
source $flow_dir/kit.tcl
source $flow_dir/corners.tcl
source $flow_dir/top_views.tcl
set_thread_count $::env(NUM_THREADS)

# One corner a session: with several loaded, the fast view would get the
# slow corner's clock to output.
read_corner_liberty [list $corner]
read_partition_views [list $corner]
read_db $::env(FINAL_ODB)
read_spef $::env(SPEF)

# The model is written without the ports' driving cells. It would otherwise
# count the clock port's driver into every arc.
set ::clock_tree_built 1
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

write_timing_model -library_name $::env(LIBRARY)_$corner -cell_name $design $out_dir/${design}_$corner.lib

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
