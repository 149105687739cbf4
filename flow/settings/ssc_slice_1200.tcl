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
