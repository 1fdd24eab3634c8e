==============================================================
Run 33: what holds release 1.3's ECO above the RVT floor
==============================================================

.. ---------------------------------------------------------------------------
.. 33_leakage_reasons_1_3.rst : leakage of the 1.3 ECO by cause, before 1.3.1
.. ---------------------------------------------------------------------------

1. Runs
=======

Release 1.3's Vt ECO leaks 1.343 mW at TT at sign-off (run 31), and the
all-RVT floor of its layout is about 1.304 mW. Before any setting of the
ECO was changed, the ECO database of release 1.3 was rebuilt from the
committed files (its DEF matched run 31's byte for byte, md5 ed513067, at
4 and at 8 threads) and read in two ways:

.. code-block:: text

    make eco-leakage-reasons THREADS=4
    make eco-slack-compare THREADS=8 ECO_ENDPOINTS_DB=<release 1.3 ECO database>

``make eco-leakage-reasons`` (commit 38d55a4, with release 1.3's settings
and the layout tool's extraction) loads the ECO database with the ECO's own
corners, modes, extraction and floors, and sorts every cell left at SLVT or
LVT as the sweep does. Each candidate is then taken to its RVT twin alone,
timed at every scene, and put back, and the first reason that holds it is
written down. The run checks that the database leaves with the flavours it
came with. The leakage above each cell's RVT twin is sign-off's per-instance
TT leakage of run 31 times one less the ratio of the twin's state-free
library leakage to the cell's. That ratio is an estimate, since sign-off's
figures follow the cell states of the workload.

2. Leakage above the floor by cause
===================================

The cells of the ECO leak 54.03 uW at sign-off (RVT 7.24, LVT 11.89, SLVT
34.90 uW) and would leak 8.83 uW all at RVT, a floor of 1.298 mW with the
SRAMs' 1.289 mW. The table gives the 45.20 uW between the two by what
keeps each cell off RVT. The setup margin of the ECO was 20 ps, raised to
the closed layout's worst slack plus the tolerance (27.73 ps), and its
lowest step 5 ps above that, so no cell with less than 32.73 ps was tried.

============================== ======= ====== ====== ========== ============
 cause                          cells   SLVT   LVT    now (uW)   above RVT
============================== ======= ====== ====== ========== ============
 clock tree, never tried          962    103    859      8.60        8.28
 dont_touch, never tried            2      0      2      0.01        0.01
 untimed, never tried              42      1     41      0.03        0.03
 no RVT twin                        0      0      0      0.00        0.00
 150/30 ps guard, port             24      2     22      0.16        0.15
 150/30 ps guard, SRAM             66      7     59      0.39        0.37
 slew share (0.50)                 36      1     35      0.06        0.05
 setup below zero at RVT         1,381    694    687     16.05       15.75
 setup margin (27.73 ps)         8,208  1,496  6,712     21.03       20.11
 hold below zero at RVT             0      0      0      0.00        0.00
 hold margin (15 ps)                0      0      0      0.00        0.00
 limit margin (0.10)                0      0      0      0.00        0.00
 under the last 5 ps step          21      0     21      0.01        0.01
 pass alone, refused in batch     213     68    145      0.46        0.44
 all                           10,955  2,372  8,583     46.79       45.20
============================== ======= ====== ====== ========== ============

Three quarters of the leakage above the floor sits on setup. 15.75 uW is on
cells that miss setup outright at RVT, and 20.11 uW on cells that would
keep positive slack but fall under the margin. A cell was judged at RVT
alone, so an SLVT cell of either group may still take LVT. The margin's
share falls off slowly with the slack that the cells keep at RVT:

========================================== =========================
 setup slack of the cell alone at RVT        leakage above RVT (uW)
========================================== =========================
 25 ps and more                               0.58
 20 ps to 25 ps                               2.33
 15 ps to 20 ps                               4.41
 0 ps to 15 ps                               12.80
 below 0 ps                                  15.75
========================================== =========================

The clock tree holds 8.28 uW, of which 6.0 uW is in its 103 SLVT cells, all of them clock gates.
The ECO leaves the tree as built, and the configuration's [frozen] list
keeps it: a check run of sign-off's frozen group on a copy of the ECO DEF
with one clock gate taken from SLVT to LVT failed on clock_tree (1 change).
The guards of the port and SRAM registers hold only 0.52 uW, the hold
margin and the slew share almost nothing.

3. The ECO's timing against sign-off's
======================================

``make eco-slack-compare`` writes the ECO's endpoint slack for every
endpoint under 120 ps at SS and FF and sets it against sign-off's
endpoint table of run 31. On the endpoints under 60 ps at sign-off:

======================= =========== ========= ========= =========
 check                   endpoints   least     median    most
======================= =========== ========= ========= =========
 setup at SS               1,766      -0.13      9.75     26.96
 hold at SS                1,099      -8.20     -0.87      5.67
 hold at FF               18,546      -7.09     -0.64     35.14
======================= =========== ========= ========= =========

The figures are sign-off's slack less the ECO's, in ps. The ECO's timing
reads setup at most 0.13 ps above sign-off's (at the stream port's request
gate enable) and most endpoints 10 ps below it, and reads hold up to 8.2 ps
above. The script's own comment had given 0.5 to 17 ps and 7 ps.

The difference lies in the wires. On the worst path at SS the layout tool's
extraction gives the launch register's output net 5.08 fF against
sign-off's 4.99 fF, and the path 27.83 ps of slack against 30.5 ps. An
extraction with coupling, written to a SPEF and read back, gave the same
figures as ``-for_timing`` to the hundredth, with or without the cuts'
resistance of the kit's wire estimates. The same database timed on
sign-off's SPEF read 29.997 ps. OpenROAD's extraction, run as sign-off runs
it (``eco/extract.tcl``), was then compared in the same way. With its SPEF
read before the constraints, so that the port budgets count from the mean
clock arrival on the extracted wires, and again after them:

======================= =========== ========= ========= =========
 check                   endpoints   least     median    most
======================= =========== ========= ========= =========
 setup at SS               1,766      -0.53      0.41     17.47
 hold at SS                1,099      -0.44      0.00      6.06
 hold at FF               18,546      -5.99      0.00     36.54
======================= =========== ========= ========= =========

Read after the constraints alone, the stream port's ``packet_active`` read
2.49 ps above sign-off's setup. On the closed layout against its own
sign-off run the least setup difference was -0.04 ps (306 endpoints) and
the least FF hold difference -5.99 ps. An extraction without -for_timing
that was not read back left the timer without wire loads and read setup
50 ps above sign-off, and was dropped.

4. Not run
==========

* The per-cell leakage above RVT rests on the library's state-free figures
  scaled to sign-off's instance leakage, and is an estimate.
* Each cell was judged alone at RVT. What a group of swaps does together is
  known only from the ECO itself.
* The SRAMs' leakage comes from their abstract models and is an estimate.
