==========================================================
Run 25: spare-cell islands and M2 rails
==========================================================

.. ---------------------------------------------------------------------------
.. 25_spares_grid.rst : spare islands, IR drop and their cost
.. ---------------------------------------------------------------------------

1. IR drop
==========

Release 1.1 read 1.99% of static drop on VDD and 0.92% on VSS. The worst
instances were clock leaf buffers and their neighbours at the east ends of
row pieces that stop at a macro halo::

    clkbuf_leaf_8_clk,VDD,M1,104.9220,109.3500,0.686070
    g_bank\[1\].u_pop_bank.rd_data\[19\]$_DFF_P_,VDD,M1,103.8150,109.3500,0.688303
    load_slew11363,VDD,M1,45.5490,109.8900,0.690933

The M9 straps of each net repeat every 5.4 um, with VDD at x = 100.71 and
106.11 um there. The row piece ends at 105.408 um, so its last 4.7 um of VDD
rail hang from one crossing, while VSS (at 103.41 um) has 2.0 um. The rail
is 18 nm of M1, about 70 ohm per um, and a leaf buffer switches every
cycle, which explains both the spot and the factor of two between the rails.
The average drop was 0.47 mV, so the grid as a whole was not short of
metal.

The fix doubles every rail on M2 with cuts along the length of the overlap
(``add_pdn_connect -layers {M1 M2}``), and the stacks to M9 start from M2.
On the release 1.1 netlist alone (a copy of the project with only this
change, sign-off's grid, power and IR checks) the drop fell to 0.95% on VDD
and 0.54% on VSS at the same buffer, and the flow's global-route setup
slack was unchanged (+26.3 ps). The M2 tracks under the rails are lost to
signals, and the routed layout still has no router marker.

2. Spares
=========

The islands of the specification, section 8.2, were placed after the first
global placement and the scan stitching: 56 islands of 21 spares and two
low tie cells each, 1,176 spares and 112 tie cells. The first build failed
in sign-off's netlist reader because each tie net had the name of its tie
cell, which Verilog allows but the reader does not; the nets are now
``spare_<island>_low_<index>``. The floorplan check first failed on the 112
spare flops outside the chains and now reports them as spares with a tied
clock::

    PASS  utilization at first placement 53.31% (62640 instances, 17797.7 of 33384.2 um2), 53.45% at the freeze, at most 53.5%
    PASS  every scan flop on a chain (0 left out of 11986)
    PASS  spare flops off the chains with a tied clock (112 spare, 0 clocked)

The new item was seen to fail on two copies of the routed DEF: one with
the clock pin of ``spare_s00_SDFHx1_0`` taken off its tie net, and one with
that pin on ``clk``. Both gave ``FAIL  spare flops off the chains with a
tied clock (112 spare, 1 clocked)``. The first also showed that the check
stopped with an error on an unconnected pin, which was fixed before the
runs of this record.

Every spare kept its place from the first legalization to the routed
layout. The repair after global routing left the tie nets alone, since
their cells are under dont-touch (a warning, RSZ-9918, names them).

3. Cost
=======

The spares take 147.8 um2 of cells, 0.44% of the core, and are 2.07% of the
62,185 placed cells without taps. Their own leakage, with every input tied
low, is 0.1 uW at TT and 1.5 uW at SS (leakage report of the ECO stage).
They do not switch. The table sets release 1.2 against release 1.1 and
against the M2 rails without spares. Power and IR figures rest on the
abstract SRAM models and are estimates.

=============================== ============ ============ ============
 figure                          1.1          rails only   1.2
=============================== ============ ============ ============
 placed cells, no taps           60,992       60,909       62,185
 spare and tie cells             none         none         1,288
 utilization, first placement    52.87%                    53.31%
 utilization, routed             54.63%                    55.33%
 SLVT share, closed              12.08%       11.8%        15.92%
 setup at SS (ps)                +31.1        +30.7 (flow) +47.2
 hold at FF (ps)                 +6.8         +8.1 (flow)  +6.7
 clock skew (ps)                 26.2                      32.2
 wire (mm)                       531.1                     534.6
 TT leakage, closed (mW)         1.402        1.401        1.436
 power on the workload (mW)      90.00        90.21        90.69
 IR drop, VDD and VSS            1.99, 0.92%  0.95, 0.54%  0.85, 0.54%
=============================== ============ ============ ============

The layout with spares costs 0.48 mW more than the rails alone, of which
the spares' own power is well under 0.01 mW. The rest comes from the
repair after global routing. With the spares in place it resized 7,354
cells (4,902 of them to another flavour) where the build without spares
resized 2,289, which raised the SLVT share from 11.8% to 15.9% and the
worst setup slack from +30.7 to +47.2 ps. The power goal of 90.93 mW still
holds. That repair sizes every cell for slack and area at once, and the
spares change the legal places around which it works, so the difference is
an outcome of the repair and was not traced further.

4. Worst paths
==============

The worst setup and hold paths of the closed layout's sign-off
(``flow/worst_paths.py``) are the lanes' multiplier stages and one-level
hold paths within the lanes and the moments unit, as in release 1.1::

    func  SS     setup +47.2      25     274         g_lane[4].u_collide_lane.a_round         g_lane[4].u_collide_lane.product_low[33]
    func  SS     setup +48.9      21     281         g_lane[0].u_collide_lane.omega_local[3]  g_lane[0].u_collide_lane.omega_product_low[22]
    func  FF     hold  +6.7       1      144         g_lane[3].u_collide_lane.a_floor[6]      g_lane[3].u_collide_lane.a_floor[4]
    func  FF     hold  +7.6       1      148         u_moments.node_pops[221]                 u_moments.node_pops[85]
    shift SS     setup +459.6     6      0           u_ring_node.u_ring_regs.hold_nodes[7]    u_step_control.walk_valid

5. Not checked
==============

No fix was made with the spares in this run, so their reach (how far an
island lies from the logic that a fix would touch) is known only from the
plan. The power rise of section 3 was not split between the repair's
sizing and its threshold swaps.
