# =============================================================================
# compact_eco.tcl : Vt ECO margins of the compact derivative
# =============================================================================

# On the derivative's first ECO, built with the engine's margins, the ECO's
# own timing read setup at most 0.31 ps and hold at most 4.93 ps above
# sign-off on every endpoint under 60 ps (run 43, make eco-slack-compare),
# and each margin holds that difference and the tolerance of 0.25 ps.
set eco(setup_margin)     26.8
set eco(hold_margin)      5.2
