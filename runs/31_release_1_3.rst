==============================================================
Run 31: release 1.3, the replay count in a full-layer revision
==============================================================

.. ---------------------------------------------------------------------------
.. 31_release_1_3.rst : sign-off of release 1.3 against release 1.2
.. ---------------------------------------------------------------------------

1. Runs
=======

Three attempts did not close release 1.2.1's metal-only change (runs 28 and
29), so the replay count goes into a full-layer revision. Release 1.3 is the
head's RTL, the count included, laid out afresh on the frozen outline by the
project's flow with the routed hold repair and the Vt ECO, and with the
spare plan of specification section 8.2 (run 30). No RTL changed for the
layout. ``make eco`` built both layouts in the working tree, and sign-off
judged each with ``--record``:

.. code-block:: text

    signoff run signoff/lbm_engine.toml -j 8 --record
    SIGNOFF PASS lbm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff run signoff/lbm_engine_vt.toml -j 6 --record
    OPEN  goals        7 of 8 items passed
            leakage_power_mw fail 1.343 (at most 1.299)
    SIGNOFF OPEN lbm_engine_vt (not signed off): 28 passed; open: goals; not applicable: antenna,
        rebuilt, levels, faults, record

Every other check of the ECO passes, slack in both modes at every corner,
frozen (25 of 25), equivalence, DRC, LVS, clocks, electrical, power and IR
among them.

2. The ECO's leakage goal
=========================

The goal follows release 1.2's rule, the closed layout's TT leakage at
sign-off less 90 uW: 1.389 - 0.090 = 1.299 mW. Release 1.3's closed layout
needed less SLVT than release 1.2's (10.23% against 15.92%), so its cells
leak 0.100 mW against 0.147 mW, and the ECO recovers 46 uW, to 1.343 mW.
No threshold ECO of this layout can reach 1.299 mW.
``make eco-leakage-floor`` takes every cell of the ECO layout that has an
RVT twin of its footprint to RVT, whatever the timing, and reads:

.. code-block:: text

    tt  cells   0.00816
    tt  macros  1.28900
    tt  total   1.29716

The layout tool reads the closed layout 7 uW below sign-off (1.382 against
1.389 mW), so the floor is about 1.304 mW in sign-off's terms, above the
goal, and an all-RVT layout misses setup by far. The goal stands as the
rule gives it and is listed in ``signoff/pending``, so the ECO
configuration reads SIGNOFF OPEN.

3. Release 1.2 against release 1.3
==================================

The figures are sign-off's (runs 27 and 31). Power, leakage, IR drop and the
paths through the SRAMs rest on the typical-only SRAM models and are
estimates.

========================================== ================== ====================== ========================
 figure                                    1.2 ECO (run 27)   1.3 closed             1.3 ECO
========================================== ================== ====================== ========================
 synthesized cells; placed with taps       55,862; 67,669     55,764; 68,646         same
 placed cells without taps; utilization    62,185; 55.33%     63,162; 55.40%         same
 spare and tie cells; spare flops          1,288; 112         1,503; 152             same
 setup, func, SS                           +35.4 ps           +33.2 ps               +30.5 ps
 setup, func, TT; FF                       --                 +185.1; +251.0 ps      +172.4; +244.5 ps
 setup, shift, SS                          +459.4 ps          +436.2 ps              +436.1 ps
 hold, FF; SS; TT                          +7.8 ps (FF)       +7.1; +18.5; +12.8 ps  +7.1; +18.5; +12.8 ps
 slew over 0.32 ns; clock slew, TT         none; passes       none; 31.4 ps          none; 31.4 ps
 clock skew over all registers; ports      32.2; 16.3 ps      38.8; 14.1 ps          38.8; 14.1 ps
 power on the workload                     90.14 mW           90.41 mW               90.13 mW
 sequential; combinational                 10.56; 6.97 mW     10.58; 7.11 mW         10.47; 6.93 mW
 clock; SRAM                               4.69; 67.91 mW     4.85; 67.88 mW         4.84; 67.88 mW
 TT leakage                                1.340 mW           1.389 mW               1.343 mW
 SLVT share; RVT share                     RVT 83.38%         SLVT 10.23%            SLVT 3.76%, RVT 82.66%
 static IR drop, worse rail                0.85%              0.86%                  0.86%
 wire                                      535 mm             545 mm                 545 mm
 node interval; start to start             4.15; 4.84         4.15; 4.79             4.15; 4.79
 mutants caught, all; control              29/30; 19/20       29/30; 18/20           29/30; 18/20
 DRC windows judged, no violation          251 of 360         243 of 360 (run 32)    243 of 360 (run 32)
