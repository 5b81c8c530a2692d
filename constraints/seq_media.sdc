# Media write port of the sequencer (times in ps)
#
# The media write outputs and media_wr_ready are top-level ports that only
# cross the top's east strip, so they get the top's own budgets instead of the
# partition rule: 40% in plus about 15% for the top's input buffer and wire,
# and 45% out plus about 10% for the wire to the east edge.

# media_wr_ready drives the output register enable and the reorder buffer pop
# directly, since a registered ready would resend or reorder a line.
set_input_delay {*}$outside -max [expr {0.55 * $period}] [get_ports media_wr_ready]
set_input_delay {*}$outside -min 0 [get_ports media_wr_ready]

# The media write outputs leave the output register at the east edge.
set_output_delay {*}$outside -max [expr {0.55 * $period}] [get_ports {media_wr_valid media_wr_kind media_wr_line_addr media_wr_id media_wr_epoch media_wr_data}]
