==============================================================
Run 45: release 1.5.2, release run and DRC over ten seeds
==============================================================

.. ---------------------------------------------------------------------------
.. 45_release_1_5_2.rst : release run and DRC seeds of release 1.5.2
.. ---------------------------------------------------------------------------

1. Release run
==============

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean clone of
ba11823 beside the locked files took 54 min 52 s (3,292 s), with two DRC
runs beside it for most of that time. It rebuilt the closed DEF (4a034751,
MD5) and the ECO DEF (08380bdc) byte for byte as the record runs of run 44
had them, and gave:

.. code-block:: text

    SIGNOFF PASS lbm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lbm_engine_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

The target ended with status 0. Every own and hand-off check passed:
``sim-x``, scan shift on both netlists (0 wrong bits in every chain), the
Vt shares (closed SLVT 11.06%, ECO SLVT 3.58% and RVT 82.40%), the
floorplan check on both layouts (52.98% at the first placement against
53.5%), the spare check on the ECO (21 tap spares within 5 um), ``make
sram-paths`` on both layouts, ``make check-handoff`` and ``make
check-liberty`` (worst setup +3.71, +2.72 and -2.44 ps at SS, TT and FF).
The lane cell count, 20,027 against 19,588, fails and is listed, which the
target allows.

Release 1.5.2 is signed off at commit ba11823. The commits after it touch
only runs/, README.md and doc/.

2. DRC over ten seeds
=====================

Sign-off's DRC ran on the ECO layout of release 1.5.2 (the GDS of the
record runs, which the release run rebuilt from the same DEF) for the ten
seeds of run 42, two runs at a time (``signoff run
signoff/lbm_engine_vt.toml --only drc --seed N -j 3 --out ...``), beside
the record and release runs. Every run passed with 0 violations:

======= ========= =========== =======
 seed    time s    stock       result
                   markers
======= ========= =========== =======
 0       1,147     48,273      pass
 39      1,113     44,647      pass
 16      1,066     47,099      pass
 5       1,060     46,724      pass
 51      962       48,279      pass
 86      881       46,911      pass
 40      906       50,163      pass
 10      906       49,248      pass
 15      993       50,332      pass
 27      1,023     47,387      pass
======= ========= =========== =======

``make drc-windows`` over the ten runs (``flow/drc_windows.py`` on the ECO
GDS and the ten DRC folders) gave ``union: 238 of 360 squares``, against
239 in run 42. The 122 squares that no run judged, as column,row of the
24 by 15 grid from the south-west corner, are:

.. code-block:: text

    0,0 0,1 0,2 0,6 0,7 0,8 0,9 0,10 0,12 0,13 0,14 1,1 1,2 1,3 1,4 1,5 1,6 1,8 1,13 1,14
    2,4 2,7 2,9 2,14 3,3 3,7 3,8 3,14 4,14 5,5 5,6 5,7 5,9 5,10 5,11 5,13 5,14 6,14 7,0
    8,0 8,1 8,11 8,12 8,14 9,0 9,1 9,13 9,14 10,0 10,2 11,0 11,1 11,12 11,13 11,14 12,0
    12,1 12,2 12,3 12,10 12,11 12,12 12,13 12,14 13,0 13,1 13,2 13,10 13,11 13,12 13,13
    13,14 14,0 14,10 14,11 14,12 14,13 14,14 15,0 15,1 15,11 15,12 15,13 16,0 16,1 16,2
    16,11 16,12 16,13 16,14 17,0 17,1 17,2 17,13 17,14 18,0 18,1 18,14 19,0 19,13 19,14
    20,1 20,13 21,0 21,1 21,12 21,14 22,0 22,1 22,2 22,12 22,13 22,14 23,0 23,1 23,2
    23,3 23,5 23,9 23,10 23,13 23,14

They lie mostly along the die's edges, over the population banks' rows and
in the keep-out corner.

3. Not run or uncertain
=======================

* The DRC aim of 90% of the windows is not reached.
* The figures of run 44 (hold trace, congestion map, ECO margin
  measurement) rest on the record runs, which the release run rebuilt byte
  for byte and did not repeat.
