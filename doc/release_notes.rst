==========================================================
LBM collide-and-stream engine: release notes
==========================================================

.. ---------------------------------------------------------------------------
.. release_notes.rst : releases of the block, their changes and figures
.. ---------------------------------------------------------------------------

``lbm_engine`` is released as a routed closed layout and its Vt leakage ECO,
both rebuilt by ``make signoff`` from the release commit. Release 1.2.1 is a
metal-only change of release 1.2 instead (section 4). The floorplan, the
1.6:1 outline, the ports and the abstract are the same in every release. A
release is signed off when ``make signoff SIGNOFF_ARGS=--release`` from a
clean clone beside the locked files gives SIGNOFF PASS for both layouts.
Power, leakage, IR drop and the paths through the SRAMs rest on the abstract,
typical-only SRAM models, and are marked as estimates in the tables.

The releases are listed below with the runs that hold their figures.

========= ========= ============== ============================================
 release   commit    runs           status
========= ========= ============== ============================================
 1.0       c93c267   14 to 16, 21   signed off
 1.1       b94022a   18 to 20, 22,  signed off
                     23
 1.2       e70c337   25 to 27       signed off
 1.2.1     37153e3   28, 29         not signed off, slew limit missed after
                                    three attempts
 1.3       26f7cbb   30 to 34       closed layout signed off, ECO misses a
                                    leakage goal below the all-RVT floor
 1.3.1     9ce2e7c   35 to 37       signed off
 1.4       209a0b9   38             ECO signed off, closed layout misses its
                                    power goal by 25 uW
 1.5       2d09ebf   39, 40         signed off; utilization and tap spare
                                    misses listed
 1.5.1     a936ecc   41, 42         signed off
 1.5.2     ba11823   44, 45         signed off
========= ========= ============== ============================================

1. Release 1.0
==============

1.1 Changes
-----------

Release 1.0 is the first released build of the full-size RTL at ``LANES`` =
5 on the frozen 1.6:1 outline, closed at 833.3 ps, with its Vt leakage ECO
on the routed database. The collide lanes take 23,045 cells in the unit
build (run 18).

1.2 Sign-off
------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean clone of
c93c267 gave SIGNOFF PASS for the closed layout (28 passed) and for the ECO
(29 passed), and every own and hand-off check passed (run 16). Nothing stood
on the pending list. No locked files stood beside that clone, so the lock
check did not apply there. It passed in runs 14 and 15 on the same files.
The Liberty views were checked for ports and arcs only. Sign-off's DRC later
judged 271 and 267 of the 360 windows of the two layouts over further seeds,
with 0 violations (run 21).

The figures of the release run are given below.

===================================== ================== ==================
 figure                                closed (run 16)    ECO (run 16)
===================================== ================== ==================
 setup, func, SS / TT                  +26.2 / +174.7     +20.1 / +163.3
                                       ps                 ps
 hold, func, FF                        +7.9 ps            +8.5 ps
 setup, shift, SS                      +396.9 ps          +396.9 ps
 synthesized cells, placed without     56,883, 62,390     same
 taps
 utilization, first placement, routed  53.45%, 55.43%     same
 clock skew, port registers off mean   41.8, 9.2 ps       --
 wire length                           549 mm             same
 SLVT, RVT share                       11.36%, 68.69%     3.89%, 81.45%
 power on the workload, estimate       90.94 mW           90.64 mW
 TT leakage, estimate                  1.400 mW           1.348 mW
 static IR drop, VDD, estimate         1.54%              1.54%
 router violations, DRC                0, 0               0, 0
===================================== ================== ==================

2. Release 1.1
==============

2.1 Changes
-----------

Release 1.1 forms the force constants of the lanes once in a shared unit,
which takes the lanes from 23,045 to 20,882 cells and from 3,916 to 3,584
flops (run 18). The clock tree is bounded at 30 ps and setup is repaired to
a 15 ps margin (run 19). Tree buffers beyond the outer M9 crossings of their
row are moved back between them, which brought the static drop from 2.126%
to 1.99% (run 20).

2.2 Sign-off
------------