========================================== ================== ====================== ========================

Release 1.3's closed layout draws 0.28 mW less than release 1.2's (90.69
mW), against a goal of at most 91.19 mW. The replay count's 55 registers
and the 157 cells that serve them alone take 0.075 mW of it (``make
power-share`` on sign-off's per-instance power of the closed layout), and
the 1,354 spares 0.2 uW. The worst setup path at SS is a collide-lane
multiplier stage, as in release 1.2: ``g_lane[0].u_collide_lane.product_high[28]``
on the closed layout, which the layout tool's own report read at +27.5 ps
against sign-off's +33.2, and ``g_lane[3].u_collide_lane.square_ll[21]``
after the ECO (+30.5 ps). Release 1.3's first placement met the repair's
15 ps margin with less sizing (606 cells rebuilt, against 1,474), and the
layout holds 581 more hold buffers; about 140 of them lie on the stream
inputs, and the rest were not traced.

The start-to-start interval reads 4.79 because the bench's four-byte
STEP_CYCLES read shifts its STATUS polls, as in run 28. The mutant that
survives in the count's full test cannot be reached from the ports
(verification record, section 2.4).

4. Clock skew
=============

``make clock-skew`` on the ECO database reads the skew over all ``clk``
registers at 35.3 ps (244.9 to 280.2 ps at SS), against sign-off's 38.8;
the difference is extraction, as run 28 section 7 found. The early end is
collide-lane registers on leaves with one buffer after their clock gate
(``g_lane[4].u_collide_lane.pop_4[2]``, ``g_lane[1].u_collide_lane.cu[19]``),
and the late end the write-back packer's queue 0 entry registers
(``u_writeback_packer.g_queue[0].g_entry[1].data[13]``), whose branch has two
buffers after its gate: that group of 234 sinks arrives at 276.0 ps on
average, against 261.9 to 266.3 ps for the others. These are the ends that
run 17 found in release 1.0; no new register sets them. ``ring_clk`` has
6.2 ps of skew over its 246 registers. The port registers lie within 14.1
ps of their clock's mean at SS, inside the limit of 41.7 ps that sign-off
applies to ``clk`` and the 30 ps of the specification.

5. Own checks
=============

On both layouts: the scan-shift check (chains of 1,685 flops and one of 246,
0 wrong bits), the Vt check (SLVT 10.23% closed, 3.76% and RVT 82.66% after
the ECO), the floorplan check (12,041 scan flops on chains, 152 spare flops
off them with a tied clock) and ``make check-spares`` on the ECO layout (80
spare flops within 40 um of the control registers, 1,503 spare and tie
cells at 2.38%, tap buffers and clock spares within 5 um of their
registers).

6. Release run
==============

``make signoff THREADS=6 SIGNOFF_ARGS=--release`` ran on a clean clone of
commit 26f7cbb beside the locked files. Its final and ECO DEFs are byte for
byte those of the recorded runs. The sign-off runs ended:

.. code-block:: text

    SIGNOFF PASS lbm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL lbm_engine_vt (not signed off): 29 passed; failed: goals; not applicable:
        antenna, rebuilt, levels, faults

The ECO fails only on the leakage goal of section 2, which the release bars
refuse although ``signoff/pending`` lists it. The own checks then ran in the
same clone: the four-state reset check, the scan-shift check on both
netlists (0 wrong bits), the Vt checks, the floorplan checks of both
layouts, ``make check-spares``, the hand-off views with ``make
check-handoff`` (LEF, GDS, Liberty, both SDCs and SPEF pass) and ``make
check-liberty`` (every arc within 5 ps at SS, TT and FF; worst setup +4.00
ps at SS) all passed. ``make check-lane-cells`` failed at 21,493 cells
against 19,588, as listed. The target then failed on the ECO's verdict.
