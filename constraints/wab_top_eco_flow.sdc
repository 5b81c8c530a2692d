# Write-ahead buffer top level, layout constraints of the change order revision

source [file join [file dirname [info script]] wab_top_flow.sdc]

# Host write and read inputs: 52% of the period outside the block
set host_input_max [expr {0.52 * $period}]
set host_inputs [get_ports {host_wr_valid host_wr_kind host_wr_addr host_wr_id host_wr_epoch host_wr_data \
  host_rd_valid host_rd_addr host_rd_id}]
set_input_delay {*}$outside -max $host_input_max $host_inputs