Record runs of both configurations gave SIGNOFF PASS, and a ``make signoff
THREADS=12 SIGNOFF_ARGS=--release`` from a clean clone of b94022a gave
SIGNOFF PASS for the closed layout (29 passed) and the ECO (30 passed) (run
20). Two items stood on the pending list. The lanes and the shared unit took
21,381 cells against a goal of 19,588, and the Liberty views were off the
block's own setup timing by up to +7.47 ps at SS against a 5 ps tolerance
(runs 20 and 22). The second is a fault of the model writer (run 23). The
layouts were judged for DRC on the default draw only.

The figures of release 1.1 are given below.

===================================== ================== ==================
 figure                                closed (run 20)    ECO (run 20)
===================================== ================== ==================
 setup, func, SS / TT / FF             +31.1 / +176.6     +26.6 ps
                                       / +239.9 ps
 hold, func, FF                        +6.8 ps            +6.8 ps
 setup, shift, SS                      +408.5 ps          --
 collide-lane cells, shared force      20,882, 499        same
 unit, unit build
 synthesized cells, placed without     55,862, 60,992     same
 taps
 utilization, first placement, routed  52.87%, 54.63%     same
 clock skew, port registers off mean   26.2, 11.7 ps      --
 wire length                           531 mm             same
 SLVT, RVT share                       12.08%, 66.38%     3.37%, 81.86%
 power on the workload, estimate       90.00 mW           89.66 mW
 TT leakage, estimate                  1.402 mW           1.340 mW
 static IR drop, VDD, estimate         1.99%              --
===================================== ================== ==================

3. Release 1.2
==============

3.1 Changes
-----------

Release 1.2 keeps the RTL of release 1.1 and adds 56 islands of spare cells
(1,176 spares and 112 tie cells, 147.8 um2) for fixes in the metal layers.
The power rails on M2 are doubled, which brings the static drop from 1.99%
to 0.85% (runs 25 and 27).

3.2 Sign-off
------------

Record runs of both configurations gave SIGNOFF PASS, and a ``make signoff
THREADS=10 SIGNOFF_ARGS=--release`` from a clean clone of e70c337 rebuilt
both DEFs byte for byte and gave SIGNOFF PASS for the closed layout (29
passed) and the ECO (30 passed) (run 27). The lane cell goal and the Liberty
views stayed on the pending list. Sign-off's DRC judged 251 of the 360
windows of each layout over ten seeds with 0 violations (run 26).

The figures of release 1.2 are given below.

===================================== ================== ==================
 figure                                closed (run 27)    ECO (run 27)
===================================== ================== ==================
 setup, func, SS                       +47.2 ps           +35.4 ps
 hold, func, FF                        +6.7 ps            +7.8 ps
 setup and hold, shift                 +459.6, +6.7 ps    +459.4, +7.8 ps
 synthesized cells, placed without     55,862, 62,185     same
 taps
 utilization, first placement, routed  53.31%, 55.33%     same
 clock skew, port registers off mean   32.2, 16.3 ps      same
 wire length                           535 mm             same
 SLVT, RVT share                       15.92%, --         3.14%, 83.38%
 node interval, start to start         4.15, 4.84         same
 coverage, lines and branches          100%, 100%         same
 mutants caught, all and control       29/30, 19/20       same
 spare flops within 40 um of the       51 (run 30)        same
 control registers
 DRC windows judged, no violation      251 of 360         251 of 360
                                       (run 26)           (run 26)
 Liberty setup, worst view less block  --                 +7.80 ps
 power on the workload, estimate       90.69 mW           90.14 mW
 sequential, combinational, clock,     10.78, 7.31,       10.56, 6.97,
 SRAM power, estimate                  4.70, 67.91 mW     4.69, 67.91 mW
 TT leakage, estimate                  1.436 mW           1.340 mW
 static IR drop, VDD and VSS,          0.85%, 0.54%       0.85%
 estimate
===================================== ================== ==================

4. Release 1.2.1
================

4.1 Changes
-----------

Release 1.2.1 adds the replay count to STEP_CYCLES bits 31:16 (the
specification, section 5.6, and the interface specification, section 3.2)
in the metal and via layers of release 1.2 alone. It uses 523 spares in 45 of
the base's 56 islands and reroutes 994 nets (run 28). The spares that it
uses are marked in yellow below, with the spares left in red (``make
picture-metal``, run 28).

