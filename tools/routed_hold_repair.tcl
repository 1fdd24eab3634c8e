# =============================================================================
# routed_hold_repair.tcl : layout tool's hold repair on extracted wires
# =============================================================================

# Sourced by the routed hold stage with OpenROAD's wires read. Without
# -hold_missed_only the command pads ends that already meet the margin as
# well, which on release 1.4's first layout took 456 buffers where 41 met
# the margin.
repair_timing -hold -hold_missed_only \
    -hold_margin  $flow(routed_hold_margin) \
    -setup_margin $flow(setup_margin)
