# THE 1.20 GHZ GRADE: SLICE
# Read after the 943 ps grade's settings, whose values stand unless set
# again here.

# OUTLINE
# The 943 ps grade's outline, so that the grade drops into its slots: the
# core is 118.044 x 100.980 um in a 120.204 x 103.140 um die.
set fixed_core_height 100.980

# TIMING REPAIR
# At 833 ps repair aims at 60 ps past what sign-off asks.
set setup_margin 60.0

# SPARE CELLS
# The group is the same at both levels. The AO22 with one of the inverters
# makes the 2:1 multiplexer, since the kit has no multiplexer cell.
set spare_gates {NAND2x1_ASAP7_75t_L NAND3x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR3x1_ASAP7_75t_L
  INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L AOI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L
  OAI21x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L AO22x2_ASAP7_75t_L}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L

# Rows above the macro row, x0 x1 y0 y1 in um, columns, rows, clock: every
# point of the rows lies within 16.6 um of a centre.
set spare_regions {{1.2 117.9 31.3 101.8 5 3 clk}}

# Age, CAM control and drain control: their registers' patterns, groups, clock
set spare_control_areas {
  {{u_age.*} 5 clk}
  {{u_cam.*free* u_cam.valid_count* u_cam.g_line*count* u_cam.g_line*full* u_cam.g_line*open*
    u_cam.g_line*recheck*} 4 clk}
  {{u_drain.full_* u_drain.slot_* u_drain.held_line* u_drain.held_first* u_drain.held_second*
    u_drain.held_fresh* u_drain.took_last* u_drain.*_valid*} 4 clk}
}


# TIMING REPAIR BY THRESHOLD
# Each repair of setup first swaps cells to faster thresholds of the same
# footprint, up to setup_margin, and then sizes and buffers only what is
# left below size_margin, so that the spare cells' area comes back out of
# the logic.
set size_margin 40.0

# CLOCK GATES
# The tree builder sized most clock gates to the x5.33 to x8 DC cells to
# drive their registers directly, at twice the synthesized gates' area.
# Without those cells the larger registers groups get leaf buffers.
lappend dont_use_cells ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*
