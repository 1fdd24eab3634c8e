==============================================================
Run 38: release 1.4, SRAM clock lead and hold on sign-off's wires
==============================================================

.. ---------------------------------------------------------------------------
.. 38_layout_1_4.rst : hold repair plan, SRAM clock lead and their layouts
.. ---------------------------------------------------------------------------

1. Measurements on release 1.3
==============================

Release 1.3's closed layout (DEF 50eb4e6a) and sign-off's figures of its
release run (run 37) were the base. Each stage's hold timing was set
against sign-off's at FF, endpoint by endpoint, in sessions that load the
SS and FF corners as the stages do::

    make hold-error HOLD_ERROR_DB=<release 1.3 final database> \
        HOLD_ERROR_SIGNOFF=<run 37>/timing/func/FF/sta.tsv HOLD_ERROR_SPEF=<run 37>/parasitics/FF.spef

The figures are sign-off's slack less the stage's, in ps, over the 19,045
endpoints under 60 ps at sign-off. The last column is the margin that the
stage needs on the 9,725 endpoints under 30 ps, where a repair acts.

================================ ======== ======== ======== ======== ======== ============
 stage's timing                   least    1%       median   99%      most     under 30 ps
================================ ======== ======== ======== ======== ======== ============
 placement estimate               -35.56   -15.31   -0.54    12.28    38.57    35.81
 global route estimate            -22.38   -8.11    -0.56    10.72    36.23    16.23
 layout tool's extraction         -7.67    -3.97    -0.64    7.07     35.14    5.63
 OpenROAD's extraction            -5.99    -1.02    0.00     8.32     36.55    1.37
================================ ======== ======== ======== ======== ======== ============

OpenROAD's extraction, run as sign-off runs it (``eco/extract.tcl``), wrote
the same SPEF as sign-off's but for its date line. With the FF corner alone
it read at most 0.95 ps above sign-off over all endpoints. With both corners
the largest differences, up to 5.99 ps, lie on lane registers with 50 to
60 ps at sign-off. The placement estimate read the stream port's input
registers up to 35.6 ps above sign-off.

The SRAM path groups were read with ``flow/sram_paths.tcl`` on the same
database and sign-off's SPEF, one corner per session. The offset is the
SRAM clock pin's early arrival less the mean early arrival of its writers
or readers, and the slacks are the worst of each group, in ps. They rest on
the typical-only SRAM models and are estimates.

======= ================ ================ ========== ========= ============ ===========
 corner  write offset     read offset      in setup   in hold   read setup   read hold
======= ================ ================ ========== ========= ============ ===========
 FF      14.1 to 26.8     13.3 to 29.0     488.5      22.5      484.5        184.2
 SS      19.0 to 45.9     20.3 to 48.3     236.2      84.9      442.7        170.3
 TT      17.5 to 33.4     17.1 to 35.6     399.6      50.0      472.0        179.8
======= ================ ================ ========== ========= ============ ===========

Run 34's session tables, with the SRAM input paths' slack moved by a lead
at FF and by 1.24 and 1.66 times that at TT and SS, gave the buffers that
run 34's margin rule then takes out: 299 at 10 ps, 547 at 20, 718 at 30,
799 at 40 and all 820 at 50 ps or more over release 1.3's arrivals. The
worst input path needed the SRAM clock 5.4 ps ahead of its own launch
register to meet hold at FF without buffers.

2. Layouts
==========

Each layout was built from the commit named and judged by sign-off's slack
and electrical checks, and the last two also by its power check
(``signoff run ... --only slack,electrical,power --out ...``).

============================== ========== ========== ======== ======== ========= ===========
 layout                         commit     hold buf   margin   setup    hold FF   power mW
============================== ========== ========== ======== ======== ========= ===========
 release 1.3 (run 34)           26f7cbb    2,936      1,769    +33.2    +7.11     90.413
 first: lead 20 ps, padded      fa20361    736        429      +33.1    +6.37     90.359
 second: lead 10 ps, unpadded   6200ea4    320        --       +33.5    +0.28     90.324
 third: routed margin 1.4 ps    cfd06a3    322        21       +33.5    +1.76     90.325