.. image:: images/metal.png

The base is rebuilt from e70c337 under ``build/base-1.2/`` by ``make
metal-base``, the change under ``build/metal/`` by ``make metal``, and the
third attempt's spare repair by ``make metal-repair``. ``make
check-floorplan-metal`` and ``make metal-check-vt`` are the floorplan and Vt
checks of the changed layout, and ``make picture-metal`` draws its spares.
``make signoff-metal`` runs its sign-off and own checks for the record.

4.2 Sign-off
------------

The change meets setup, hold, equivalence, crossings and the frozen base,
but misses the 0.32 ns slew limit on 168 pins at SS (worst 0.595 ns) and 35
at TT, and one new ring-clock flop's clock pin slews 60.9 ps at TT against
60 (run 28). Its release run on a clean clone of 297b469, which adds only
documents and records to 37153e3, gave SIGNOFF FAIL on those two items (run 28,
section 6). The third attempt's spare repair left 67 pins at SS and 17 at
TT over the limit by the layout tool's report and the clock pin at 61.4 ps,
and setup fell to +3.3 ps (run 29). Free buffer-capable spares were lacking
in the control band, so the count went into the full-layer release 1.3
instead. Release 1.2.1 is not signed off, and both slew items stay on the
pending list with these figures. Windows with changed nets were judged for
DRC on the default draw only.

The figures of release 1.2.1 are given below.

===================================== ================== ==================
 figure                                1.2 ECO (run 27)   1.2.1 (run 28)
===================================== ================== ==================
 setup, func, SS / TT / FF             +35.4 ps (SS)      +34.9 / +169.3 /
                                                          +230.1 ps
 setup, shift, SS                      +459.4 ps          +243.0 ps
 hold, func and shift, FF              +7.8 ps            +7.8 ps
 slew over 0.32 ns, SS / TT / FF       none               168 / 35 / 0
                                                          pins
 clock skew, port registers off mean   32.2, 16.3 ps      38.0, 16.4 ps
 wire length                           535 mm             558.5 mm
 node interval, start to start         4.15, 4.84         4.15, 4.79
 mutants caught, all and control       29/30, 19/20       29/30, 18/20
 power on the workload, estimate       90.14 mW           90.44 mW
 TT leakage, estimate                  1.340 mW           1.340 mW
 static IR drop, worse rail, estimate  0.85%              0.85%
===================================== ================== ==================

The worst shift setup path is the count's crossing into the ring copy. The
skew rose to 38.0 ps at one clock leaf whose two new flops sat 25 um from
its buffer (run 28, section 7).

5. Release 1.3
==============

5.1 Changes
-----------

Release 1.3 lays out the head's RTL, the replay count included, afresh with
the spare plan of the specification, section 8.2. The plan holds 44 general
and 16 control islands, 28 tap buffers and two clock spares, 1,503 cells in
all (run 30). ``make spare-plan`` writes their places from a first
placement, and ``make check-spares`` checks the plan's figures on a layout.
They are drawn below on the ECO DEF (``make picture-spares``), with the
islands in red, their tie cells in blue, the tap buffers in magenta and the
clock spares in cyan.

.. image:: images/spares_1_3.png

5.2 Sign-off
------------

The closed layout gave SIGNOFF PASS (run 31). The ECO passed every check but
its leakage goal of 1.299 mW, set as in release 1.2 from the closed layout's
1.389 mW less 90 uW. That goal lies below the about 1.304 mW that the layout
reaches with every cell in RVT, and the ECO reached 1.343 mW, so the ECO
read SIGNOFF OPEN. A ``make signoff SIGNOFF_ARGS=--release`` from a clean
clone of 26f7cbb rebuilt both layouts byte for byte and gave SIGNOFF PASS
for the closed layout (29 passed) and SIGNOFF FAIL for the ECO on that goal
alone (29 passed). Every own and hand-off check passed but the listed lane
cell count (run 31, section 6). Release 1.3 is therefore not signed off as a
whole. The ECO's leakage above the RVT floor is broken down by cause in run
33, and ``make eco-leakage-floor`` gives the leakage of the layout with every
cell in RVT.

