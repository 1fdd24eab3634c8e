==========================================================
Run 32: DRC of release 1.3 over further windows
==========================================================

.. ---------------------------------------------------------------------------
.. 32_drc_windows_1_3.rst : sign-off DRC with further seeds on the 1.3 layouts
.. ---------------------------------------------------------------------------

1. Runs
=======

Sign-off's DRC divides the die into 24 x 15 windows of 9.864 um (360 in all)
and runs its deck on 72 of them, drawn by the run's seed. Release 1.3 is laid
out afresh (run 31), so the windows judged for release 1.2 in run 26 say
nothing about it. The same ten seeds were therefore run again on both layouts
of release 1.3, the closed layout and the Vt ECO side by side.

Seed 0 is the default draw, judged inside the two sign-off runs of run 31.
The other nine seeds ran the DRC check alone, three runs at a time::

    signoff run signoff/lbm_engine.toml --only drc --seed N -j 3 --out ...
    signoff run signoff/lbm_engine_vt.toml --only drc --seed N -j 3 --out ...

Every report lists the same input hashes as run 31's sign-off (closed GDS
5d6aeab7, closed DEF 50eb4e6a, ECO GDS 75caa599, ECO DEF fcbaccfe), so all
twenty runs judged the layouts of release 1.3.

2. Window naming
================

The exact match of run 26, section 2, is now ``make drc-windows``. A window
is named by the grid square for which every routing shape (M2 to M9, V1 to
V9) of the full GDS that touches the square widened by 0.6 um is in the
window, and every routing shape of the window touches the widened square.
Every one of the 360 squares is tried. The target fails when a window matches
no square or more than one, or when two windows of one folder match the same
square::

    make drc-windows DRC_WINDOWS_GDS=build/eco/lbm_engine.gds \
        DRC_WINDOWS_DIRS="build/signoff/lbm_engine_vt/drc ..." \
        DRC_WINDOWS_DEF=build/flow/final/lbm_engine.def

Two properties of the files must be allowed for. The full GDS carries pins on
their own datatype and a window carries them on the drawing datatype, so every
datatype of a routing layer is read. A window also holds the LEF pins of the
SRAM macros, which sign-off adds because the macros have no layout, and the
full GDS lacks them. A shape of a window therefore need not be in the full
GDS, but it must touch the widened square.

Every window of the twenty runs matched exactly one square. The target was
shown to fail on two inputs that were kept out of the project, a window of
release 1.2.1's metal change and a window of seed 39 with one M3 shape
removed, both held against the closed layout of release 1.3::

    .../other: window0.gds matches 0 squares (none)
    .../cut: window5.gds matches 0 squares (none)
    make: *** [flow/checks.mk:76: drc-windows] Error 1

3. Results
==========

Every run passed with 0 violations. The verdict lines had the same form on
every run, apart from the figures in the table below::

    PASS  drc          3 of 3 items passed, 900 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
            note: 44258 markers lie in 15 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL lbm_engine (not signed off): 1 passed; not run: lock, design, bench, ...

Each seed drew the same 72 windows on both layouts, and the two layouts gave
the same marker count on every seed. The table gives the windows added by
each seed and the total judged, which is the same for both layouts. The times
of seed 0 are those of the DRC check within a whole sign-off run, which ran
other checks beside it.

======= ============ ============== ============== ============= =============
 seed    new           judged         stock          closed (s)    ECO (s)
         windows       windows        markers
======= ============ ============== ============== ============= =============
 0       72            72             46,786         1,136         1,447
 39      56            128            43,738         944           879
 16      35            163            46,366         982           934
 5       23            186            44,258         900           902
 51      16            202            46,260         943           951
 86      14            216            45,195         870           871
 40      10            226            47,558         934           900
 10      7             233            47,012         922           845
 15      6             239            48,118         873           821
 27      4             243            47,308         822           781
======= ============ ============== ============== ============= =============

The closed and the ECO layout were each judged on 243 of 360 windows
(67.5%), eight fewer than release 1.2 on the same seeds. The runs put
markers in 16 stock rules, 15 in every run but seed 15. Seed 15 added one
V8.M8.EN.1 marker at (106.5, 127.2) um on both layouts, which sign-off counts
among the stock rules. The most frequent are V5.M6.AUX.2, M8.W.2,
V7.M8.AUX.2, V4.M5.AUX.2, M1.S.2 and LIG.S.4-5.

4. Windows not judged
=====================

The 117 windows that none of the ten seeds reached are listed below. They are
the same on both layouts. A window is named by its column from the west edge
and its row from the south edge. Cells are logic cells, spares included, and
fill counts fill, decap and tap cells, each counted in the window that holds
its centre. The wire is the routed length of signal nets in the window, taken
from the closed layout's DEF. Shares are of the window's area. Bank N is a
population bank and NBR0 and NBR1 are the neighbor-list macros, channel is
the 10 um gap between two facing macros and keep-out is the 25 x 25 um
north-east corner. ``make drc-windows`` prints these figures when
``DRC_WINDOWS_DEF`` is given.

