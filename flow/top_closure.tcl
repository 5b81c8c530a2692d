# Closing timing repair of the top on sign-off's extraction: the partitions' ECO stage, with their timing views read beside the database

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/top_views.tcl

rename read_db read_layout_db
proc read_db {args} {
  read_layout_db {*}$args
  read_partition_views {slow fast}
}

source $flow_dir/eco.tcl
