==============================================================
Run 43: compact derivative, first floorplan
==============================================================

.. ---------------------------------------------------------------------------
.. 43_compact_layout_a.rst : first layout of the compact derivative
.. ---------------------------------------------------------------------------

1. Floorplan and first placement
================================

The derivative takes release 1.5.1's netlist in the outline of the
specification, section 11.1 (219.024 x 136.890 um, 491 rows of 3,976
sites), with the engine's macro arrangement settings (floorplan a). The
first placement without spares (``make place VARIANT=compact``) filled
61.41% of the core. ``make spare-plan VARIANT=compact`` then wrote 14
control, 44 general and 24 tap islands and the clock spares, and the
placement with them gave:

.. code-block:: text

    PASS  utilization at first placement 62.01% (59369 instances, 17649.1 of 28463.3 um2), 62.00% at the freeze, at most 62.5%
    PASS  die 219.024 x 136.890 um, aspect 1.6000, target 1.60 +-0.2%
    PASS  93 spare flops within 40 um of the step control, arbiter slots and ring registers, at least 64
    PASS  1441 spare and tie cells, 2.58% of 55954 placed cells without taps and fill, within 1.5% to 3%
    PASS  24 tap buffers within 5 um of their register groups

Placed timing at SS with scan, the clock gates, OCV and uncertainty on the
placement estimate read +27.2 ps (engine +28.3 ps). The 264 west pins lie
on M4 tracks, 0.48 um apart at the least (review finding D5). The
placement picture shows the cells spread over the whole core, the lanes
reaching from the east edge to the moments at the east bank pair, and no
empty band north or south of the lanes.

2. Clock tree and global route
==============================

The clock tree stage bounded the register tree's skew at 23.3 ps against
28 ps (engine 18.3 ps) and read +24.7 ps of setup. Global routing ran with
no overflow and read +26.3 ps, so detailed routing started. ``make
congestion VARIANT=compact`` on the route stage's global routing gave, in
use of tracks:

========================================= ======= ======= ======= ======= ======= ======= =======
 region                                    M2      M3      M4      M5      M6      M7      all
========================================= ======= ======= ======= ======= ======= ======= =======
 die outside macros and keep-out           41.2%   24.2%   29.3%   25.3%   33.2%   23.3%   29.7%
 engine (run 41)                           35.1%   19.7%   23.8%   21.1%   28.1%   18.9%   24.7%
 centre band (crossbar)                    50.2%   31.2%   44.9%   33.3%   50.4%   31.7%   40.1%
 engine (run 41)                           50.2%   33.1%   43.5%   33.9%   49.6%   31.8%   40.3%
 bank channels, four (least, most)         35-41%  14-29%  25-31%  17-33%  25-43%  15-31%  22-33%
 neighbor macro channel                    47.5%   49.0%   31.8%   53.6%   36.2%   53.2%   45.6%
 lane half (east of the banks)             37.9%   17.0%   18.0%   16.2%   20.6%   14.3%   21.4%
========================================= ======= ======= ======= ======= ======= ======= =======

No gcell is over its capacity. The band's use stayed at the engine's 40%,
where the plan had expected about 62% on M2 and M6 by scaling the band's
averages (section 11.5): the placer put the crossbar's cells over the
whole band and the channels, and its horizontal wires became shorter with
the smaller core. The neighbor macro channel carries the most, 45.6%, with
its vertical layers at 49% to 54%.

3. Routed layout and sign-off
=============================

The route stage and the routed hold repair closed the layout with +35.2 ps
at SS on the layout tool's extraction. Sign-off of the closed derivative
(``signoff run signoff/lbm_engine_compact.toml``) passed every check but
the record, which has no row for a new configuration until a run with
``--record``:

.. code-block:: text

    record run | runs/signoff.csv has no row for lbm_engine_compact: run once with --record, and commit it
    SIGNOFF FAIL lbm_engine_compact (not signed off): 28 passed; failed: record

The record run that followed wrote the rows and gave the same figures:

.. code-block:: text

    SIGNOFF PASS lbm_engine_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================== ========================= =========================
 figure                         engine 1.5.1 closed       derivative closed
============================== ========================= =========================
 die                            236.736 x 147.960 um      219.024 x 136.890 um
                                (35,027 um2)              (29,982 um2)
 core; rows                     33,384 um2; 532           28,463 um2; 491
 first placement; routed        52.91%; 54.30%            62.01%; 63.74%
 wire length                    531 mm                    576 mm
 setup, func, SS / TT / FF      +38.0 / +180.7 / +244.3   +40.1 / +171.2 / +235.4
 hold, func, SS / TT / FF       +11.3 / +6.7 / +0.5       +9.7 / +5.4 / +1.9
 setup, shift, SS               +453.2                    +488.0
 slew, worst SS / TT / FF (ns)  0.268 / 0.173 / 0.125     0.248 / 0.171 / 0.140
 clock pin slew, TT             34.1 ps                   34.8 ps
 clock skew; port registers     30.0; 9.4 ps              36.6; 11.9 ps
 cell area                      9,541.47 um2              9,567.35 um2
 power on the workload          72.246 mW                 72.878 mW
 sequential, combinational      10.52, 6.82 mW            10.68, 7.04 mW
 clock, SRAM                    4.67, 50.24 mW            4.95, 50.22 mW
 TT leakage                     1.396 mW                  1.395 mW
 IR drop, VDD; VSS              0.65%; --                 0.90%; 0.58%
 hold buffers (cells)           206                       260
 SLVT share at closure          12.88%                    12.29%