Sign-off's DRC judged 243 of the 360 windows of each layout over ten seeds
with no violation (run 32). The 117 windows not drawn lie mostly over
macros, in the keep-out or at the die's edges, and hold 2.3% of the cells.

The Liberty views of release 1.3 lie within the check's 5 ps tolerance at
every corner (worst setup offset +4.00 ps at SS, run 31), so the Liberty row
of releases 1.1 and 1.2 is off the pending list. The closed layout draws
0.28 mW less than release 1.2's, with the replay count's registers and their
own cones at 0.075 mW (``make power-share``) and the spares at 0.2 uW. The
ends of the 38.8 ps skew are the collide-lane and write-back packer branches
that run 17 found in release 1.0 (run 31, ``make clock-skew``). Every hold
buffer of the closed layout is traced by cause in run 34 (``make
hold-trace``).

The figures of release 1.3 are given below.

===================================== ================== ==================
 figure                                closed (run 31)    ECO (run 31)
===================================== ================== ==================
 setup, func, SS / TT / FF             +33.2 / +185.1     +30.5 / +172.4
                                       / +251.0 ps        / +244.5 ps
 hold, func, FF                        +7.1 ps            +7.1 ps
 setup and hold, shift                 +436.2, +7.1 ps    +436.1, +7.1 ps
 clock pin slew, TT                    31.4 ps            31.4 ps
 clock skew, port registers off mean   38.8, 14.1 ps      38.8, 14.1 ps
 synthesized cells, placed without     55,764, 63,162     same
 taps
 utilization, first placement, routed  53.42%, 55.40%     same
 cell area                             9,908.83 um2       same
 wire length                           545 mm             545 mm
 SLVT, RVT share                       10.23%, --         3.76%, 82.66%
 hold buffers, of them repair margin   2,936, 1,769       as closed
                                       (run 34)
 spare flops within 40 um of the       80 (run 30)        80
 control registers
 node interval, start to start         4.15, 4.79         4.15, 4.79
 coverage, lines and branches          100%, 100%         100%, 100%
 mutants caught, all and control       29/30, 18/20       29/30, 18/20
 DRC windows judged, no violation      243 of 360         243 of 360
                                       (run 32)           (run 32)
 power on the workload, estimate       90.41 mW           90.13 mW
 sequential, combinational, clock,     10.58, 7.11,       10.47, 6.93,
 SRAM power, estimate                  4.85, 67.88 mW     4.84, 67.88 mW
 TT leakage, estimate                  1.389 mW           1.343 mW
 static IR drop, worse rail, estimate  0.86%              0.86%
===================================== ================== ==================

6. Release 1.3.1
================

6.1 Changes
-----------

Release 1.3.1 keeps release 1.3's closed layout and replaces its Vt ECO. The
ECO's goal is release 1.2's signed-off 1.340 mW at TT. Its margins and guards
are derived in run 35, section 2: a setup margin of 27.0 ps that keeps
sign-off at or above the +26.2 ps goal, the port registers on the margins
alone, and the SRAM registers with the corner spread that the typical SRAM
model leaves out. The ECO times on OpenROAD's extraction of the closed
layout, which reads within 0.53 ps of sign-off, where the layout tool's own
extraction read up to 27 ps low (run 33).

6.2 Sign-off
------------

The first record run of the ECO failed only on release 1.3's pending row,
which the run had read before the row was taken off. The second gave
SIGNOFF PASS (29 passed, run 35). Sign-off's DRC judged the ECO over the ten
seeds of run 32 on the same 243 windows with no violation (run 36). A ``make
signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean clone of 9ce2e7c
rebuilt both DEFs as runs 31 and 35 recorded them and gave SIGNOFF PASS for
the closed layout (29 passed) and the ECO (30 passed). Every own and
hand-off check passed but the listed lane cell count (run 37).

The closed layout's figures are those of release 1.3 above, and its power
reads 90.413 mW in run 37. The ECO's figures are given below.

===================================== ================== ==================
 figure                                1.3 ECO (run 31)   1.3.1 ECO
