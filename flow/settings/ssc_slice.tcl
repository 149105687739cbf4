# FLOORPLAN
# The core width is set by the macro row. The height follows from the cell
# area after the scan swap, grown by what placement repair and then the
# clock tree and hold buffers add, so that the routed slice lands at the
# target utilization.
set core_width 118.044
set core_margin 1.08
set util_target 53.0
set util_band {52.0 54.0}
set placement_growth 1.04
set tree_hold_growth 1.06

# MACROS
set macro_master fakeregfile_64x64
set macro_channel_min 8.0
set macro_halo_top 2.16
set row_halo_y 2.16
# Word order from the west edge. Words j and j+4 share the bits of l2_data
# in the two beats, so they form a pair; the mask macro stands alone in the
# middle.
set macro_pairs {{0 4} {1 5} mask {2 6} {3 7}}
set macro_mask_pattern *mask*

# PINS
set ingress_edge top
set write_edge bottom
set ingress_ports {clk rst_n ing_* cfg_* ctl_* scan_*}
set write_ports {l2_*}
set clock_port clk
set pin_layer M5

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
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
set macro_m5_strap_pitch 2.088

# SCAN
set scan_chains {
  {scan_in[0] scan_out[0] clk}
  {scan_in[1] scan_out[1] clk}
  {scan_in[2] scan_out[2] clk}
  {scan_in[3] scan_out[3] clk}
}
set scan_chain_count 4
set scan_enable_port scan_en
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24
set sync_first_stage_pattern *sync_stage1*
set scan_port_edge top
set scan_order_by_leaf 1

# PLACEMENT
set place_density 0.62
# RVT stays out: placement would otherwise trade the synthesized LVT cells
# for it wherever slack allows and spend the margin that the kit update needs.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQx4* DFFASRHQN*}

# PORT BUFFERS
set port_buffer BUFx2_ASAP7_75t_L

# CLOCK TREE
# SLVT buffers keep the insertion short, since the top's trunk takes about
# half of the insertion limit before the slice's pin.
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 15.0
set clock_wire_layer M5

# TIMING REPAIR
set repair_corners {SS FF}
# Repair aims well past what sign-off asks. Aimed at 20 ps, the routed
# slack ranged from 55 to 123 ps between placements that differed only in
# the scan order; aimed at 120 ps it came out at 143 ps with the same cell
# area.
set setup_margin 120.0
# Functional paths keep 15 ps of hold in hand for flat timing at the top,
# which reads hold inside the slice 4 to 6 ps worse. Shift paths from one
# scan flop to the next are short and many, so they keep 8 ps.
set hold_margin 15.0
set shift_hold_margin 8.0
set shift_hold_pins */SI
# Delay cells are barred with the fractional drives and are freed for hold
# repair alone, where they pad a path in less area than a buffer.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# GLOBAL ROUTE
# An even cut of a quarter on every layer gives the lowest peak, 97% in the
# mask macro's channel. Heavier cuts on M2, or lighter ones overall, put
# gcells over 100%, though each variant routed clean.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set route_setup_floor -10.0

# FINISH
set fill_vts {L SL}
set fill_masters {FILLER FILLERxp5 DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1}
set empty_gds_cells {fakeregfile_.*}
