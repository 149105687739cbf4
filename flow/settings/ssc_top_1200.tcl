# THE 1.20 GHZ GRADE: TOP
# Read after the 943 ps grade's settings, whose values stand unless set
# again here.

# CLOCK TREE
# The element ports' paths end at the dispatch registers with the least
# setup slack of the top, and the paths from them into the network have
# over 130 ps to spare, so these registers are clocked later than the
# others (ps at SS).
set clock_late_registers {u_dispatch.launch_q* 30.0 u_dispatch.same_q* 24.0}

# TIMING REPAIR
# Hold repair keeps this much setup slack in hand, so that the padding for
# the short element paths goes on their own branches rather than on the
# dispatch registers' inputs, which the long paths share.
set hold_setup_margin 20.0

# SCAN PORTS
# In func the scan ports keep a fifth of the shorter period, so their
# repeaters are SLVT and closer together.
set scan_repeater BUFx12f_ASAP7_75t_SL
set scan_repeater_step 80.0
set scan_repeater_first_step 60.0

# Hold margins
# The element ports' hold at the top is read from the input column's gated
# registers, which the fast corner clocks some 70 ps ahead of the dispatch
# registers, and the cells that pad those ends lie on the element ports'
# setup paths. The tree stage pads to 5 ps, and the routed repair pads the
# ends still under 12 ps. Sign-off, timing one corner at a time, read the
# scan inputs' hold 7 ps worse than the flow with both corners loaded.
set hold_margin 5.0
set routed_hold_margin 12.0

# SPARE CELLS
set spare_gates {NAND2x1_ASAP7_75t_L NAND3x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR3x1_ASAP7_75t_L
  INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L AOI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L
  OAI21x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L AO22x2_ASAP7_75t_L}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L

# The port bands, the spine and the input column, x0 x1 y0 y1 in um,
# columns, rows, clock. Cells in a band lie within 27.3 um of a centre, in
# the spine within 28.2 um, and in the column within 27.7 um. The port
# bands hold only buffers, far from any register, so their groups have no
# flip-flop: one there drew the top's register tree out to both edges.
set spare_regions {
  {30.0 520.0 1.08 2.97 9 1 none}
  {30.0 520.0 264.06 265.95 9 1 none}
  {24.2 524.4 112.9 154.2 13 1 clk}
  {1.2 24.2 3.8 256.0 1 5 clk}
}

# APB slave and dispatch: patterns, groups, clock. The input registers
# fill the column, whose grid covers them.
set spare_control_areas {
  {{u_apb.*} 1 pclk}
  {{u_dispatch.*} 1 clk}
}

# PORT BUFFERS
# Setup repair took out the buffer behind rst_n in the first build with
# spare cells, so the ports get their buffers back after repair on the
# global route.
set mend_port_buffers 1
