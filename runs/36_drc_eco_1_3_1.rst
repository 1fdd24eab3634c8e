==============================================================
Run 36: DRC of release 1.3.1's ECO over further windows
==============================================================

.. ---------------------------------------------------------------------------
.. 36_drc_eco_1_3_1.rst : sign-off DRC with nine further seeds on the 1.3.1 ECO
.. ---------------------------------------------------------------------------

1. Runs
=======

Release 1.3.1's Vt ECO (run 35) changes the cell masters of release 1.3's
closed layout and no wire. Its GDS was judged by sign-off's DRC on the
default draw (seed 0) in run 35's record run. The nine further seeds of runs
26 and 32 then ran the DRC check alone on the same ECO layout, two runs at a
time::

    signoff run signoff/lbm_engine_vt.toml --only drc --seed N -j 3 --out ...

for N in 39, 16, 5, 51, 86, 40, 10, 15 and 27. Every report lists the input
hashes of run 35's record run (ECO DEF abba71bf, ECO GDS 4e61ef71), so all
ten runs judged release 1.3.1's ECO layout.

2. Results
==========

Every run passed with 0 violations, in the same form as run 32::

    PASS  drc          3 of 3 items passed, 956 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
            note: 43738 markers lie in 15 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL lbm_engine_vt (not signed off): 1 passed; not run: lock, design, bench, ...

The windows were named by their grid squares with run 32's target, which
failed on no window::

    make drc-windows DRC_WINDOWS_GDS=build/eco/lbm_engine.gds \
        DRC_WINDOWS_DIRS="build/signoff/lbm_engine_vt/drc .../vt_39/drc ... .../vt_27/drc" \
        DRC_WINDOWS_DEF=build/flow/final/lbm_engine.def
    union: 243 of 360 squares
    squares not judged: 117

======= ============ ============== ============== ============= ===================
 seed    new           judged         stock          ECO (s)       run 32 ECO (s)
         windows       windows        markers
======= ============ ============== ============== ============= ===================
 0       72            72             46,786         1,256 [1]_    1,447
 39      56            128            43,738         956           879
 16      35            163            46,366         1,027         934
 5       23            186            44,258         974           902
 51      16            202            46,260         1,053         951
 86      14            216            45,195         981           871
 40      10            226            47,558         1,018         900
 10      7             233            47,012         996           845
 15      6             239            48,118         963           821
 27      4             243            47,308         974           781
======= ============ ============== ============== ============= ===================

.. [1] The time of the DRC check in run 37's release run, which ran the other
   checks beside it.

3. Against run 32
=================

The ten seeds drew windows with the same counts of new and judged windows
as on release 1.3's layouts, and every seed gave the same count of stock
markers as there. The union is the same 243 squares, and the 117 squares
not judged are those of run 32, section 4, square for square (compared as
sorted lists of the target's output and of run 32's table). The ECO adds no
violation in any judged window, and its unjudged windows are the ones
listed for release 1.3: 51 at least half over a macro, 6 at least half in
the keep-out, 3 mostly in a macro channel and 57 in cell rows, which hold
1,424 of the layout's 63,162 logic cells (2.3%).

4. Not reached
==============

The aim of 90% of the windows (324) was not reached, and 117 windows are
unjudged, as in run 32. No seed beyond the ten was run.
