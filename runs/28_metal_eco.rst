==========================================================
Run 28: release 1.2.1, the replay count in metal only
==========================================================

.. ---------------------------------------------------------------------------
.. 28_metal_eco.rst : metal-only change of release 1.2 against its base
.. ---------------------------------------------------------------------------

1. Runs
=======

The base is release 1.2's Vt ECO layout, rebuilt by ``make metal-base`` from
commit e70c337's own files (``git archive`` into the build folder, then that
commit's ``make eco``). Its DEF and netlist are byte for byte those of the
working tree's own release 1.2 build. ``make metal`` then made the change
(section 2) and ``signoff run signoff/lbm_engine_metal.toml --record`` judged
it, on the working tree of commit 37153e3:

.. code-block:: text

    SIGNOFF OPEN lbm_engine_metal (not signed off): 27 passed; open: clocks, electrical;
        not applicable: antenna, rebuilt, levels, faults, record
    OPEN  electrical   9 of 13 items passed    slew over 0.32 ns: 168 pins at SS (worst 0.595 ns),
                                               35 at TT (0.379 ns), none at FF, in both modes
    OPEN  clocks       14 of 16 items passed   slew/TT 60.931 ps (at most 60) at one new ring flop
    PASS  slack        36 of 36      PASS  equiv   6 of 6      PASS  rtl    7 of 7
    PASS  frozen       10 of 10      PASS  crossings 9 of 9    PASS  drc    3 of 3
    PASS  lvs          7 of 7        PASS  bench   14 of 14    PASS  gatesim 20 of 20
    PASS  goals        8 of 8        PASS  power   4 of 4      PASS  ir     2 of 2

An earlier run of the configuration had named M1 among the frozen layers;
the new V1 vias land on M1 pins, which the check counts as M1 shapes, so
M1 was taken off the list (5049946 and a4959d7). Earlier runs of the stage
without the ring repeaters (commit 5049946) missed the slew limit on 258
pins at SS and nine ring clock pins. The layout tool's own report of the
change read setup +29.3 ps at SS, hold +7.9 ps at FF and no router
violation.

The project's own checks on the changed layout:

.. code-block:: text

    make scan-shift SCAN_NETLIST=build/metal/lbm_engine.v SCAN_REPORT=build/metal/scan_chains.rpt
        chain 0: 1694 flops ... chain 7: 246 flops, 0 wrong bits on every chain
    make check-floorplan-metal      check_floorplan: all passed (12041 scan flops chained,
                                    57 spare flops off the chains with a tied clock)
    make metal-check-vt             SLVT 3.14% (at most 25%), RVT 83.38% (at least 35%): pass
    make handoff check-handoff      (views of build/metal) check lef, gds, liberty, sdc, spef: pass

2. The change
=============

RTL (commits 51d9e62, eb07119, f9db0ac): 55 new registers, 39 in the core
clock and 16 in the ring clock; 24 registers change their next state (read
snapshot bits 16 to 31, ring output bytes 0 to 7).

The patch came from a synthesis of the new RTL in the spare masters, cut at
the nets that the base already carries (286 cells, 25 base nets tapped),
with the 24 changed registers laid over their release 1.2 logic
(``eco/metal_delta.sv``, 73 cells in synthesis; no base cell freed).

================================= =============================================
 figure                            value