===================================== ================== ==================
 setup, func, SS / TT / FF             +30.5 / +172.4     +26.8 / +164.1
                                       / +244.5 ps        / +239.6 ps
                                                          (run 35)
 hold, func, FF                        +7.1 ps            +7.1 ps (run 37)
 setup and hold, shift                 +436.1, +7.1 ps    +436.1, +7.1 ps
                                                          (run 35)
 slew                                  no pin over        no pin over
                                                          (run 35)
 SLVT, RVT share                       3.76%, 82.66%      3.10%, 83.17%
                                                          (run 37)
 DRC windows judged, no violation      243 of 360         243 of 360
                                       (run 32)           (run 36)
 Liberty setup, worst view less block  +4.00 ps at SS     +4.00 / +3.38 /
                                                          +2.14 ps at SS /
                                                          TT / FF (run 37)
 power on the workload, estimate       90.13 mW           90.10 mW (run 37)
 sequential, combinational, clock,     10.47, 6.93,       10.46, 6.92,
 SRAM power, estimate                  4.84, 67.88 mW     4.84, 67.88 mW
                                                          (run 35)
 TT leakage, estimate                  1.343 mW           1.3377 mW
                                                          (run 35)
 static IR drop, worse rail, estimate  0.86%              0.86% (run 35)
===================================== ================== ==================

7. Release 1.4
==============

7.1 Changes
-----------

Release 1.4 lays out the same RTL again. Each SRAM clock pin now leads the
registers that write it by at least 10 ps at FF (the specification, section
6.1), so that no SRAM input needs a hold buffer. Hold is repaired after
routing on OpenROAD's extraction with a margin of 1.4 ps, instead of on
placement estimates (the specification, section 9). The hold buffers fell
from 2,936 to 322, of which 21 are not needed at sign-off's figures (``make
hold-trace``), and the cell area from 9,908.83 to 9,751.44 um2. The plan was
reviewed before the release (the design review, section 11). The Vt ECO's
margins were measured again on the new layout, 26.75 ps for setup and 6.9
ps for hold (run 38, section 7).

7.2 Sign-off
------------

The record runs were made at commits cfd06a3 (closed layout) and 86fe3c8
(ECO). The closed layout gave SIGNOFF FAIL on its power goal alone, 90.325
mW against 90.30, which three attempts did not close (run 38, section 6).
The goal stands on the pending list with its best figure and cause. The ECO
gave SIGNOFF PASS (29 passed) with 1.3383 mW of TT leakage and +26.5 ps of
setup. Sign-off's DRC judged the ECO over the ten seeds with no violation on
240 of the 360 windows. A ``make signoff THREADS=8 SIGNOFF_ARGS=--release``
from a clean clone of 209a0b9 rebuilt both DEFs as the record runs had them
and gave SIGNOFF FAIL for the closed layout on the listed power goal alone
(28 passed) and SIGNOFF PASS for the ECO (30 passed). Every own and
hand-off check passed but the listed lane cell count (run 38, section 8).
Release 1.4 is therefore not signed off as a whole. The register tree's skew
rose from 38.8 to 44.9 ps and is not bounded by the flow (the design review,
finding C8).

The three power attempts are given below (run 38, section 6). Power is an
estimate.

=== ===================================================== ===========
 #   method                                                power
=== ===================================================== ===========
 1   routed repair without padding, SRAM lead lowered      90.324 mW
     from 20 to 10 ps
 2   power recovery pass after the clock tree stage's      not judged
     setup repair, which changed no cell
 3   setup margin of the flow lowered from 15 to 10 ps     90.534 mW
=== ===================================================== ===========

The figures of release 1.4 are given below.

===================================== ================== ==================
 figure                                closed (run 38)    ECO (run 38)