============================== ========== ========== ======== ======== ========= ===========

* First layout. The SRAM leads reached 22.5 to 64.5 ps at FF, and no SRAM
  input needed a hold buffer. The routed repair met its 1.2 ps margin on
  its own figures at +6.4 ps: the layout tool's hold repair pads ends that
  already meet the margin, and it placed 456 buffers for 42 failing ends.
  Of the 736 buffers, 404 of those placed by the routed repair were
  margin. The review of section 11 of the design review was made on this
  layout.
* Second layout. The routed repair leaves ends that meet the margin
  unpadded (``tools/routed_hold_repair.tcl``), which took 41 buffers where
  the padded repair took 456 on the same database, and the lead came down
  to 10 ps. Sign-off read hold at +0.28 ps against the 1.2 ps that the
  repair's timing had read, which led to the margin of finding C1.
* Third layout, the release. The routed margin is 1.4 ps, the lead is read
  again at the end of the clock tree stage, and a round fails on router,
  antenna or setup faults. The clock tree stage reported:

.. code-block:: text

    g_bank\[0\].u_pop_bank.u_sram      lead   25.3 ps (ff)  writers   74  tap clknet_2_0_0_clk
    g_bank\[4\].u_pop_bank.u_sram      lead   10.7 ps (ff)  writers   74  tap clknet_3_1__f_clk
    u_index_fetch.u_nbr_bank_0.u_sram  lead   25.5 ps (ff)  writers  152  tap clknet_3_3__f_clk
    global route: wns 23.0 tns 0.0 hold -25.7
    hold_eco: on the extracted wires setup 32.5 ps, hold -25.3 ps, margin 1.4 ps
    hold_eco: on the extracted wires setup 32.5 ps, hold 2.7 ps, margin 1.4 ps
    hold_eco: hold met, final views written

The layout tool's setup repair in the clock tree stage also mends hold on
the placement estimate, to 0 ps (44 and 231 buffers), before the stage's
own hold repair at -12.3 ps, which then finds nothing (finding C2). A hold
margin given to the setup call changed no buffer count. The flow is
deterministic: the third layout rebuilt byte for byte.

3. Sign-off of the closed layout
================================

``signoff run signoff/lbm_engine.toml -j 8 --record`` on cfd06a3 passed 27
checks and failed the goals on power alone:

.. code-block:: text

    fail power_mw: 90.325 (at most 90.3)
    figures: ... cell_area_um2=9751.4 wire_length_um=5.4439e+05 power_mw=90.325
        setup_slack_ns=0.033476 hold_slack_ns=0.001758 ...
    SIGNOFF FAIL lbm_engine (not signed off): 27 passed; failed: goals

The power row was listed in the pending list after this run, which the run
had read before it, so the closed layout now reads as open on that goal.

=========================== ========================== ==========================
 figure                      release 1.3 (run 31)       release 1.4
=========================== ========================== ==========================
 setup, func, SS / TT / FF   +33.2 / +185.1 / +251.0     +33.5 / +190.9 / +254.1
 hold, func, SS / TT / FF    +18.5 / +12.8 / +7.1       +12.0 / +8.4 / +1.8
 slew, worst SS / TT / FF    0.238 / 0.169 / 0.138 ns   0.237 / 0.166 / 0.137 ns
 clock pin slew, TT          31.4 ps                    31.4 ps (limit 60)
 clock skew                  38.8 ps                    44.9 ps
 port registers off mean     14.1 ps                    11.5 ps
 IR drop, VDD                0.86%                      0.85%
 cell area                   9,908.83 um2               9,751.44 um2
 power on the workload       90.41 mW                   90.325 mW
=========================== ========================== ==========================

Shift mode reads the same hold at each corner and setup of +439.1 ps at
SS. Power and IR drop rest on the abstract SRAM models and are estimates.

4. Hold buffers
===============

``make hold-trace`` on the closed layout with the record run's SPEF and
instance power gave, against run 34:

