# Top-level ports (times in ps)
#
# Outside the block, inputs take 40% of the period and outputs 45%, in both
# modes. rst_n is left to the mode files.

# Environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
# The flat check across the levels names the top's own reference register
# in port_reference_pin (scripts/flat_design.tcl), since over the flat
# design the mean arrival also counts the partitions' registers.
if {[info exists ::port_reference_pin]} {
  set outside [list -clock clk -reference_pin [get_pins $::port_reference_pin]]
} else {
  set outside [at_mean_arrival clk]
}
set input_max [expr {0.40 * $period}]
set output_max [expr {0.45 * $period}]

# Host write channel
set host_write [get_ports {host_wr_valid host_wr_kind host_wr_addr host_wr_id host_wr_epoch host_wr_data}]
set_input_delay {*}$outside -max $input_max $host_write
set_input_delay {*}$outside -min 0 $host_write
set_output_delay {*}$outside -max $output_max [get_ports host_wr_ready]
set_output_delay {*}$outside -min 0 [get_ports host_wr_ready]

# Host read channel and read response
set host_read [get_ports {host_rd_valid host_rd_addr host_rd_id}]
set_input_delay {*}$outside -max $input_max $host_read
set_input_delay {*}$outside -min 0 $host_read
set read_response [get_ports {host_rd_ready host_rsp_valid host_rsp_id host_rsp_data}]
set_output_delay {*}$outside -max $output_max $read_response
set_output_delay {*}$outside -min 0 $read_response

# Status
set status [get_ports {stat_durable_valid stat_durable_epoch stat_error}]
set_output_delay {*}$outside -max $output_max $status
set_output_delay {*}$outside -min 0 $status

# Media write
set_input_delay {*}$outside -max $input_max [get_ports media_wr_ready]
set_input_delay {*}$outside -min 0 [get_ports media_wr_ready]
set media_write [get_ports {media_wr_valid media_wr_kind media_wr_addr media_wr_id media_wr_epoch media_wr_data}]
set_output_delay {*}$outside -max $output_max $media_write
set_output_delay {*}$outside -min 0 $media_write

# Media read forward
set media_read [get_ports {media_rd_valid media_rd_addr media_rd_id}]
set_output_delay {*}$outside -max $output_max $media_read
set_output_delay {*}$outside -min 0 $media_read

# Scan
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -max $input_max $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $output_max [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
