==============================================================
Run 37: release run of release 1.3.1
==============================================================

.. ---------------------------------------------------------------------------
.. 37_release_1_3_1.rst : make signoff with the release bars, clean clone
.. ---------------------------------------------------------------------------

1. Run
======

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran on a clean clone of
commit 9ce2e7c beside the locked files, with an empty build folder. It
rebuilt the closed layout from synthesis, then the Vt ECO (with OpenROAD's
extraction of the closed layout), ran both sign-off configurations with the
release bars, and then the project's own and hand-off checks. The target
ended with exit status 0 after 58 min 33 s of wall time.

2. Rebuilt layouts
==================

Sign-off's input hashes (SHA-256) are those of the record runs:

================================ =========== ================================
 file                             hash        record run
================================ =========== ================================
 closed layout DEF                50eb4e6a    run 31, run 35
 ECO DEF                          abba71bf    run 35 and the ten DRC seeds of
                                              run 36
================================ =========== ================================

The GDS files of both layouts have other hashes, since each stream carries
the date it was written. Read record by record with the date fields of the
library and structure headers set aside (a one-off comparison, not a
project check), both streams equal those of the working build that runs 35
and 36 judged, 11,884,835 records for the closed layout and 11,884,417 for
the ECO.

3. Verdicts
===========

.. code-block:: text

    signoff run signoff/lbm_engine.toml -j 8 --release
    SIGNOFF PASS lbm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/lbm_engine_vt.toml -j 8 --release
    PASS  frozen       25 of 25 items passed, 315 s
    PASS  drc          3 of 3 items passed, 1256 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS lbm_engine_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's figures line reads ``power_mw=90.102 setup_slack_ns=0.026791
hold_slack_ns=0.007098``, the closed layout's ``power_mw=90.413
setup_slack_ns=0.03324 hold_slack_ns=0.007098``, as in runs 31 and 35.

4. Own and hand-off checks
==========================

In the same clone, after the two sign-off runs:

.. code-block:: text

    sim-x: no unknown control output after reset
    chain 0: 1685 flops, 1701 bits compared, 0 wrong     (chains 0 to 6; chain 7: 246 flops, 3140 bits, 0 wrong; both netlists)
    PASS  SLVT share 10.23% at most 25.00%                (closed layout)
    PASS  SLVT share 3.10% at most 25.00%                 (ECO)
    PASS  RVT share 83.17% at least 35.00%                (ECO)
    check_floorplan: all passed                           (closed layout and ECO)
    check_spares: all passed
    check lef: pass / check gds: pass / check liberty: pass / check sdc-func: pass / check sdc-shift: pass / check spef: pass
    check_liberty SS: pass   (worst setup +4.00 ps over 304 arcs)
    check_liberty TT: pass   (worst setup +3.38 ps)
    check_liberty FF: pass   (worst setup +2.14 ps)
    FAIL  collide lanes 20989 cells (3584 flops) and shared lane units 504: 21493 against release 1.0's 23045 (6.7% fewer), goal at most 19588

The lane cell count is the one listed miss (``lane_cells`` in
``signoff/pending``); the target passes it only while the row stands. Every
other own and hand-off check passed.

5. Not run
==========

* The release run judged DRC on sign-off's default draw (seed 0). The nine
  further seeds ran on the same ECO layout in run 36.
* Power, leakage and the SRAM paths rest on the abstract SRAM models and are
  estimates.
