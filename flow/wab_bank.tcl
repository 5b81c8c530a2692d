# Log bank settings by stage

# floorplan
set die_width 222.372
set die_height 111.24
set core_margin 1.08
set target_utilization 53
set utilization_tolerance 2

# macros
set macro_style pairs
set macro_pairs {
  {fakeram_256x128 fakeram_256x128}
  {fakeram_256x128 fakeram_256x128}
  {fakeram_256x64 fakeram7_64x256}
}
set macro_edge top
set macro_channel fill
set macro_halo 1.08

# pins
set pin_layers {bottom {M5 M3}}
set clock_pin {bottom 0.5 clk}
set pin_groups {
  {bottom >0 {scan_in scan_out}}
  {bottom pair0 {wr_data lk_data drain_data} 0 255}
  {bottom pair1 {wr_data lk_data drain_data} 256 511}
  {bottom pair2 {*}}
}

# power
set pdn_script pdn_partition.tcl
set pdn_pin_layer M6
set pdn_strap_pitch 10.8
set pdn_macro_pitch 5.4

# Rows beside the memories' halos were up to 10 um of M2 rail from an M5
# strap, and the top rows 10 um above the last pin strap, which cost 1.33%
# of drop. M5 therefore runs at half the pin pitch, and one more pin pair
# stands 1.8 um below the core's top edge.
set pdn_m5_pitch 5.4
set pdn_extra_pin_offsets 106.9

# scan
set scan_chains 2

# routing
set signal_layers {M2 M6}
set top_routing_layer M6

# placement
set place_density 0.65

# General spare cells: clusters that reach every cell within 50 um, and
# their area in um2. The core leaves about 19 um2 below 53% at placement,
# so the gates are the smaller sizes.
set spare_reach 50
set spare_bin 10
set spare_flop_reach 50
set spare_area 10
set spare_sizes {
  nand2 NAND2xp5_ASAP7_75t_R
  nor2 NOR2xp33_ASAP7_75t_R
  aoi21 AOI21xp5_ASAP7_75t_R
  oai21 OAI21xp5_ASAP7_75t_R
  aoi22 AOI22xp5_ASAP7_75t_R
  xor2 XOR2xp5_ASAP7_75t_R
}
