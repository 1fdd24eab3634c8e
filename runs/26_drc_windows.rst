==========================================================
Run 26: DRC of release 1.2 over further windows
==========================================================

.. ---------------------------------------------------------------------------
.. 26_drc_windows.rst : sign-off DRC with further seeds on the 1.2 layouts
.. ---------------------------------------------------------------------------

1. Runs
=======

Sign-off's DRC divides the die into 24 x 15 windows of 9.864 um (360 in all)
and runs its deck on 72 of them, drawn by the run's seed with a weight that
favours windows holding more signal wire. Release 1.1 was judged on the
default draw alone. This run judges the release 1.2 candidate on further
seeds, the closed layout and the threshold ECO side by side.

The layouts are the release 1.2 candidate built from the working tree at
commit 6c0c526, which holds the uncommitted release 1.2 changes. The closed
layout, the ECO layout and the synthesized netlist were copied from that
build, and every run below used the copy. Both layouts were later rebuilt in
the same working tree with the spare tie nets renamed. The rebuilt GDS files
were compared with the copies and differ only in the net names attached to
shapes, so the figures hold for them as well. The release run of commit
e70c337 (run 27) rebuilt both layouts from a clean clone, and their DEFs are
byte for byte those of the rebuilt working tree, so the figures are those of
release 1.2.

Seeds were first drawn cheaply. Each draw started the check and was stopped
once every window had been cut, before the deck ran::

    signoff run signoff/lbm_engine.toml --only drc --seed N -j 1 --out ...

The 105 seeds drawn this way (0 to 100 and 105 to 108, about two minutes
each) reach 333 of the 360 windows. Seed 0 was drawn on both layouts and gave
the same 72 windows. The ECO keeps every wire, so its draw follows the closed
layout's, and every judged run below cut the same windows as the draw of its
seed on both layouts. A set of seeds reaching 324 windows was found, but it
needs 39 seeds, which is 78 deck runs of 15 to 23 minutes each. The deck was
therefore run on the seeds in the order that adds the most windows not yet
judged, on both layouts, three runs at a time, as long as time allowed::

    signoff run signoff/lbm_engine.toml --only drc --seed N -j 3 --out ...
    signoff run signoff/lbm_engine_vt.toml --only drc --seed N -j 3 --out ...

2. Window naming
================

Sign-off's files do not state a window's box. The window GDS holds only
shapes, and the logs and command files name only files. A window GDS holds
every shape whose box touches the window widened by 0.6 um, copied whole,
and the nearest tap cell. Each window was therefore matched to the grid
square for which every routing shape (M2 to M9, V1 to V9) of the full GDS
that touches the widened square is in the window, and every routing shape of
the window touches it. Every window of every draw and run matched exactly one
square.

Run 21 named each window by the grid cell holding the centre of its smallest
layer box. Held against the exact match on seven seeds (504 windows), that
method named 5 windows wrongly. Each of them lies partly over a macro and
partly in its channel, and was named by the neighbouring square. In two seeds
the wrong name was that of another window of the same seed, so the seed
counted 71 windows. Run 21's window counts may therefore be off by about 1%.

3. Results
==========

Every run passed, with no marker outside the rules that stock blocks break
too. The two layouts gave the same marker count on every seed. The table
gives the windows added by each seed and the total judged, which is the
same for both layouts.

======= ============ ============== ============== ============= =============
 seed    new           judged         stock          closed (s)    ECO (s)
         windows       windows        markers
======= ============ ============== ============== ============= =============
 0       72            72             43,125         1,047         1,049
 39      51            123            41,852         1,141         1,133
 16      37            160            42,698         1,208         1,194
 5       26            186            41,265         1,158         1,122
 51      19            205            42,850         982           979
 86      16            221            42,042         898           1,149
 40      11            232            45,486         1,226         1,249
 10      7             239            43,174         1,288         1,275
 15      6             245            43,473         1,219         1,330
 27      6             251            44,783         1,365         1,353
======= ============ ============== ============== ============= =============

