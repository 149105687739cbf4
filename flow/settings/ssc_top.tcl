# FLOORPLAN
# Two rows of four slices around the spine, the input column on the west edge
set slice_master ssc_slice
set block_lefs [list $::env(SLICE_VIEW_DIR)/ssc_slice.lef]
set block_libs [list $::env(SLICE_VIEW_DIR)/ssc_slice_CORNER.lib]
set input_column 24.0
set spine_height 48.0
set slice_channel 6.0
set edge_margin 3.0
set core_margin 1.08
set slice_halo 3.0
set slice_grid_x 0.432
set slice_grid_y 0.54
set spine_strip 4.32

# PINS
set west_ports {elem_* apb_* clk rst_n pclk presetn scan_*}
set clock_port clk
set clock_pin_y 4.0
set l2_ports {l2_*}
set west_layers {M4 M6}
set west_pin_spacing 0.4
set edge_layer M5

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# POWER
set tap_distance 25
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.16
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 4.32
set m8_strap_width 0.288
set m8_strap_spacing 0.096
set m9_strap_width 1.6
set m9_strap_spacing 1.0
set m9_strap_pitch 25.0
set cut_pitch_m6_m8 0.08
set cut_pitch_m9 0.114
# bumps of each rail 50 um apart, over the middle of the slices' macro rows
set bump_pitch 50.0
set bump_row_inset 15.0

# CLOCK TRIAL
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_sink BUFx4_ASAP7_75t_L
set trunk_segment 120.0
set trunk_layers {M5 M6}

# SCAN
# The top's own chains: 32 to 34 on clk, 35 on pclk
set scan_chains {
  {scan_in[32] scan_out[32] clk}
  {scan_in[33] scan_out[33] clk}
  {scan_in[34] scan_out[34] clk}
  {scan_in[35] scan_out[35] pclk}
}
set scan_chain_count 4
set scan_enable_port scan_en
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24
set sync_first_stage_pattern *sync_stage1*
set scan_port_edge left

# PLACEMENT
set place_density 0.55
# RVT stays out: placement would otherwise trade the synthesized LVT cells
# for it wherever slack allows and spend the margin that the kit update needs.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQx4* DFFASRHQN*}