.. code-block:: text

    hold_trace: 322 hold buffers, stream input minimum delay 280, other input minimum delay 0,
        SRAM output hold 0, SRAM input hold 0, scan shift 20, clock skew 1, short path 0, repair margin 21

=============================== ===================== =====================
 cause                           release 1.3 (run 34)  release 1.4
=============================== ===================== =====================
 stream input minimum delay      328                   280
 SRAM output hold                0                     0
 SRAM input hold                 820                   0
 scan shift                      19                    20
 clock skew                      0                     1
 repair margin                   1,769                 21
 all                             2,936                 322
 area, um2                       242.80                28.47
 power, uW                       219.3                 17.0
 TT leakage, nW                  300.2                 41.3
=============================== ===================== =====================

Before routing 278 buffers were placed (242 stream, 17 scan, 19 margin),
and after it 44 (38 stream, 3 scan, 1 skew, 2 margin). Both goals are met:
at most 1,500 buffers (322) and at most 250 margin buffers (21). The
estimated savings of a minimum input delay are in the integration notes,
section 5.5.

5. Hold timing and SRAM paths on the new layout
===============================================

``make hold-error`` on the closed layout against its own sign-off figures
read OpenROAD's extraction at most 1.17 ps above sign-off on the 9,769
endpoints under 30 ps, which asks 1.42 ps. The 1.4 ps margin is 0.02 ps
under that, inside the 0.25 ps tolerance that it carries, and sign-off
reads +1.76 ps. The placement estimate reads 11.56 ps below sign-off at the
99th percentile (12.28 on release 1.3).

``make sram-paths`` on the record run's SPEF gave:

======= ================ ================ ========== ========= ============ ===========
 corner  write offset     read offset      in setup   in hold   read setup   read hold
======= ================ ================ ========== ========= ============ ===========
 FF      -42.9 to -11.9   -43.7 to -7.8    442.1      13.6      520.8        125.0
 SS      -81.8 to -20.9   -79.4 to -15.7   121.5      90.1      507.9        71.8
 TT      -56.9 to -15.2   -56.9 to -10.7   330.1      41.4      518.5        106.0
======= ================ ================ ========== ========= ============ ===========

Every group meets its margin: input setup at SS 121.5 ps against 50.2,
input hold at SS 90.1 against 24, read setup at SS 507.9 against 109.2 and
read hold at FF 125.0 against 40. The check was seen to fail on a copy of
the SS table with one input hold set to 10 ps (``input hold at SS ... 10.0
against 24.0 MISSED``, exit 1), and the session on a SPEF of another
layout (``8508 drivers partly annotated ... which belongs to another
layout``). ``hold_error.py`` was seen to fail on a table cut short, and
the hold stage, given the routed database before its repair as the round
after the last, stopped with ``hold_eco: hold at -25.3 ps after the last
repair, under the 1.4 ps margin`` (exit 1). The stage's router, antenna and
setup checks and the clock tree stage's bounds on the lead were not seen
to fail.

6. Power attempts
=================

The closed layout misses its power goal of 90.30 mW. Against release 1.3
the hold buffers draw 0.202 mW less, the tree drivers of the SRAM taps
about 19 uW more, and logic and repair buffers about 98 uW more. The
setup repair in the clock tree stage rebuilt 1,360 cones of logic, where
release 1.3's rebuilt 138. Three attempts were made:

=== ============================================================ ===========
 #   method                                                       power mW
=== ============================================================ ===========
 1   routed repair without padding, and the lead lowered from     90.324
     20 to 10 ps so that no SRAM taps the first tree level
 2   a power recovery pass after the setup repair in the clock    not judged
     tree stage; the layout tool's table changed no cell
 3   setup margin of the flow lowered from 15 to 10 ps, in a      90.534
     clone with its own build (setup +31.6 ps)
=== ============================================================ ===========

The goal stays in the pending list with the released layout's 90.325 mW
and its cause. Power rests on the abstract SRAM models and is an estimate.

7. ECO, DRC and hand-off views
==============================

