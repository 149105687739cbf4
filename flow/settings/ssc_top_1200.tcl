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
