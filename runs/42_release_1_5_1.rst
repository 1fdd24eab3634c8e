==============================================================
Run 42: release 1.5.1, release run and DRC over ten seeds
==============================================================

.. ---------------------------------------------------------------------------
.. 42_release_1_5_1.rst : release run and DRC seeds of release 1.5.1
.. ---------------------------------------------------------------------------

1. Release run
==============

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean clone of
a936ecc beside the locked files took 49 min 41 s (2,981 s), with two DRC
runs beside it. It rebuilt the closed DEF (c4264f89, MD5) and the ECO DEF
(0f099d2b) byte for byte as the record runs of run 41 had them, and gave:

.. code-block:: text

    SIGNOFF PASS lbm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lbm_engine_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

The target ended with status 0. Every own and hand-off check passed:
``sim-x``, scan shift on both netlists, the Vt shares (closed SLVT 12.88%,
ECO SLVT 3.68% and RVT 81.88%), the floorplan check on both layouts
(52.91% at the first placement against 53.5%), the spare check on the ECO
(23 tap spares within 5 um), ``make sram-paths`` on both layouts, ``make
check-handoff`` and ``make check-liberty`` (worst setup +3.40, +2.67 and
-3.07 ps at SS, TT and FF). The lane cell count, 21,479 against 19,588,
fails and is listed, which the target allows.

Release 1.5.1 is signed off at commit a936ecc. The commits after it touch
only runs/, README.md and doc/.

2. DRC over ten seeds
=====================

Sign-off's DRC ran on the ECO layout of release 1.5.1 for the nine further
seeds of runs 32 to 40, two runs at a time (``signoff run
signoff/lbm_engine_vt.toml --only drc --seed N -j 3 --out ...``), beside
the record run's default draw (seed 0, run 41). Every run passed with 0
violations:

======= ========= =========== =======
 seed    time s    stock       result
                   markers
======= ========= =========== =======
 0       892       45,601      pass
 39      723       43,225      pass
 16      759       45,400      pass
 5       779       44,887      pass
 51      796       44,881      pass
 86      757       44,232      pass
 40      820       47,161      pass
 10      810       45,755      pass
 15      780       47,393      pass
 27      866       45,689      pass
======= ========= =========== =======

``make drc-windows`` over the ten runs gave ``union: 239 of 360 squares``
and ``squares not judged: 121``, against 242 and 118 in run 40. The draws
depend on the layout, and the square lists of run 40 were not kept, so the
squares judged in one run and not the other are not named here.

3. Not run or uncertain
=======================

* The DRC aim of 90% of the windows is not reached.
* The closing note's hold buffer table rests on run 41's trace, which the
  release run rebuilt byte for byte and did not repeat.