================================= =============================================
 spares used                       523 of 1,176, in 45 of the 56 islands
 by master                         INVx1 83, NOR2x1 77, NAND2x1 59, SDFHx1 55,
                                   BUFx4 44, BUFx2 43, HB1xp67 36, XOR2x1 36,
                                   OAI21x1 36, AO22x1 28, AOI21x1 15, INVx2 7,
                                   OAI22x1 4
 by use                            301 logic, 55 flops, 36 tap buffers, 32 net
                                   buffers, 98 repeater cells on ring-clock
                                   nets, 1 scan inverter
 by island                         s00 14, s01 14, s02 16, s03 14, s04 5,
                                   s05 5, s06 10, s07 10, s08 14, s09 15,
                                   s10 13, s11 15, s12 14, s13 16, s14 13,
                                   s15 11, s16 11, s17 8, s22 2, s23 9,
                                   s24 13, s25 12, s26 13, s27 15, s28 15,
                                   s29 11, s30 14, s31 13, s32 13, s33 8,
                                   s40 11, s41 10, s42 12, s43 11, s44 12,
                                   s45 13, s46 15, s47 15, s48 13, s49 15,
                                   s51 9, s52 12, s53 11, s54 2, s55 6
 cells added, removed, moved,      0, 0, 0, 0 (the 55 used spare flops take their
 remastered                        registers' names, which sign-off's figures
                                   count as 55 added and 55 removed; base
                                   layers pass)
 nets touched by the edits         798
 nets rerouted (sign-off)          994 of 65,661
 wire                              558.5 mm against 535 mm, +23.5 mm
 layers with new or removed        M2 to M7 and V1 to V6 (VIA12 to VIA67),
 shapes                            with M1 at the V1 landings: 13 masks
 layers unchanged                  V0, V7, M8, V8, M9 and the base layers
 scan chains                       0: 1694, 1: 1693, 2: 1686, 3: 1683,
                                   4: 1680, 5: 1679, 6: 1680, 7: 246
                                   (base 1679, 1679, 1680, 1679, 1680, 1679,
                                   1680, 230)
================================= =============================================

The layer figures are ``eco/metal_layers.py`` on the base and changed DEFs:
M2 6,844 shapes, M3 6,986, M4 3,670, M5 2,908, M6 4,012, M7 2,692, and
VIA12 3,848, VIA23 7,390, VIA34 3,567, VIA45 2,851, VIA56 2,524, VIA67
5,195; no special net changed.

3. Release 1.2 against release 1.2.1
====================================

Power, leakage and IR drop rest on the typical-only SRAM models and are
estimates.

=========================================== =============== ===============
 figure                                      1.2 ECO (r. 27) 1.2.1 (run 28)
