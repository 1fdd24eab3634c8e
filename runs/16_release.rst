==========================================================
Run 16: release 1.0 from a clean checkout
==========================================================

.. ---------------------------------------------------------------------------
.. 16_release.rst : release run of both configurations
.. ---------------------------------------------------------------------------

1. Run
======

A fresh clone of commit c93c267 with an empty build folder ran
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in one go, in 46 minutes:
synthesis to GDS, the routed hold repair, the Vt ECO, the whole sign-off of
the closed layout and of the ECO with the release bars, the project's own
checks on both layouts, and the hand-off views of the ECO database with
their check. The final DEF of the clean build equals that of the working
tree byte for byte. Nothing stood on the pending list.

.. code-block:: text

    SIGNOFF PASS lbm_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lbm_engine_vt: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    sim-x: no unknown control output after reset
    chain 0: 1716 flops, 1734 bits compared, 0 wrong      (chains 1 to 7 alike, both netlists)
    check_vt: build/eco/lbm_engine.def   SLVT 2424 3.89%   LVT 9147 14.66%   RVT 50819 81.45%
    check_floorplan: all passed                           (both layouts)
    check lef: pass   check gds: pass   check liberty: pass
    check sdc-func: pass   check sdc-shift: pass   check spef: pass

The lock check is not applicable in a clone outside the project's own
folder, where the locked limits cannot be compared; the working tree's runs
14 and 15 passed it.

2. Before and after the ECO
===========================

The TT figures come from the sign-off power check of each configuration,
the SS leakage from the ECO's own report (``build/eco/leakage.rpt``), whose
timer reads TT cell leakage within 10% of sign-off's. Power, leakage and the SRAM paths rest on the typical-only
SRAM models and are estimates.

=============================== ============ ============
 figure                          closed       ECO
=============================== ============ ============
 leakage at TT (mW)              1.400        1.348
 of which cells (mW)             0.111        0.059
 leakage at SS, flow report      2.013        1.711
 (mW)
 of which cells (mW)             0.724        0.422
 power on the workload (mW)      90.94        90.64
 SLVT cells (%)                  11.36        3.89
 LVT cells (%)                   19.95        14.66
 RVT cells (%)                   68.69        81.45
 setup slack func SS (ps)        +26.2        +20.1
 setup slack func TT (ps)        +174.7       +163.3
 hold slack func FF (ps)         +7.9         +8.5
 setup slack shift SS (ps)       +396.9       +396.9
 hold slack shift FF (ps)        +7.9         +8.5
 static IR drop (%)              1.54         1.54
 router violations, DRC          0, 0         0, 0
=============================== ============ ============

The ECO gave 10,944 cells a slower master and added, moved or removed none.
It left alone 1,164 clock tree cells, 43 untimed cells, 21 port registers
and 73 SRAM interface registers under their guard slack, and 10,270 cells
whose slack allowed no swap. Its setup floor of 20 ps on the flow's own
extraction sets the new worst setup slack.

3. Not checked
==============

The two mutant survivors of the verification record remain. The Liberty
views were checked for ports and arcs, not compared with sign-off timing,
and the abstract was not placed in a chip.
