# FLOORPLAN
# Two rows of four slices around the spine, the input column on the west edge
set slice_master ssc_slice
set block_lefs [list $::env(SLICE_VIEW_DIR)/ssc_slice.lef]
set block_libs [list $::env(SLICE_VIEW_DIR)/ssc_slice_CORNER.lib]
set input_column 24.0
set spine_height 48.0
set slice_channel 6.0
set edge_margin 3.0
# Eight rows along the north and south edges hold the L2 port buffers.
set port_band 2.16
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
# The top's own rows have M1 and M2 rails and M5 and M6 straps. M7, M8 and
# M9 run over the whole die: M7 lies under each M9 strap and meets the
# slices' M6 pins, M8 joins the M9 straps across. Widths stay inside the
# deck's limits (M7 an odd multiple of 32 nm up to 0.64 um, M8 and M9 up
# to 2 um), and the via pitches keep V6 and V7 cuts 45 nm and V8 cuts
# 57 nm apart.
set tap_distance 25
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.16
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 4.32
set mesh_pitch 8.0
set mesh_offset 2.0
set m7_strap_width 0.544
set m9_strap_width 1.92
set m8_strap_width 1.92
# Straps over 1 um wide keep 1 um apart on M8
set m8_strap_pitch 6.0
set m8_strap_offset 2.0
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m7_m8 0.08
set cut_pitch_m8_m9 0.114
# The channels between slices have no rows, so the slices' grid halo
# (west, south, east, north) covers them and no strap is drawn there.
set slice_grid_halo {3.0 3.0 3.4 3.0}
# Bumps of each rail 48 um apart along a row, rows about 38 um apart
set bump_pitch 50.0
set bump_edge_margin 15.0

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
set scan_order_by_leaf 1

# PLACEMENT
set place_density 0.55
# RVT stays out: placement would otherwise trade the synthesized LVT cells
# for it wherever slack allows and spend the margin that the kit update needs.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQx4* DFFASRHQN*}

# PORT BUFFERS
# The L2 ports are left to the slices' own buffers. A 250 um l2_ready wire
# adds about 50 ps at the fast corner. Sign-off reads the slices' clock
# some 15 ps later than the flow does, and at 150 um left l2_ready with
# under 1 ps of hold.
set port_buffer BUFx2_ASAP7_75t_L
set scan_ports {scan_in* scan_out*}
set scan_repeater BUFx8_ASAP7_75t_L
# At 100 um steps, repeater inputs saw at most 134 ps of slew at SS and
# the slices' scan outputs 139 ps at 88 um, against the 320 ps limit.
set scan_repeater_step 150.0
set scan_repeater_first_step 100.0
set l2_ready_ports {l2_ready*}
set l2_ready_min_length 250.0

# CLOCK TREE
# The trunk runs up the middle of the input column on M7 and along the
# spine on M6, in the largest SLVT buffer, one at most every 100 um.
set apb_clock_port pclk
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_segment 100.0
set clock_trunk_x [expr {$input_column / 2}]
set clock_trunk_layers {M6 M7}
# The registers' branches leave one trunk stage ahead of the root. From
# the root itself the gated groups came out 47 ps later than the slices'
# registers, which set the target for all.
set clock_tap_stages 1
set clock_tap_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 15.0
set clock_wire_layer M5
# A BUFx12f ahead of a tree root adds about 13 ps; a BUFx4 there added 47.
set clock_delay_buffer BUFx12f_ASAP7_75t_SL
set clock_delay_step 12.0
set clock_delay_limit 30
set clock_gate_advance 0.0
set clock_gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
  ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}

# TIMING REPAIR
# Global routes read the clock trees 25 to 40 ps later than extraction
# does, and the routed top reads setup 12 to 17 ps worse than repair left
# it there. Port paths also carry the derates of a 380 ps clock. Repair
# aims far past what sign-off asks: the element ports' paths into
# u_dispatch came out 35 to 95 ps on the routed top as the scan order and
# the tree changed, and an aim of 150 ps kept them at the high end. Hold
# needs no allowance for flat timing, since the top is timed flat but for
# the slices.
set repair_corners {SS FF}
set setup_margin 150.0
set hold_margin 10.0
set shift_hold_margin 8.0
set shift_hold_pins */SI
set hold_guard_ports {elem_*}
set hold_branch_slack 150.0
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# On the extracted wires, functional ends keep the slice's 15 ps and scan
# hops its 8 ps, with the input ports timed at an ideal edge.
set routed_hold_margin 15.0
set routed_shift_hold_margin 8.0
set hold_ideal_inputs 1

# GLOBAL ROUTE
# Global routes read the delay-buffered branches of the tree later than
# extraction does, so hold repaired there padded some 3,000 ends that met
# hold on the extracted wires. Hold is repaired on the routed top alone.
set groute_hold_repair 0
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_setup_floor -10.0

# FINISH
set fill_vts {L SL}
set fill_masters {FILLER FILLERxp5 DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1}
set empty_gds_cells {fakeregfile_.*}
set block_gds [list [file dirname $::env(SLICE_VIEW_DIR)]/final.gds]
