==============================================================
Run 40: release 1.5, release run and DRC over ten seeds
==============================================================

.. ---------------------------------------------------------------------------
.. 40_release_1_5.rst : release run, DRC seeds and hand-off views of 1.5
.. ---------------------------------------------------------------------------

1. DRC over ten seeds
=====================

Sign-off's DRC ran on the ECO layout of release 1.5 for the nine further
seeds of runs 32, 36 and 38, two runs at a time (``signoff run
signoff/lbm_engine_vt.toml --only drc --seed N -j 3 --out ...``), beside
the record run's default draw (seed 0, run 39).

Every run passed with 0 violations:

======= ========= =========== =======
 seed    time s    stock       result
                   markers
======= ========= =========== =======
 0       1,146     47,144      pass
 39      892       42,358      pass
 16      877       46,619      pass
 5       891       44,791      pass
 51      941       46,064      pass
 86      832       43,878      pass
 40      880       49,490      pass
 10      946       48,605      pass
 15      869       48,338      pass
 27      856       46,916      pass
======= ========= =========== =======

``make drc-windows`` over the ten runs gave ``union: 242 of 360 squares``
and ``squares not judged: 118``, against 240 and 120 in run 38. The draws
depend on the layout: 15 squares were judged here and not in run 38, and
13 there and not here. The 118 unjudged squares hold 1,395 of the placed
cells. Seeds 51 and 10 were run a second time after their first runs were
cut short when the disk filled, and the first runs' folders were removed
first.

2. Hand-off views
=================

``make handoff check-handoff`` built the views from the new ECO and passed
(LEF, GDS, Liberty, SDC of both modes, SPEF), and ``make check-liberty``
passed at every corner with a worst setup offset of +4.34 ps at SS,
+3.73 ps at TT and +2.25 ps at FF against the 5 ps tolerance. ``make
sram-paths`` on the ECO gave an input setup at SS of 124.6 ps against
50.2, with every SRAM pin ahead of its writers at FF, SS and TT.

3. Release run
==============

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean clone of
2d09ebf beside the locked files took 56 min 7 s, with two DRC runs beside
it. It rebuilt the closed DEF (8ad09f65) and the ECO DEF (eedb3698) byte
for byte as the record runs of run 39 had them, and gave:

.. code-block:: text

    SIGNOFF PASS lbm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lbm_engine_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own and hand-off check passed, and the three listed misses were
reported as such:

* ``sim-x``, and scan shift on both netlists with 0 wrong bits in the
  eight chains;
* the Vt shares (closed SLVT 10.64%, ECO SLVT 2.59% and RVT 82.21%);
* the floorplan check on both layouts, with the utilization of 53.52%
  reported as open;
* the spare check, with the 19 tap spares beyond 5 um reported as open;
* ``make sram-paths`` on both layouts (input setup at SS 203.2 and 124.6
  ps against 50.2);
* ``make check-handoff`` and ``make check-liberty`` (+4.34, +3.73 and
  +2.25 ps at SS, TT and FF);
* the lane cell count, 21,479 against 19,588, which fails and is listed.
  The listed figure of 21,493 is release 1.4's.

Release 1.5 is signed off at commit 2d09ebf. The commits after it touch
only runs/, README.md and doc/.

4. Not run or uncertain
=======================

* A first release run on c93a79c was stopped in its flow once the landing
  checks had shown the floorplan miss of run 39, section 6, and a second
  on c91bcee in its sign-off runs, once the spare miss was found, which it
  would have failed on. A third on a2ee58d ran out of disk space in its
  sign-off runs and was stopped. None gave a verdict.
* The DRC aim of 90% of the windows is not reached.
