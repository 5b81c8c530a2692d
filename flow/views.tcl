# Views of a routed partition for the top: Liberty of one corner, and the abstract LEF

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
file mkdir $out_dir
source $flow_dir/kit.tcl
source $flow_dir/corners.tcl
set_thread_count $::env(NUM_THREADS)

# One corner a session: with several loaded, every view would get the slow
# corner's clock to output, which hides hold misses at the top.
read_corner_liberty [list $corner]
read_db $::env(FINAL_ODB)

# The view is written without the ports' driving cells, which the model
# would otherwise count into every arc, the clock port's too.
set ::clock_tree_built 1
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
read_spef $::env(SPEF)

write_timing_model -library_name ${design}_${corner} -cell_name $design $out_dir/${design}_${corner}.lib

# clock pin slew and latency of this corner
set slews [lmap pin [all_registers -clock_pins] {get_property $pin slew_max}]
puts "views: $corner clock pin slew at most [format %.1f [tcl::mathfunc::max {*}$slews]] ps"
with_output_to_variable latency { report_clock_latency -digits 1 }
if {[regexp {([0-9.]+)\s+([0-9.]+) latency} $latency -> early late]} {
  puts "views: $corner clock latency $early to $late ps, derates included"
}

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