========= ===================== ===================================== ======= ====== ==========
 window    box x, y (um)         holds                                 cells   fill   wire (um)
========= ===================== ===================================== ======= ====== ==========
 0, 0      0.0, 0.0              south and west edges                  0       203    143
 0, 1      0.0, 9.9              west edge                             8       265    297
 0, 2      0.0, 19.7             west edge                             5       270    427
 0, 6      0.0, 59.2             west edge                             0       259    687
 0, 7      0.0, 69.0             west edge                             6       256    710
 0, 8      0.0, 78.9             west edge                             0       260    824
 0, 9      0.0, 88.8             west edge                             42      294    1079
 0, 10     0.0, 98.6             west edge                             67      334    1029
 0, 13     0.0, 128.2            west edge                             5       261    227
 0, 14     0.0, 138.1            north and west edges                  2       203    125
 1, 3      9.9, 29.6             cell rows                             121     414    833
 1, 4      9.9, 39.5             cell rows                             3       373    540
 1, 5      9.9, 49.3             cell rows                             4       368    672
 1, 6      9.9, 59.2             cell rows                             5       377    780
 1, 8      9.9, 78.9             cell rows                             43      372    935
 1, 13     9.9, 128.2            cell rows                             21      340    297
 1, 14     9.9, 138.1            north edge                            1       261    120
 2, 4      19.7, 39.5            NBR0 96%                              0       0      297
 2, 7      19.7, 69.0            NBR0 96%                              0       0      157
 2, 9      19.7, 88.8            NBR0 96%                              0       0      596
 2, 14     19.7, 138.1           north edge                            3       267    48
 3, 3      29.6, 29.6            NBR0 53%, channel 19%                 109     161    1544
 3, 7      29.6, 69.0            NBR0 74%, channel 26%                 4       75     396
 3, 8      29.6, 78.9            NBR0 74%, channel 26%                 9       76     451
 3, 14     29.6, 138.1           north edge                            0       233    0
 4, 14     39.5, 138.1           north edge                            0       258    0
 5, 5      49.3, 49.3            NBR1 100%                             0       0      516
 5, 6      49.3, 59.2            NBR1 100%                             0       0      545
 5, 7      49.3, 69.0            NBR1 100%                             0       0      396
 5, 9      49.3, 88.8            NBR1 100%                             0       0      1049
 5, 10     49.3, 98.6            NBR1 100%                             0       0      1157
 5, 11     49.3, 108.5           NBR1 80%                              1       40     957
 5, 13     49.3, 128.2           cell rows                             1       341    10
 5, 14     49.3, 138.1           north edge                            0       267    5
 6, 0      59.2, 0.0             south edge                            4       246    236
 6, 5      59.2, 49.3            NBR1 45%                              56      202    1668
 6, 14     59.2, 138.1           north edge                            19      239    213
 7, 0      69.0, 0.0             south edge                            19      325    402
 8, 0      78.9, 0.0             bank 4 71%                            0       0      291
 8, 1      78.9, 9.9             bank 4 91%                            0       0      61
 8, 11     78.9, 108.5           bank 0 91%                            0       0      1631
 8, 12     78.9, 118.4           bank 0 91%                            0       0      1042
 8, 14     78.9, 138.1           bank 0 71%                            0       0      903
 9, 0      88.8, 0.0             bank 4 61%, channel 17%               15      55     471
 9, 1      88.8, 9.9             bank 4 78%, channel 22%               2       73     566
 9, 13     88.8, 128.2           bank 0 78%, channel 22%               79      54     903
 10, 0     98.6, 0.0             bank 5 16%, channel 62%               43      214    641
 10, 2     98.6, 19.7            bank 5 21%, channel 79%               108     305    1498
 11, 0     108.5, 0.0            bank 5 78%                            0       0      520
 11, 12    108.5, 118.4          bank 1 100%                           0       0      384
 11, 13    108.5, 128.2          bank 1 100%                           0       0      581
 11, 14    108.5, 138.1          bank 1 78%                            0       0      431
 12, 0     118.4, 0.0            bank 5 38%, bank 6 40%                0       0      543
 12, 1     118.4, 9.9            bank 5 49%, bank 6 51%                0       0      443
 12, 2     118.4, 19.7           bank 5 49%, bank 6 51%                0       0      691
 12, 3     118.4, 29.6           bank 5 49%, bank 6 51%                0       0      843
 12, 10    118.4, 98.6           bank 1 23%, bank 2 24%                42      150    1404
 12, 11    118.4, 108.5          bank 1 49%, bank 2 51%                0       0      655
 12, 12    118.4, 118.4          bank 1 49%, bank 2 51%                0       0      472
 12, 13    118.4, 128.2          bank 1 49%, bank 2 51%                0       0      607
 12, 14    118.4, 138.1          bank 1 38%, bank 2 40%                0       0      452
 13, 0     128.2, 0.0            bank 6 78%                            0       0      633
 13, 1     128.2, 9.9            bank 6 100%                           0       0      618
 13, 2     128.2, 19.7           bank 6 100%                           0       0      796
 13, 3     128.2, 29.6           bank 6 100%                           0       0      933
 13, 4     128.2, 39.5           bank 6 48%                            151     203    1800
 13, 10    128.2, 98.6           bank 2 48%                            11      152    1201
 13, 11    128.2, 108.5          bank 2 100%                           0       0      675
 13, 12    128.2, 118.4          bank 2 100%                           0       0      479
 13, 13    128.2, 128.2          bank 2 100%                           0       0      616
 13, 14    128.2, 138.1          bank 2 78%                            0       0      516
 14, 10    138.1, 98.6           bank 2 9%, channel 39%                134     382    1285
 14, 11    138.1, 108.5          bank 2 18%, channel 82%               4       252    633
 15, 0     148.0, 0.0            bank 7 63%, channel 16%               11      81     242
 15, 1     148.0, 9.9            bank 7 80%, channel 20%               38      87     254
 15, 11    148.0, 108.5          bank 3 80%, channel 20%               2       104    209
 15, 12    148.0, 118.4          bank 3 80%, channel 20%               62      69     130
 16, 0     157.8, 0.0            bank 7 70%                            0       0      124
 16, 1     157.8, 9.9            bank 7 89%                            0       0      53
 16, 2     157.8, 19.7           bank 7 89%                            0       0      129
 16, 11    157.8, 108.5          bank 3 89%                            0       0      163
 16, 12    157.8, 118.4          bank 3 89%                            0       0      0
 16, 13    157.8, 128.2          bank 3 89%                            0       0      0
 16, 14    157.8, 138.1          bank 3 70%                            0       0      0
 17, 0     167.7, 0.0            south edge                            0       261    52
 17, 1     167.7, 9.9            cell rows                             0       324    47
 17, 2     167.7, 19.7           cell rows                             12      339    165
 17, 12    167.7, 118.4          cell rows                             38      358    154
 17, 13    167.7, 128.2          cell rows                             0       324    0
 17, 14    167.7, 138.1          north edge                            0       261    0
 18, 0     177.6, 0.0            south edge                            0       261    30
 18, 14    177.6, 138.1          north edge                            0       261    0
 19, 0     187.4, 0.0            south edge                            1       264    42
 19, 13    187.4, 128.2          cell rows                             0       324    0
 19, 14    187.4, 138.1          north edge                            0       262    0
 20, 13    197.3, 128.2          cell rows                             13      289    43
 21, 0     207.1, 0.0            south edge                            0       247    10
 21, 1     207.1, 9.9            cell rows                             0       310    1
 21, 14    207.1, 138.1          keep-out 53%                          0       174    0
 22, 0     217.0, 0.0            south edge                            0       276    12
 22, 1     217.0, 9.9            cell rows                             0       338    10
 22, 2     217.0, 19.7           cell rows                             50      356    170
 22, 11    217.0, 108.5          cell rows                             29      338    94
 22, 12    217.0, 118.4          keep-out 53%                          0       161    10
 22, 13    217.0, 128.2          keep-out 100%                         0       0      0
 22, 14    217.0, 138.1          keep-out 100%                         0       0      0
 23, 0     226.9, 0.0            south and east edges                  0       261    0
 23, 1     226.9, 9.9            east edge                             0       320    0
 23, 2     226.9, 19.7           east edge                             0       328    0
 23, 3     226.9, 29.6           east edge                             0       320    0
 23, 6     226.9, 59.2           east edge                             0       323    3
 23, 7     226.9, 69.0           east edge                             13      308    25
 23, 8     226.9, 78.9           east edge                             8       315    21
 23, 9     226.9, 88.8           east edge                             0       311    0
 23, 10    226.9, 98.6           east edge                             0       312    0
 23, 13    226.9, 128.2          keep-out 100%                         0       0      0
 23, 14    226.9, 138.1          keep-out 100%                         0       0      0
========= ===================== ===================================== ======= ====== ==========

Of the 117, 51 lie at least half over a macro, 6 at least half in the
keep-out and 3 mostly in a macro channel. The other 57 are cell rows, 32 of
them with logic cells and 25 with fill, decap and tap cells alone. Between
them the 117 windows hold 1,424 of the layout's 63,162 logic cells (2.3%)
and 48.8 mm of its 545.3 mm of signal wire (8.9%). Run 26's 27 windows that
no draw of release 1.2 reached are all here but two (8, 2 and 23, 5), which
seeds judged on release 1.3.

5. Not reached and not run
==========================

The aim of 90% (324 windows) was not reached, and 117 windows on each layout
are unjudged. No seed was drawn without its deck on release 1.3, so which of
the 117 windows further seeds would reach is not known. Run 26's draws were
made on release 1.2 and do not carry over. The ten seeds add fewer windows
as they go (seven, six and four in the last three), and the remaining seeds
of run 26's 324-window set (29 more on each layout) were not run. LVS and
the other checks of sign-off were not part of this run, and stand as run 31
recorded them.
