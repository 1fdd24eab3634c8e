# =============================================================================
# settings.tcl : block settings by flow stage
# =============================================================================

# =============================================================================
# Design
# =============================================================================

set flow(top)                 lbm_engine
set flow(func_sdc)            constraints/lbm_engine.func.sdc

# =============================================================================
# Floorplan
# =============================================================================

# frozen outline, in um, derived in the specification
set flow(die_size)            {236.736 147.960}
set flow(core_box)            {2.160 2.160 234.576 145.800}
set flow(site)                asap7sc7p5t

# targets that the floorplan check holds the outline to, in percent; the
# outline was sized at 53% for the cells of the freeze, which gave 53.45%
set flow(utilization)         53.0
set flow(utilization_range)   0.5
set flow(utilization_frozen)  53.45
set flow(aspect)              1.6
set flow(aspect_range)        0.2

# macro arrangement, in um
set flow(stream_strip)        18.0
set flow(nbr_channel)         10.0
set flow(bank_channel)        10.0
set flow(nbr_to_banks)        16.2
set flow(macro_halo)          {1.0 0.54}

# keep-out in the north-east corner of the die, in um
set flow(keepout)             {25.0 25.0}
set flow(keepout_layers)      {M1 M2 M3 M4}

# pins
set flow(pin_layer_west)      M4
set flow(pin_layer_south)     M5
set flow(ring_pin_span)       {0.05 0.30}
set flow(scan_pin_span)       {0.55 0.80}

# taps
set flow(tap_cell)            TAPCELL_ASAP7_75t_R
set flow(tap_distance)        25.0

# =============================================================================
# Power grid
# =============================================================================

set flow(rail_width)          0.018
set flow(m9_width)            1.0
set flow(m9_pitch)            5.4
set flow(m9_offset)           1.35
set flow(m8_width)            0.08
set flow(m8_rows)             21
set flow(via_pitch_m6_m7)     {0.34 0.08}
set flow(via_pitch_m8_m9)     0.114
set flow(m8_resistance)       8.4e-3
set flow(m9_resistance)       8.9e-3

# =============================================================================
# Clock tree
# =============================================================================

