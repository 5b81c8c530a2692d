# Top level settings by stage

# floorplan
set die_width 637.956
set die_height 289.980
set core_margin 1.08

# partitions
set macro_style partitions
set partition_slots {
  {wab_bank 0 south MX}
  {wab_bank 1 south MX}
  {wab_bank 0 north R0}
  {wab_bank 1 north R0}
  {wab_seq east middle R0}
}
set host_strip_width 34
set spine_height 65
set bank_channel 12
set sequencer_channel 12
set east_strip_width 13
set macro_halo 1.08

# The reset synchronizer and fan-out sit in the middle of the die, which
# evens out the ready and valid masks to both edges and the partitions' resets.
set cell_regions {
  {reset u_reset.* {309.0 135.0 329.0 155.0}}
}

# pins
set pin_layers {left {M4 M6} right {M4 M6}}
set clock_pin {left 0.02 clk}
set pin_groups {
  {left 0.02 {rst_n scan_en scan_in scan_out}}
  {left spine {host_wr_data host_rsp_data}}
  {left spine {host_wr_valid host_wr_ready host_wr_kind host_wr_addr host_wr_id host_wr_epoch}}
  {left spine {host_rd_valid host_rd_ready host_rd_addr host_rd_id host_rsp_valid host_rsp_id}}
  {left spine {stat_durable_valid stat_durable_epoch stat_error}}
  {right <0.5 {media_rd_valid media_rd_addr media_rd_id}}
  {right <0.5 {media_wr_data media_wr_addr media_wr_id media_wr_epoch media_wr_kind media_wr_valid media_wr_ready}}
}

# Host inputs go straight into registers at their pins, so that the host
# input budget can tighten. The output registers sit at their pins as well,
# so that the paths into them get the whole period to cross the die.
set input_registers {host_wr_* host_rd_*}
set output_registers {host_rsp_* media_rd_* stat_* scan_out*}
set input_register_reach 20

# Spare cells for the change order: a buffer for each bit of the media
# write bus that moves north, some stronger ones, and a few gates.
set spare_cells {
  BUFx6f_ASAP7_75t_L 600
  BUFx12f_ASAP7_75t_L 64
  INVx4_ASAP7_75t_L 32
  AND2x4_ASAP7_75t_L 16
  OR2x4_ASAP7_75t_L 16
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_cluster 8

# clock tree
set register_tree_tap 2

# power
set pdn_script pdn_top.tcl
set pdn_strap_pitch 10.8
set pdn_top_pitch 21.6

# scan
set scan_chains 2

# routing
set signal_layers {M2 M7}
set top_routing_layer M7

# placement
set place_density 0.65

# General spare cells: clusters that reach every cell within 50 um, and
# their area in um2 (about 1.5% of the logic, for the long channels)
set spare_reach 50
set spare_bin 10
set spare_flop_reach 50
set spare_area 40
# The config registers' next-state logic (the seed and the error bits) takes
# four clusters of its own: a late change to a control register lands there.
# They keep 10 um from the partitions: the logic hugs u_bank2's south edge,
# where every M2 track over a spare's output carried a wire to its pins.
set spare_anchors {u_config.* 4}
set spare_anchor_clearance 10
