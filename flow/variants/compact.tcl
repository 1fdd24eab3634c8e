# =============================================================================
# compact.tcl : outline and arrangement of the compact derivative
# =============================================================================

# =============================================================================
# Floorplan
# =============================================================================

# 491 rows of 3,976 sites inside the 2.16 um margin, the largest 1.6:1 die
# under 30,000 um2, derived in the specification (section 11.1)
set flow(die_size)            {219.024 136.890}
set flow(core_box)            {2.160 2.160 216.864 134.730}

# release 1.5.1's first placement in this core, in percent
set flow(utilization)         62.0
set flow(utilization_range)   0.5
set flow(utilization_frozen)  62.01

# =============================================================================
# Spare cells
# =============================================================================

source [file join [file dirname [info script]] compact_spares.tcl]