============================== ========================= =========================

Power, leakage, IR drop and the SRAM paths rest on the typical-only SRAM
models and are estimates. The derivative's goals all hold: die 29,982 um2
against 30,000, power 72.878 mW against 73.69, setup +40.1 ps against
+26.2, cell area 9,567.35 um2 against 9,808, IR drop 0.90% against 1.8%,
and the intervals of 4.15 and 4.79. The wire grew by 45 mm, 8%, on the
denser core, and the clock power by 0.28 mW.

``make sram-paths VARIANT=compact`` on the closed derivative:

======= ================ ================ ========== ========= ============ ===========
 corner  write offset     read offset      in setup   in hold   read setup   read hold
======= ================ ================ ========== ========= ============ ===========
 FF      -37.9 to -13.8   -38.1 to -14.1   490.4      18.1      532.7        128.3
 SS      -62.8 to -17.3   -69.1 to -21.4   200.2      93.3      516.2        75.8
 TT      -46.7 to -15.1   -49.2 to -16.7   389.8      48.4      529.1        111.0
======= ================ ================ ========== ========= ============ ===========

Every SRAM clock pin leads its writers at FF, SS and TT by 13.8 ps at the
least, and every group meets its margin (review finding D7).

4. Vt ECO
=========

The engine's ECO, with its margins of 29.1 and 4.3 ps, on the closed
derivative (``make eco VARIANT=compact``) read 1.3296 mW at TT by its own
report. Its sign-off run, which wrote the configuration's record rows,
gave:

.. code-block:: text

    goals leakage_power_mw | 1.3337 (at most 1.34)
    goals setup_slack_ns | 0.028949 (at least 0.0262)
    SIGNOFF PASS lbm_engine_compact_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================== ========================= =========================
 figure                          engine 1.5.1 ECO          derivative ECO
=============================== ========================= =========================
 setup, func, SS / TT / FF       +28.3 / +166.7 / +238.0   +28.9 / +164.9 / +232.4
 hold, func, SS / TT / FF        +11.5 / +6.7 / +0.6       +12.0 / +8.0 / +2.5
 slew, worst SS / TT / FF (ns)   0.268 / 0.173 / 0.125     0.248 / 0.171 / 0.141
 power on the workload           71.890 mW                 72.499 mW
 sequential, combinational       10.39, 6.59 mW            10.53, 6.81 mW
 clock, SRAM                     4.66, 50.24 mW            4.94, 50.22 mW
 TT leakage                      1.3365 mW                 1.3337 mW
 SLVT share; RVT share           3.68%; 81.88%             3.17%; 81.87%
 IR drop, VDD                    0.65%                     0.90%
=============================== ========================= =========================

``make eco-slack-compare VARIANT=compact`` (run 35's method) on the
derivative's ECO:

.. code-block:: text

    scene check  endpoints    least   median     most  sign-off less the ECO's timing, ps
    ss    setup       2355    -0.31     0.22    20.58
    ss    hold        1384    -0.17     0.01    30.89
    ff    hold       17987    -4.93     0.00    38.20

By the method the derivative's margins would be 26.2 + 0.31 + 0.25 = 26.8
ps for setup and 4.93 + 0.25 = 5.2 ps for hold. The ECO was built with
the engine's 29.1 and 4.3 ps, so its hold margin is 0.9 ps short of the
derivative's measured difference; sign-off still reads hold met at every
corner (+2.5 ps at FF). The ECO was built again with the derivative's own
margins (``flow/variants/compact_eco.tcl``, 35ca70e), which its own timing
read at +26.6 ps and 1.3305 mW:

.. code-block:: text

    goals leakage_power_mw | 1.3345 (at most 1.34)
    goals setup_slack_ns | 0.02671 (at least 0.0262)
    SIGNOFF PASS lbm_engine_compact_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It reads +26.7 / +166.6 / +233.6 ps of setup and +10.4 / +8.0 / +2.3 ps of
hold at SS, TT and FF, 72.496 mW on the workload, 1.3345 mW of TT
leakage, SLVT 3.25% and RVT 82.02%, and it is the derivative's ECO. Its
margins were not measured a second time.

5. The engine
=============

After the variant's commits (up to 35ca70e), ``make final eco`` on the
engine redid every stage from the floorplan, since the settings file
changed, and rebuilt the closed DEF (c4264f89, MD5) and the ECO DEF
(0f099d2b) byte for byte as release 1.5.1's record runs had them (run 41).

6. Not run or uncertain
=======================

* The hold trace, the hand-off views with their checks, the scan shift
  simulation of the derivative's chains, the DRC seeds and a release run
  are not part of this run.
* No second floorplan was tried, since the first closed with no overflow
  and every goal met.