=========================================== =============== ===============
 setup, func, SS / TT / FF                   +35.4 ps (SS)   +34.9 / +169.3 /
                                                             +230.1 ps
 setup, shift, SS                            +459.4 ps       +243.0 ps (the
                                                             count's crossing)
 hold, func and shift, FF / SS / TT          +7.8 ps (FF)    +7.8 / +22.5 /
                                                             +14.6 ps
 power on the workload                       90.14 mW        90.44 mW
 TT leakage                                  1.340 mW        1.340 mW
 static IR drop, worse rail                  0.85%           0.85%
 clock skew over all registers; ports        32.2; 16.3 ps   38.0; 16.4 ps
 wire                                        535 mm          558.5 mm
 spares used                                 0               523
 registers                                   11,986          12,041
 node interval; start to start               4.15; 4.84      4.15; 4.79
 mutants caught, all; control                29/30; 19/20    29/30; 18/20
 DRC on the default draw                     0 violations    0 violations
 slew over the limit, SS / TT / FF           none            168 / 35 / 0 pins
=========================================== =============== ===============

The worst setup path at SS is a base path of the stream port into a bank's
write data (+34.9 ps); the worst of the change is the count's crossing into
the ring copy, +243.0 ps against its 833 ps bound. The worst
hold path is a base path of the lanes at FF (+7.8 ps). The start-to-start
interval moved from 4.84 to 4.79 because the bench's longer STEP_CYCLES
read shifts its STATUS polls. The mutant that survives in the new logic
inverts bit 0 in the full test of the count, which only the saturation run
of the RTL bench reaches (it forces the arbiter's queue nets and cannot run
under sign-off, whose bench may not reach inside the design).

4. What does not close
======================

Setup, hold, equivalence with the new RTL and with its synthesis, crossings,
routing, DRC on the default draw, LVS and the frozen base pass. Two limits
do not:

* Slew. 168 pins at SS (worst 0.595 ns against 0.32) and 35 at TT exceed
  the limit in both modes; FF passes. They lie on the ring copy's control
  nets (take and ring reset, 15 to 22 loads over 70 to 100 um), on the
  count's clear and carries, on the count's crossings (the count's flops
  drive the ring copy 200 to 250 um away), on the snapshot nets that the
  ring copy drives, and on a few base nets of the ring frame that the
  laid-over logic reads. Every spare has the smallest drive, with one BUFx2
  and one BUFx4 an island, and the buffer-capable spares around the arbiter
  and the control were taken by the taps that isolate tight base nets. The
  ring-clock nets were repeated about every 40 um with the spares left
  (buffers, tied exclusive-ors, delay cells and inverter pairs), which took
  the misses at SS from 258 to 168 pins; repeating the core-clock nets the
  same way took setup to -24.7 ps in the layout tool's report and was
  dropped.
* Clock slew. The clock pin of one new ring-clock flop slews 60.9 ps at TT
  against 60, at the end of a ring clock leaf wire that reaches it from 70
  to 100 um away. The ring clock has leaves only around the ring logic,
  where the spare flops were taken by the core count (28 flops) and the
  arbiter's flag (11).

Both stand in ``signoff/pending``. Release 1.2.1 is therefore not signed
off. The next base's spare plan must change:

* four spare flops, not two, in each island of the control, arbiter and
  ring band, and at least 64 flops within 40 um of the step control, the
  arbiter's slot registers and the ring registers;
* two strong buffers (BUFx4 or larger) and an INVx4 in every island, and a
  spare buffer beside each register group whose outputs are tight, so that
  a tap costs no island's buffer;
* islands at about 20 um in that band, against about 25 um now;
* a spare clock buffer on each clock's tree near the ring registers, so that
  a new ring flop need not reach an existing leaf.

5. Not run
==========

* DRC on every window that holds a changed net. The 994 rerouted nets cross
  most of the die, and only the default draw (72 of the 360
  windows) was judged. The router reported no violation on the routed
  change.

6. Release run
==============

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit
297b469 beside the locked files. It rebuilt release 1.2's base from
e70c337 and the change, and both DEFs are byte for byte those of the
working tree. The sign-off run ended:

.. code-block:: text

    SIGNOFF FAIL lbm_engine_metal (not signed off): 28 passed; failed: clocks, electrical;
        not applicable: antenna, rebuilt, levels, faults

The release bars refuse the open items, so the two slew items fail there;
``record`` passed against the figures of section 1. The target then
stopped, because its sign-off line failed the recipe (fixed in 12d80a7, so
that the own checks run first), and the own checks were run by hand in the
same clone with the target's commands:

.. code-block:: text

    sim-x                      XCHECK PASS
    scan-shift (metal netlist) 8 chains, 0 wrong bits
    metal-check-vt             SLVT 3.14%, RVT 83.38%: pass
    check-floorplan-metal      all passed
    handoff check-handoff      lef, gds, liberty, sdc-func, sdc-shift, spef: pass
    check-liberty              SS 1 fault (worst setup +6.19 ps), TT pass (+3.90), FF pass (+2.91)
    check-lane-cells           21,493 against the goal of 19,588: fail

The Liberty and lane cell results fail as listed in ``signoff/pending``.

7. Clock skew
=============

Sign-off's skew over all registers of ``clk`` at SS rose from 32.2 ps on the
base (run 27) to 38.0 ps on the change. ``make clock-skew`` lists the
register sinks of each clock at SS from the layout tool's own extraction,
with their leaf nets and drivers, and was run on both layouts:

.. code-block:: text

    make clock-skew THREADS=4 CLOCK_DB=build/base-1.2/src/build/eco/lbm_engine.odb \
        CLOCK_REPORT=/var/cache/lbm_skew/base.rpt
    make clock-skew THREADS=4 CLOCK_DB=build/metal/lbm_engine.odb \
        CLOCK_REPORT=/var/cache/lbm_skew/metal.rpt

The table sets the two reports side by side. Arrivals are at SS in ps, and
the SRAM clock pins are left out, as sign-off leaves them out.

=================================== ================= =================
 figure                              base (1.2 ECO)    change (1.2.1)
=================================== ================= =================
 ``clk`` register sinks, leaves      11,756, 650       11,795, 650
 ``clk`` arrival, mean               241.8 to 275.3,   242.5 to 282.5,
                                     257.6             258.8
 ``clk`` skew, this report           33.5              39.9
 ``clk`` skew, sign-off              32.2              38.0
 ``clk`` latest sink                 collide buffer    ``lost_bank[7]``
                                     entry 0, pop 8    of the arbiter
 ``ring_clk`` sinks, arrival         230, 124.3 to     246, 125.9 to
                                     127.9             147.6
 ``ring_clk`` skew                   3.5               21.7
 port offset ``clk``, ``ring_clk``   10.9, 2.2         11.1, 6.5
 port offset, sign-off               16.3, none given  16.4, 6.1
=================================== ================= =================

The report reads 1.3 ps and 1.9 ps above sign-off. The sink sets are the
same (11,795 ``clk`` pins on the change, name for name), and the gap is the
extraction. With sign-off's own SS parasitics read in place of the layout
tool's, the same report gives 242.6 to 280.6 ps on the change, a skew of
38.0 ps, and ``ring_clk`` at 21.5 ps. Sink by sink the two extractions
differ by -2.8 to +2.7 ps (mean +0.5 ps).

The 38.0 ps lies between ``u_bank_arbiter.lost_bank[7]`` (280.7 ps in
sign-off) and ``g_lane[2].u_collide_lane.pop_2[0]`` (242.7 ps). The early
end is base logic of the lanes and moved by 0.7 ps. The late end moved by
7.2 ps, and it is set by one leaf:

======================================== =============== ===============
 ``clknet_leaf_131_clk`` (BUFx8)          base            change
======================================== =============== ===============
 sinks                                    25              27
 farthest sink from the buffer (um)       7.9             26.0
 mean arrival (ps)                        274.6           281.1
 latest arrival (ps)                      275.1           282.5
======================================== =============== ===============

Two new registers of the change were placed in spare flops at the far side
of this leaf, ``u_bank_arbiter.lost_bank[7]`` at 24.9 um from the leaf
buffer and ``u_step_control.replay_count[13]`` at 26.0 um. Their clock pins
were joined to the leaf and the leaf was routed again, so its 25 base
sinks (the momentum sum registers and three bank output flags) come 6.4 ps
later, and the two new flops at its far end later still (282.4 and
282.5 ps). The same happened on the other 19
rerouted ``clk`` leaves that took the 39 new core-clock flops, with
``clknet_leaf_106_clk`` the largest (+9.4 ps, with ``replay_count[9]`` at
42.8 um), but none of them reaches the old maximum. No base sink changed
its leaf, and the tree keeps its cells. Every base sink also arrives 0.7 ps
or more later (1.2 ps on the mean). This shift was not split between its
causes.

The ``ring_clk`` skew rose from 3.5 to 21.7 ps for the same reason. The 16
new ring flops sit 19 to 105 um from their leaf buffers, and the latest,
``u_ring_node.u_ring_regs.step_replays[14]`` at 104.5 um, is the pin that
also misses the clock slew limit (section 4).

The port registers meet their limit on both clocks. Sign-off allows 41.7 ps
on ``clk`` (5% of its period) and 250 ps on ``ring_clk`` in functional
mode. Sign-off finds 1,086 ``clk`` port registers against the 1,072 that the
flow's port patterns give, and its worst is
``u_momentum_acc.momentum[32]`` at 16.4 ps, on ``clknet_leaf_130_clk``
beside the late leaf. The skew over all registers has no limit of its own,
and the change meets setup and hold (section 3). The cost of the skew on individual paths was not
worked out. The port offset was not reproduced for those 14 registers.