===================================== ================== ==================
 setup, func, SS / TT / FF             +33.5 / +190.9     +26.5 / +169.4
                                       / +254.1 ps        / +242.9 ps
 hold, func, SS / TT / FF              +12.0 / +8.4 /     +16.5 / +8.5 /
                                       +1.8 ps            +2.1 ps
 setup and hold, shift                 +439.1, +1.8 ps    +439.1, +2.1 ps
 slew, worst at SS / TT / FF           0.237 / 0.166 /    0.237 / 0.166 /
                                       0.137 ns           0.137 ns
 clock pin slew, TT                    31.4 ps            31.4 ps
 clock skew, port registers off mean   44.9, 11.5 ps      44.9, 11.6 ps
 synthesized cells, placed without     55,764, 61,108     same
 taps
 utilization, first placement, routed  53.42%, 54.93%     same
 cell area                             9,751.44 um2       9,751.44 um2
 wire length                           544 mm             544 mm
 SLVT, RVT share                       10.83%, --         3.09%, 82.16%
 hold buffers, of them not needed      322, 21            as closed
 node interval, start to start         4.15, 4.79         4.15, 4.79
 DRC windows judged, no violation      72 on the          240 of 360 over
                                       default draw       ten seeds
 Liberty setup, worst view less block  --                 +4.66 / +3.74 /
                                                          +2.05 ps at SS /
                                                          TT / FF
 SRAM input setup at SS against 50.2   121.5 ps           96.5 ps
 ps, estimate
 power on the workload, estimate       90.325 mW          89.99 mW
 sequential, combinational, clock,     10.58, 7.00,       10.45, 6.80,
 SRAM power, estimate                  4.86, 67.88 mW     4.86, 67.88 mW
 TT leakage, estimate                  1.391 mW           1.3383 mW
 static IR drop, worse rail, estimate  0.85%              0.84%
===================================== ================== ==================

8. Release 1.5
==============

8.1 Changes
-----------

Release 1.5 gates each SRAM clock with the macro's own enable, through a
clock gate in each SRAM wrapper (the specification, sections 6.1, 7 and
7.1). The function and cycle behaviour are those of release 1.4, and an
assertion in each wrapper checks that the gated clock rises in exactly the
enabled cycles. The clock tree stage feeds each gate through a tap buffer
chosen by distance and the taps already on a net, bounds the register
tree's skew at 28 ps, and puts the tree builder's SLVT clock gates back to
LVT where the skew allows. The plan was reviewed before the layout (the
design review, section 12). The Vt ECO's margins were measured again on
the new layout, 26.8 ps for setup and 6.7 ps for hold (run 39).

8.2 Sign-off
------------

The record runs were made at commit 1da000a (run 39). Both layouts
gave SIGNOFF PASS: the closed layout with 28 checks passed at 72.961 mW
against its goal of 73.69 mW, and the ECO with 29 passed at 1.3304 mW of TT
leakage against 1.340 mW. The first gated layout's ECO had missed its
leakage goal at 1.3410 mW, and the third of three attempts, the clock gate
thresholds, closed it (run 39, section 4). The first placement fills
53.52% of the core against the floorplan check's 53.5%, and 19 of the 28
tap spares lie beyond 5 um of their register groups. Both are listed (the
specification, sections 8 and 8.2). Sign-off's DRC judged the ECO over the
ten seeds with no violation on 242 of the 360 windows. A ``make signoff
THREADS=8 SIGNOFF_ARGS=--release`` from a clean clone of 2d09ebf rebuilt
both DEFs as the record runs had them and gave SIGNOFF PASS for both
layouts (29 and 30 passed), with every own and hand-off check passing but
the listed misses (run 40). Release 1.5 is signed off.

The SRAM clock pin power, estimated at 72.69 mW from the enable fractions
of run 38 (the specification, section 7.1), is compared below with the
measured figures by group. Power is an estimate.

===================== ============== ==============
 group (mW)            release 1.4    release 1.5
===================== ============== ==============
 sequential            10.58          10.66
 combinational         7.00           6.96
 clock                 4.86           5.12
 SRAM                  67.88          50.22
 all                   90.325         72.961
===================== ============== ==============

The figures of release 1.5 are given below (run 39).

===================================== ================== ==================
 figure                                closed             ECO