The closed and the ECO layout were each judged on 251 of 360 windows
(69.7%). The verdict lines were the same on every run, apart from the figures
given in the table::

    PASS  drc          3 of 3 items passed, 1046 s
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
            note: 43125 markers lie in 15 rules that stock blocks break too, and are not judged

Between them the runs put markers in 17 stock rules (14 to 17 in each run).
The most frequent are V5.M6.AUX.2, M8.W.2, V4.M5.AUX.2, V7.M8.AUX.2, M1.S.2
and LIG.S.4-5. Over all 20 runs V8.M8.EN.1 appeared twice and
GATE.ACTIVE.S.4 eight times.

4. Windows never drawn
======================

The 27 windows that none of the 105 draws reached are listed below. A window
is named by its column from the west edge and its row from the south edge.
Cells are logic cells. Fill counts fill, decap and tap cells. The signal
wire is the routed length of signal nets in the window, taken from the closed
layout's DEF. Keep-out is the 25 x 25 um north-east corner and channel the
10 um gap between two facing macros.

========= ===================== ===================================== ======= ====== ==========
 window    box x, y (um)          holds                                 cells   fill   wire (um)
========= ===================== ===================================== ======= ====== ==========
 0, 2      0.0, 19.7              west edge                             0       268    428
 0, 8      0.0, 78.9              west edge                             3       265    811
 1, 6      9.9, 59.2              west edge                             23      394    707
 1, 8      9.9, 78.9              west edge                             0       368    787
 2, 9      19.7, 88.8             NBR0 96%                              0       0      88
 3, 7      29.6, 69.0             NBR0 74%, channel 26%                 0       72     214
 4, 14     39.5, 138.1            north edge above NBR0 and NBR1        0       258    16
 8, 1      78.9, 9.9              bank 4 91%                            0       0      122
 8, 2      78.9, 19.7             bank 4 91%                            0       0      337
 11, 12    108.5, 118.4           bank 1 100%                           0       0      402
 13, 13    128.2, 128.2           bank 2 100%                           0       0      581
 16, 11    157.8, 108.5           bank 3 89%                            0       0      222
 16, 12    157.8, 118.4           bank 3 89%                            0       0      0
 16, 13    157.8, 128.2           bank 3 89%                            0       0      0
 16, 14    157.8, 138.1           bank 3 70%                            0       0      0
 17, 13    167.7, 128.2           east of bank 3                        0       324    0
 18, 14    177.6, 138.1           north edge                            0       261    0
 19, 0     187.4, 0.0             south edge                            0       264    20
 19, 14    187.4, 138.1           north edge                            0       262    0
 22, 0     217.0, 0.0             south edge                            0       276    0
 22, 14    217.0, 138.1           keep-out 100%                         0       0      0
 23, 0     226.9, 0.0             east edge                             0       261    0
 23, 1     226.9, 9.9             east edge                             0       321    0
 23, 2     226.9, 19.7            east edge                             0       325    0
 23, 5     226.9, 49.3            east edge                             6       310    73
 23, 10    226.9, 98.6            east edge                             0       331    0
 23, 13    226.9, 128.2           keep-out 100%                         0       0      0
========= ===================== ===================================== ======= ====== ==========

Ten of them lie over a macro and two in the keep-out. Twelve hold only fill,
decap and tap cells, and three hold a few logic cells (3, 23 and 6).

5. Not reached and not run
==========================

The aim of 90% (324 windows) was not reached. The 109 windows left unjudged
on each layout are 50 over a macro, 25 with logic cells, 22 with fill alone,
6 in a macro channel and 6 in the keep-out. 82 of them were drawn by seeds
that were not judged, and the 27 above were never drawn. The draw weights
windows by signal wire, so in the last seeds judged each 72-window run added
only six or seven windows. The remaining seeds of the 324-window set (29 more
on each layout, about 58 runs) were not run. The layouts rebuilt with the
renamed tie nets were compared with the judged copies but not judged
themselves. LVS and the other checks of sign-off were not part of this run.
