# Routing stage of the top: the partitions' routing stage, with their timing views and the top's own layer adjustment

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/top_views.tcl

# The partitions' stage reads the standard cells for both corners and then
# the database, so the partitions' views follow each read_db.
rename read_db read_layout_db
proc read_db {args} {
  read_layout_db {*}$args
  read_partition_views {slow fast}
  reserve_spare_outputs
}

# The general spares' outputs get routing room for a metal-only change.
source $flow_dir/spare_access.tcl

# The top has 1,891 pins on two edges and the media buses beside the
# sequencer. With the partitions' adjustment of 0.25 its first global route
# overflowed at 39,788 gcell edges south of u_seq, with 0.1 at 5 and with
# none at 0, so the top reserves only 5% of each layer.
set top_layer_adjustment 0.05
rename set_global_routing_layer_adjustment set_layer_adjustment
proc set_global_routing_layer_adjustment {layers adjustment} {
  set_layer_adjustment $layers $::top_layer_adjustment
}

source $flow_dir/route.tcl