===================================== ================== ==================
 setup, func, SS / TT / FF             +29.1 / +168.6     +26.6 / +161.1
                                       / +237.8 ps        / +232.8 ps
 hold, func, SS / TT / FF              +13.1 / +6.2 /     +14.2 / +6.3 /
                                       +1.5 ps            +1.6 ps
 setup and hold, shift                 +427.6, +1.5 ps    +427.5, +1.6 ps
 slew, worst at SS / TT / FF           0.244 / 0.158 /    0.244 / 0.158 /
                                       0.146 ns           0.147 ns
 clock pin slew, TT                    34.1 ps            33.9 ps
 clock skew, port registers off mean   27.1, 11.2 ps      27.1, 11.2 ps
 register skew at the clock tree       19.5 ps            as closed
 stage, SS
 synthesized cells                     56,071             same
 utilization, first placement, routed  53.52%, 54.97%     same
 cell area                             9,763.12 um2       9,763.12 um2
 wire length                           550 mm             550 mm
 SLVT, RVT share                       10.64%, --         2.59%, 82.21%
 hold buffers, of them not needed      261, 18            as closed
 node interval, start to start         4.15, 4.79         4.15, 4.79
 Liberty setup, worst view less block  --                 +4.34 / +3.73 /
                                                          +2.25 ps at SS /
                                                          TT / FF
 SRAM input setup at SS against 50.2   203.2 ps           124.6 ps
 ps, estimate
 power on the workload, estimate       72.961 mW          72.632 mW
 sequential, combinational, clock,     10.66, 6.96,       10.54, 6.76,
 SRAM power, estimate                  5.12, 50.22 mW     5.12, 50.22 mW
 TT leakage, estimate                  1.384 mW           1.3304 mW
 static IR drop, worse rail, estimate  0.84%              0.84%
===================================== ================== ==================

9. Release 1.5.1
================

9.1 Changes
-----------

Release 1.5.1 is a layout revision of release 1.5 with the same RTL,
testbench and outline. Synthesis runs at high effort, which gives 52,819
cells and 199.5 um2 less than release 1.5, so the first placement fills
52.91% of the core against the floorplan check's 53.5% (the
specification, sections 8 and 8.1). The spare places are planned again on
that first placement, so every tap spare stands within 5 um of its group,
and every full-layer release plans them again (section 8.2). Each ring
input drives a port buffer beside its pin, which brought the Liberty
views' worst ring input setup from +6.45 ps to +0.19 ps at SS
(integration notes, section 5.4). The Vt ECO's margins were measured again
on the new layout, 29.1 ps for setup and 4.3 ps for hold. ``make
congestion`` draws the routing congestion map of the closed layout.

9.2 Sign-off
------------

The record runs were made at commit a936ecc (run 41). Both layouts gave
SIGNOFF PASS: the closed layout with 28 checks passed at 72.246 mW against
its goal of 73.69 mW and +38.0 ps, and the ECO with 29 passed at 1.3365 mW
of TT leakage against 1.340 mW and +28.3 ps. Every own and hand-off check
passed but the listed lane cell count. Sign-off's DRC judged the ECO over
the ten seeds with no violation on 239 of the 360 windows. A ``make
signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean clone of a936ecc
rebuilt both DEFs as the record runs had them and gave SIGNOFF PASS for
both layouts (29 and 30 passed), with every own and hand-off check passing
but the listed lane cells, in 49 min 41 s (run 42). Release 1.5.1 is
signed off.

The figures of release 1.5.1 are given below against release 1.5 (run 41).
Power, leakage and IR drop are estimates.

===================================== ================== ================== ==================
 figure                                1.5 closed         1.5.1 closed       1.5.1 ECO
===================================== ================== ================== ==================
 setup, func, SS / TT / FF             +29.1 / +168.6     +38.0 / +180.7     +28.3 / +166.7
                                       / +237.8 ps        / +244.3 ps        / +238.0 ps
 hold, func, SS / TT / FF              +13.1 / +6.2 /     +11.3 / +6.7 /     +11.5 / +6.7 /
                                       +1.5 ps            +0.5 ps            +0.6 ps
 slew, worst at SS / TT / FF           0.244 / 0.158 /    0.268 / 0.173 /    0.268 / 0.173 /
                                       0.146 ns           0.125 ns           0.125 ns
 synthesized cells                     56,071             52,819             same
 utilization, first placement, routed  53.52%, 54.97%     52.91%, 54.30%     same
 cell area                             9,763.12 um2       9,541.47 um2       9,541.47 um2
 tap spares within 5 um                9 of 28            23 of 23           23 of 23
 hold buffers, of them not needed      261, 18            206, 8             as closed
 power on the workload, estimate       72.961 mW          72.246 mW          71.890 mW
 sequential, combinational, clock,     10.66, 6.96,       10.52, 6.82,       10.39, 6.59,
 SRAM power, estimate                  5.12, 50.22 mW     4.67, 50.24 mW     4.66, 50.24 mW
 TT leakage, estimate                  1.384 mW           1.396 mW           1.3365 mW
 SLVT, RVT share                       10.64%, --         12.88%, --         3.68%, 81.88%
 static IR drop, worse rail, estimate  0.84%              0.65%              0.65%
