==========================================================
Run 15: first sign-off of the Vt ECO
==========================================================

.. ---------------------------------------------------------------------------
.. 15_vt_eco_record.rst : the ECO configuration's first whole run
.. ---------------------------------------------------------------------------

1. Run
======

``signoff run signoff/lbm_engine_vt.toml -j 8 --record`` ran on the ECO
layout in ``build/eco``, which an earlier revision of the swap script had
built from the closed database of run 14. The final script, committed in
cb5a24e, takes back fewer swaps near its margins and is judged by the
release run. This run wrote the ECO configuration's row of
``runs/signoff.csv``, which had none, and took 22 minutes.

.. code-block:: text

    PASS  frozen       25 of 25 items passed, 280 s
    PASS  electrical   13 of 13 items passed, 294 s
    PASS  slack        36 of 36 items passed, 302 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lbm_engine_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 8,371 cells with a new master and none added, moved
or removed.

2. Figures
==========

=============================== ============ ============
 figure                          run 14       run 15
=============================== ============ ============
 setup slack func SS (ps)        +26.2        +23.2
 hold slack func FF (ps)         +7.9         +8.1
 setup slack shift SS (ps)       +396.9       +396.9
 leakage at TT (mW)              1.400        1.372
 power (mW)                      90.94        90.75
 SLVT, LVT, RVT cells (%)        11.4, 20.0,  7.9, 11.6,
                                 68.7         80.5
=============================== ============ ============

The run read the leakage goal as it then stood, at most 1.40 mW. The goal
was lowered to 1.36 mW, 40 uW under the closed figure, once the final
script had been seen to reach 1.348 mW, so this layout would not meet it.