The Vt ECO's margins were measured again on the new layout by run 35's
method: the ECO's own timing set against sign-off's of the ECO layout
(``make eco-slack-compare`` with a slack-only sign-off run). On the
endpoints under 60 ps it read setup at most 0.29 ps above sign-off and hold
at most 6.61 ps above it, so the setup margin is 26.2 + 0.29 + 0.25 =
26.75 ps and the hold margin 6.61 + 0.25 = 6.9 ps (86fe3c8). The ECO then
read 1.3346 mW in the layout tool's report, and its record run gave:

.. code-block:: text

    figures: ... cell_area_um2=9751.4 power_mw=89.988 setup_slack_ns=0.026497 hold_slack_ns=0.002077
    SIGNOFF PASS lbm_engine_vt: 29 passed

TT leakage is 1.3383 mW against the goal of 1.340, with 82.16% RVT and
3.09% SLVT. Setup is +26.5 / +169.4 / +242.9 ps at SS / TT / FF, hold
+16.5 / +8.5 / +2.1 ps, slew at most 0.237 / 0.166 / 0.137 ns and clock
pin slew 31.4 ps at TT, with no new violation.

Sign-off's DRC ran on the nine further seeds of runs 32 and 36, two runs at
a time (``signoff run signoff/lbm_engine_vt.toml --only drc --seed N -j 3
--out ...``), beside the record run's default draw. Every run passed with
0 violations:

======= ========= =========== =======
 seed    time s    stock       result
                   markers
======= ========= =========== =======
 0       1,177     47,497      pass
 39      976       44,563      pass
 16      1,021     46,433      pass
 5       931       45,360      pass
 51      980       47,704      pass
 86      1,013     45,602      pass
 40      1,096     48,412      pass
 10      1,038     47,672      pass
 15      997       48,639      pass
 27      1,014     47,729      pass
======= ========= =========== =======

``make drc-windows`` over the ten runs gave ``union: 240 of 360 squares``
and ``squares not judged: 120``, against 243 and 117 in run 36. The same
command on run 36's folders and release 1.3.1's GDS gave 243 again. The
draws differ by layout: squares 9,14, 14,12, 14,13, 14,14 and 15,13 (bank
0, bank 2 and its channel, bank 3) were judged in run 36 and not here, and
13,3 and 23,13 here and not there. The 120 unjudged squares hold 1,185 of
the 61,108 placed cells (1.9%). The aim of 90% of the windows was not
reached.

``make handoff check-handoff`` built the views from the new ECO and passed
(LEF, GDS, Liberty, SDC of both modes, SPEF), and ``make check-liberty``
passed at every corner with a worst setup offset of +4.66 ps at SS,
+3.74 ps at TT and +2.05 ps at FF against the 5 ps tolerance. The views
give clk to m_axis_tvalid as 464.7, 330.9 and 254.0 ps.

8. Release run
==============

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean clone of
209a0b9 beside the locked files took 63 min 49 s, with two DRC runs beside
it. It rebuilt the closed DEF (ba165895) and the ECO DEF (69d92455) byte for
byte as the record runs had them, and gave:

.. code-block:: text

    fail power_mw: 90.325 (at most 90.3) [open: release 1.4 reads 90.325 mW ...]
    SIGNOFF FAIL lbm_engine (not signed off): 28 passed; failed: goals
    SIGNOFF PASS lbm_engine_vt: 30 passed

The release bars refuse the listed power goal, so the closed layout, and
with it release 1.4 as a whole, is not signed off. Every own and hand-off
check passed but the listed lane cell count: scan shift on both netlists
with 0 wrong bits, the Vt shares, the floorplan check on both layouts, the
spare check, ``make sram-paths`` on both layouts (the ECO's input setup at
SS 96.5 ps against 50.2), ``make check-handoff`` and ``make
check-liberty``.

9. Not run or uncertain
=======================

* The lead is judged on the clock tree stage's estimate, and at sign-off
  it came 2 to 14 ps larger. A choice of tap by distance was not tried.
* The register tree's skew rose from 38.8 to 44.9 ps and is not bounded
  by the flow.
* The savings of section 1 and of the integration notes are estimates
  from slack alone.
* The second layout's power run and the first layout's partial runs were
  not kept beyond the figures given here.