# clock wires are estimated on M5, where the tree is routed
set flow(clock_layer)         M5
set flow(clock_root_buffer)   BUFx24_ASAP7_75t_L
set flow(clock_buffers)       {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# clock pin slew at SS, which keeps the typical corner under 60 ps
set flow(clock_max_slew)      60.0
set flow(sram_clock_pin)      clk
# Least lead of each SRAM clock pin before the mean early arrival of the
# registers that write it, in ps at FF on the clock tree stage's estimate
# (specification, section 6.1)
set flow(sram_clock_lead)     10.0
# the lead may fall this far after the lead is built, and the clock tree
# stage fails above the upper bound, which keeps 26.2 ps and the SRAM's setup
# time growth on the input paths at SS
set flow(sram_clock_lead_slip) 5.0
set flow(sram_clock_lead_max)  80.0
# SRAM clock gate, sized for the macro's clock pin (25 fF)
set flow(sram_gate_cell)      ICGx5_ASAP7_75t_L
# buffer between the register tree and an SRAM clock gate
set flow(sram_tap_buffer)     BUFx4_ASAP7_75t_L
# a short SRAM clock gate moves to a tree net at most this far beyond its
# shortfall, in ps
set flow(sram_tap_spare)      25.0
# gap between an SRAM clock gate and the end of its macro, in um
set flow(sram_buffer_gap)     1.0
# register tree skew at SS on the clock tree stage's estimate, in ps
# (specification, section 6.1)
set flow(clock_skew_max)      28.0

set flow(port_buffer)         BUFx4_ASAP7_75t_R
# Ring inputs get a port buffer beside their pins whatever they drive: the
# ring node lies 50 to 80 um from the ring pins, and the timing views' setup
# error on the ring inputs grows with that wire (integration notes,
# section 5.4).
set flow(port_buffer_inputs)  {ring_in_*}

# Hold repair margins, in ps, derived in the specification's timing budget
# (section 9) from each stage's hold at FF against sign-off's, endpoint by
# endpoint (make hold-error). The placement estimate reads up to 35.6 ps
# above sign-off and 12.3 ps below it at the 99th percentile, so the repair
# before routing aims 12.3 ps under zero and fills only what sign-off will
# still need. The routed repair times on OpenROAD's extraction, which read
# at most 1.12 ps above sign-off on the ends under 30 ps.
set flow(hold_margin)         -12.3
set flow(routed_hold_margin)  1.4

# =============================================================================
# Routing
# =============================================================================

set flow(signal_layers)       M2-M7

# detailed routing starts only from a global route this close to closure, in ps
set flow(route_wns_floor)     -20.0
# Hold is left at -12.3 ps before routing, and the global route estimate
# read up to 36.2 ps below sign-off, so a global route under -48.5 ps holds
# a miss that the pre-route repair did not leave.
set flow(route_hold_floor)    -48.5

# every threshold flavour needs fill of its own implant
set flow(fill_cells)          {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                               DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
                               FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# =============================================================================
# Scan
# =============================================================================

set flow(scan_chains)         8
set flow(ring_chain)          7
set flow(scan_band)           5.4

# =============================================================================
# Placement
# =============================================================================

set flow(place_density)       0.60
set flow(place_seed)          1
# Setup is repaired to a margin, so that the lanes' deepest stages keep the
# slack of release 1.0 with the smaller clock tree (+20.3 ps at SS without it).
set flow(setup_margin)        15.0
set flow(dont_use)            {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* DLL*}
# clock gates that repair may not take once the tree stands (clock tree
# stage)
set flow(tree_dont_use)       {ICG*_ASAP7_75t_SL}

# =============================================================================
# Spare cells
# =============================================================================

# Island kinds, each with its flavour, its low tie cells, its rows and its
# cells. AO22 with a spare inverter on its select is the two-input mux, which
# the library lacks. Control islands add flops and drive for the control,
# arbiter, ring and stream registers. A tap buffer stands beside each tight
# register group, so that a fix can isolate its outputs without taking an
# island's buffer. The clock spares take the trees' flavour and their leaf
# masters (BUFx8 on clk, BUFx12 on ring_clk).
set flow(spare_kinds) {
    general {vt R  ties 2  rows 3  cells {INVx1 2  INVx2 1  BUFx2 1  BUFx4 1
                                          NAND2x1 2  NOR2x1 2  AOI21x1 1  OAI21x1 1
                                          AOI22x1 1  OAI22x1 1  XOR2x1 1  XNOR2x1 1
                                          AO22x1 1  SDFHx1 2  HB1xp67 1
                                          TIEHIx1 1  TIELOx1 1}}
    control {vt R  ties 2  rows 3  cells {INVx1 2  INVx2 1  INVx4 1  BUFx2 1  BUFx4 1  BUFx6f 1
                                          NAND2x1 2  NOR2x1 2  AOI21x1 1  OAI21x1 1
                                          AOI22x1 1  OAI22x1 1  XOR2x1 1  XNOR2x1 1
                                          AO22x1 1  SDFHx1 4  HB1xp67 1
                                          TIEHIx1 1  TIELOx1 1}}
    tap     {vt R  ties 1  rows 1  cells {BUFx4 1}}
    clock   {vt L  ties 1  rows 1  cells {BUFx8 1  BUFx12 1}}
}
set flow(spare_tie)           TIELOx1_ASAP7_75t_R
source [file join [file dirname [info script]] spare_islands.tcl]

# =============================================================================
# Derivatives
# =============================================================================

# A derivative of the same netlist (FLOW_VARIANT) replaces the outline, the
# macro arrangement and the spare places with its own.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source [file join [file dirname [info script]] variants $::env(FLOW_VARIANT).tcl]
}