===================================== ================== ================== ==================

10. Release 1.5.2
=================

10.1 Changes
------------

Release 1.5.2 mends the result registers. MOMENTUM and STEP_CYCLES were
loaded at the done of every step, so with the host loop of specification
section 5.5 a step that ended before the finished step's result reads
replaced those results unseen. From release 1.5.2 each STATUS read that
finds done set copies the finished step's results into both registers,
which keep them until the next such read (interface specification, section
3.2; 8aa626d). The change adds no register. The testbench's ``results``
run, which reads each step's results after the next step has ended, fails
on release 1.5.1's RTL and passes on release 1.5.2's (verification record,
section 2.6). The stream port's coverage exclusion now matches only the
default arm of its state case, so a run that lost the malformed-opcode
packets would show the opcode decode's default arm as uncovered (run 44).
The interface and the specification give the port rules that read two
ways or were missing, with a latency bound for every crossing.

The mended netlist was laid out afresh on the same outline, pins and
supply, with the spare places planned again on its first placement (21 tap
islands, all within 5 um) and the Vt ECO at release 1.5.1's margins, which
a new measurement on this layout covers (run 44).

10.2 Sign-off
-------------

The record runs were made at commit c6eb162 (run 44). Both layouts gave
SIGNOFF PASS: the closed layout with 28 checks passed at 72.355 mW against
its goal of 73.69 mW and +32.2 ps, and the ECO with 29 passed at 1.3360 mW
of TT leakage against 1.340 mW and +28.9 ps. Every own and hand-off check
passed but the listed lane cell count (20,027 cells against 19,588).
Sign-off's DRC judged the ECO over the ten seeds with no violation on 238
of the 360 windows. A ``make signoff THREADS=8 SIGNOFF_ARGS=--release``
from a clean clone of ba11823 rebuilt both DEFs as the record runs had
them and gave SIGNOFF PASS for both layouts (29 and 30 passed), with every
own and hand-off check passing but the listed lane cells, in 54 min 52 s
(run 45). Release 1.5.2 is signed off.

The figures of release 1.5.2 are given below against release 1.5.1 (run
44). Power, leakage and IR drop are estimates.

===================================== ================== ================== ==================
 figure                                1.5.1 closed       1.5.2 closed       1.5.2 ECO
===================================== ================== ================== ==================
 setup, func, SS / TT / FF             +38.0 / +180.7     +32.2 / +180.7     +28.9 / +166.9
                                       / +244.3 ps        / +244.4 ps        / +234.7 ps
 hold, func, SS / TT / FF              +11.3 / +6.7 /     +12.7 / +6.5 /     +15.7 / +8.7 /
                                       +0.5 ps            +1.3 ps            +0.7 ps
 slew, worst at SS / TT / FF           0.268 / 0.173 /    0.237 / 0.165 /    0.242 / 0.165 /
                                       0.125 ns           0.153 ns           0.153 ns
 synthesized cells                     52,819             53,078             same
 utilization, first placement, routed  52.91%, 54.30%     52.98%, 54.35%     same
 cell area                             9,541.47 um2       9,557.70 um2       9,557.70 um2
 tap spares within 5 um                23 of 23           21 of 21           21 of 21
 hold buffers, of them not needed      206, 8             240, 9             as closed
 power on the workload, estimate       72.246 mW          72.355 mW          72.048 mW
 sequential, combinational, clock,     10.52, 6.82,       10.56, 6.83,       10.44, 6.65,
 SRAM power, estimate                  4.67, 50.24 mW     4.75, 50.21 mW     4.75, 50.21 mW
 TT leakage, estimate                  1.396 mW           1.385 mW           1.3360 mW
 SLVT, RVT share                       12.88%, --         11.06%, --         3.58%, 82.40%
 static IR drop, worse rail, estimate  0.65%              0.66%              0.66%
===================================== ================== ================== ==================
