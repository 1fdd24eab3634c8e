==============================================================
Run 41: release 1.5.1, spare places and utilization
==============================================================

.. ---------------------------------------------------------------------------
.. 41_layout_1_5_1.rst : synthesis effort, spare plan, port buffers, sign-off
.. ---------------------------------------------------------------------------

1. Synthesis area by unit
=========================

Release 1.5's first placement filled 53.52% of the core against 53.5%
(run 39). ``make synth-units`` on release 1.4 (209a0b9) and release 1.5
(2d09ebf), with the medium effort of both, gave the areas below in um2 of
standard cells. The RTL changed only in the two SRAM wrappers and the
neighbor fetch, which hold the ten gates.

================================  ============  ============  ========
 unit                              release 1.4   release 1.5    change
================================  ============  ============  ========
 ``u_gather_xbar``                       712.1         724.1     +12.0
 ``g_lane[*].u_collide_lane``          2,938.4       2,945.8      +7.4
 ``u_moments``                           824.3         831.0      +6.7
 ``g_bank[*].u_pop_bank``                475.1         477.3      +2.2
 ``u_bank_arbiter``                      790.1         791.9      +1.8
 top level                                79.9          81.4      +1.5
 ten other units                       2,421.9       2,425.7      +3.8
 sum of units                          8,242.0       8,277.2     +35.2
 flat build                            8,191.7       8,225.0     +33.3
================================  ============  ============  ========

The growth lies in units whose text did not change, so it is the draw of
the medium build, which follows the order in which the gates are met. Its
own estimate met the clock by 1 ps on release 1.5 against 4 ps on release
1.4, and the latest path moved from the force constants to the lanes. Three
other seeds of the same text gave 16,427.0, 16,424.1 and 16,408.1 um2 with
the macros, against 16,480.7 at seed 0, the second and third missing the
clock by 32 and 53 ps by the estimate. High effort, which also builds at
medium and keeps the better, gave:

.. code-block:: text

    Note: [FLOW-047] lbm_engine: the build of effort 3 goal balanced stands; effort 2 goal balanced rates 1.2% worse
    Note: [FLOW-040] 52829 cells, 12041 of them registers, area 16281.2; the clock of 833 ps is met with 2 ps to spare

That is 199.5 um2 and 3,252 cells less than release 1.5 (d56ea63), with
the same registers. With the units kept, the medium build rates 9.6%
better and stands, so the unit table of release 1.5.1 is that of release
1.5. This was the first of the three attempts that the floorplan row
allowed, and it met the target.

======================================== ============= ============= =============
 figure                                   release 1.4   release 1.5   release 1.5.1
======================================== ============= ============= =============
 synthesized cells                        55,764        56,071        52,819
 standard cell area, flat build (um2)     8,191.7       8,225.0       8,025.5
 first placement                          53.42%        53.52%        52.91%
 routed layout                            --            54.97%        54.30%
======================================== ============= ============= =============

The routed figure of release 1.5.1 is the cells, taps and macros of the
closed DEF over the core (18,128.3 of 33,384.2 um2).

2. Spare places
===============

Against release 1.4's first placement, release 1.5's placer had put the
five collide lanes in another order: lane 0's register centre moved from
y = 42.6 to 103.2 um, lane 2's from 96.3 to 58.3 and lane 3's from 104.2 to
46.6, while every other unit of more than 20 registers moved by 2 to 14 um.
The tap groups in the lanes moved by 21 to 94 um and the stream port
groups by 3 to 43 um. ``make spare-plan`` on release 1.5.1's first
placement and its register slack wrote the places again (1dee96f): 15
control islands, 44 general islands and 23 tap islands, 12 of them for the
groups with the least slack and 11 for control groups under 150 ps. The
first placement with them gave (``make check-spares``):

.. code-block:: text

    PASS  76 spare flops within 40 um of the step control, arbiter slots and ring registers, at least 64
    PASS  1466 spare and tie cells, 2.61% of 56093 placed cells without taps and fill, within 1.5% to 3%
    PASS  23 tap buffers within 5 um of their register groups
    PASS  2 clock spares within 5 um of the ring registers (BUFx12_ASAP7_75t_L 0.6 um, BUFx8_ASAP7_75t_L 1.0 um)

============================================= ========================= =====================
 figure                                        release 1.5 (run 39)      release 1.5.1
============================================= ========================= =====================
 tap spares within 5 um of their groups        9 of 28 (farthest 91.4)   23 of 23
 tap and control islands                       28, 16                    23, 15
 spare and tie cells                           1,503                     1,466
 spare area                                    178.3 um2                 173.9 um2
============================================= ========================= =====================

The check passes on the first placement and on the routed closed and ECO
layouts (the ECO at 2.53% of its 57,967 placed cells).

3. Ring port buffers and the Liberty views
==========================================

The first layout of the new netlist and spare plan passed sign-off for
both configurations (closed +28.2 ps, ECO +26.5 ps at 1.3372 mW), but
``make check-liberty`` failed at SS:

.. code-block:: text

    ring in               setup      18                      6.45
    FAULT liberty SS: ring_in_data[4] setup rise from ring_clk: view 219.39 ps, block 212.95 ps
    check_liberty SS: 1 faults

The ring pins lie at x = 16 to 40 um on the south edge and the ring node
50 to 80 um east of them. ``ring_in_data[4]`` ran 80.5 um to an INVx1, and
its pin slew at the constraints' driver was 60 ps, where the setup table
of the view rises by 9 ps between two index points. The model writer's
pessimism where the ring inputs meet (integration notes, section 5.4)
grows with that wire. Setting an input transition on all inputs in the
view's session left the view unchanged. A port buffer beside each ring
input pin (5748ffd), tried in a copy of the tree, gave:

.. code-block:: text

    ring in               setup      18                      0.19
    SS worst setup: +3.40 ps over 304 arcs
    check_liberty SS: pass

The buffers moved the closed layout's repair, whose setup at SS on the
layout tool's extraction rose from +27.6 to +36.4 ps. That layout is
release 1.5.1's.

4. Vt ECO margins
=================

The first ECO of the new layout, with release 1.5's margins of 26.8 and
6.7 ps, read +26.6 ps by its own timing, but sign-off's slack check gave
+24.63 ps, below the +26.2 ps goal. ``make eco-slack-compare`` on that ECO
(run 35's method):

.. code-block:: text

    scene check  endpoints    least   median     most  sign-off less the ECO's timing, ps
    ss    setup       2422    -2.59     0.23    20.59
          least at u_stream_port.g_out_entry[3].entry[60]$_DFF_P_/D (sign-off 47.31 ps)
    ss    hold        1422    -2.66    -0.00    30.48
    ff    hold       18071    -4.04     0.00    38.28

Every endpoint that the ECO's timing read more than 0.24 ps above sign-off
lies in the stream port, behind the stream inputs, whose budgets each
timer places at a reference register of its own. The margins became 26.2
+ 2.59 + 0.25 = 29.1 ps for setup and 4.04 + 0.25 = 4.3 ps for hold. On the
ECO built with them the same comparison read -1.59 ps for setup and -4.04
ps for hold, which margins of 28.1 and 4.3 ps would hold, so 29.1 ps
covers both measurements.

============================ ================== ==================
 figure                       margins 26.8, 6.7  margins 29.1, 4.3
============================ ================== ==================
 ECO's own setup at SS        +26.6 ps           +28.9 ps
 sign-off setup at SS         +24.63 ps          +28.26 ps
 TT leakage, ECO's report     1.3314 mW          1.3322 mW
 TT leakage, sign-off         --                 1.3365 mW
============================ ================== ==================

5. Record runs
==============

The record runs (``--record``) of the closed layout (DEF c4264f89, MD5)
and the ECO (DEF 0f099d2b) gave:

.. code-block:: text

    figures: ... synth_cells=52819 ... cell_area_um2=9541.5 wire_length_um=5.3118e+05 power_mw=72.246
        setup_slack_ns=0.037979 hold_slack_ns=0.000519 ...
    SIGNOFF PASS lbm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    goals leakage_power_mw | 1.3365 (at most 1.34)
    goals setup_slack_ns | 0.028258 (at least 0.0262)
    SIGNOFF PASS lbm_engine_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================ ========================= ========================= =========================
 figure                           1.5 closed (run 39)       1.5.1 closed              1.5.1 ECO
================================ ========================= ========================= =========================
 setup, func, SS / TT / FF        +29.1 / +168.6 / +237.8   +38.0 / +180.7 / +244.3   +28.3 / +166.7 / +238.0
 hold, func, SS / TT / FF         +13.1 / +6.2 / +1.5       +11.3 / +6.7 / +0.5       +11.5 / +6.7 / +0.6
 setup and hold, shift            +427.6, +1.5              +453.2, +0.5              +434.7, +0.6
 slew, worst SS / TT / FF (ns)    0.244 / 0.158 / 0.146     0.268 / 0.173 / 0.125     0.268 / 0.173 / 0.125
 clock pin slew, TT               34.1 ps                   34.1 ps                   34.1 ps
 clock skew; port registers       27.1; 11.2 ps             30.0; 9.4 ps              30.0; 9.4 ps
 register skew, clock tree stage  19.5 ps                   18.3 ps                   as closed
 cell area                        9,763.12 um2              9,541.47 um2              9,541.47 um2
 wire length                      550 mm                    531 mm                    531 mm
 power on the workload            72.961 mW                 72.246 mW                 71.890 mW
 sequential, combinational        10.66, 6.96 mW            10.52, 6.82 mW            10.39, 6.59 mW
 clock, SRAM                      5.12, 50.22 mW            4.67, 50.24 mW            4.66, 50.24 mW
 TT leakage                       1.384 mW                  1.396 mW                  1.3365 mW
 static IR drop, worse rail       0.84%                     0.65%                     0.65%
 SLVT share; RVT share            10.64%; --                12.88%; --                3.68%; 81.88%
================================ ========================= ========================= =========================

Power, leakage, IR drop and the SRAM paths rest on the typical-only SRAM
models and are estimates. The clock skew over all registers at sign-off is
30.0 ps, against 27.1 ps in release 1.5; the bound of 28 ps holds at the
clock tree stage (18.3 ps), as section 6.1 of the specification sets it.

``make sram-paths`` on the closed layout and the ECO:

======= ================ ================ ============== ========= ============ ===========
 corner  write offset     read offset      in setup       in hold   read setup   read hold
======= ================ ================ ============== ========= ============ ===========
 FF      -44.3 to -8.8    -43.0 to -8.9    470.4 / 421.6  11.8      522.6        122.3
 SS      -72.3 to -6.4    -72.4 to -13.3   238.5 / 93.3   86.3      505.3        73.3
 TT      -55.0 to -7.8    -53.5 to -10.6   387.1 / 302.3  39.5      518.7        105.9
======= ================ ================ ============== ========= ============ ===========

The input setup is given for the closed layout and the ECO; the other
columns are the same in both. Every SRAM clock pin leads its writers at
FF, SS and TT, and the groups meet their margins (input setup at SS 93.3
ps on the ECO against 50.2).

The own and hand-off checks on both layouts passed: ``sim-x``, scan shift
on both netlists, the Vt shares, the floorplan check (52.91% at the first
placement), the spare check on the first placement and both layouts,
``make sram-paths`` on both, ``make handoff check-handoff`` and ``make
check-liberty`` (worst setup +3.40, +2.67 and -3.07 ps at SS, TT and FF,
worst hold -2.93, -2.47 and +2.80 ps). ``make check-lane-cells`` fails at
21,479 cells against 19,588 and is listed.

6. Hold buffers
===============

``make hold-trace`` on the closed layout with the record run's SPEF and
instance power gave:

.. code-block:: text

    hold_trace: 206 hold buffers, stream input minimum delay 181, other input minimum delay 0,
        SRAM output hold 0, SRAM input hold 0, scan shift 15, clock skew 2, short path 0, repair margin 8

=============================== ===================== =====================
 cause                           release 1.5 (run 39)  release 1.5.1
=============================== ===================== =====================
 stream input minimum delay      223                   181
 SRAM output hold                0                     0
 SRAM input hold                 0                     0
 scan shift                      20                    15
 clock skew                      0                     2
 repair margin                   18                    8
 all                             261                   206
 area, um2                       23.26                 17.21
 power, uW                       14.2                  9.6
=============================== ===================== =====================

Both goals are met: at most 500 buffers and at most 50 that the margin
rule takes out.

7. Routing congestion
=====================

``make congestion`` (dd34f77) reads the use of every gcell and signal
layer from the route stage's global routing of the closed layout, tracks
taken by wires and by blockages over the tracks that the layer offers. It
failed on the placed database, which holds no gcell grid (``congestion:
build/flow/place/lbm_engine.odb holds no gcell grid; it was not globally
routed``, exit 1), and its drawer failed on a line it could not read. The
map is ``doc/images/congestion_1_5_1.png`` (dark blue unused, green half,
yellow 80%, red full, grey blocked under the macros and the keep-out).

========================================= ======= ======= ======= ======= ======= ======= =======
 region, use of tracks                     M2      M3      M4      M5      M6      M7      all
========================================= ======= ======= ======= ======= ======= ======= =======
 die outside macros and keep-out           35.1%   19.7%   23.8%   21.1%   28.1%   18.9%   24.7%
 centre band (crossbar)                    50.2%   33.1%   43.5%   33.9%   49.6%   31.8%   40.3%
 bank channels, four (least, most)         24-37%  7-27%   23-25%  11-34%  22-34%  10-32%  16-31%
 neighbor macro channel                    39.5%   23.5%   25.1%   27.1%   28.8%   25.7%   28.6%
 lane half (east of the banks)             32.0%   13.2%   15.3%   13.6%   19.2%   11.1%   17.9%
========================================= ======= ======= ======= ======= ======= ======= =======

No gcell is over its capacity on any layer. The full table is written to
``build/flow/congestion/congestion.rst``. The first drawing took the
keep-out's edge gcells, whose upper layers carry wires, for open ones; the
map and the table above are drawn with the keep-out read from the layout's
obstructions, which moved the lane half from 18.0% to 17.9%.

8. Not run or uncertain
=======================

* The lane cell count stays at 21,479 against 19,588 and is listed.
* The ECO's setup margin rests on two measurements on this layout. The
  difference on the stream input paths follows the reference registers
  that each timer picks, and moved by 1 ps between the two ECOs.
* Hold at FF is +0.5 ps on the closed layout and +0.6 ps on the ECO,
  against +1.5 and +1.6 ps in release 1.5.
* The first layout of section 3 was not kept beyond its figures.
