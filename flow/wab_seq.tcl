# Epoch sequencer settings by stage

# floorplan
set die_width 113.292
set die_height 100.44
set core_margin 1.08
set target_utilization 53
set utilization_tolerance 2

# macros
set macro_style column
set macro_column {fakeram7_256x32 fakeram7_256x32}
set macro_orientation MY
set macro_halo 1.08

# pins
set pin_layers {left {M4 M6} right {M4 M6}}
set clock_pin {left 0.5 clk}
set pin_groups {
  {left >0 {scan_in scan_out}}
  {right 0.5 {media_wr_data media_wr_line_addr media_wr_id media_wr_epoch media_wr_kind media_wr_valid media_wr_ready}}
  {left 0.5 {drain_data drain_line_addr drain_id drain_kind drain_valid}}
  {left 0.5 {*}}
}

# power
set pdn_script pdn_partition.tcl
set pdn_pin_layer M6
set pdn_strap_pitch 10.8
set pdn_macro_pitch 5.4

# scan
set scan_chains 2

# routing
set signal_layers {M2 M6}
set top_routing_layer M6

# placement
set place_density 0.65

# General spare cells: clusters that reach every cell within 50 um, and
# their area in um2 (about 1% of the logic)
set spare_reach 50
set spare_bin 10
set spare_flop_reach 50
set spare_area 45
