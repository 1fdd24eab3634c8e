==========================================================
Run 14: sign-off at closure
==========================================================

.. ---------------------------------------------------------------------------
.. 14_signoff_closure.rst : whole sign-off of the closed layout
.. ---------------------------------------------------------------------------

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` ran on commit 0056ec1 (the flow with
the scan enable repair), rebuilt the layout from synthesis and took 22
minutes for the sign-off command. The project's own checks followed.

.. code-block:: text

    PASS  electrical   13 of 13 items passed
    PASS  gatesim      20 of 20 items passed, 918 s
    PASS  mutants      2 of 2 items passed, 1066 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lbm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    sim-x: no unknown control output after reset
    chain 0: 1716 flops, 1734 bits compared, 0 wrong      (and chains 1 to 7)
    SLVT 7088 11.36%   LVT 12444 19.95%   RVT 42858 68.69%
    check_floorplan: all passed

2. Figures
==========

The table sets the figures against run 12. Power, IR drop and the paths
through the SRAMs rest on the typical-only SRAM views and are estimates.

=============================== ================ ================
 figure                          run 12           run 14
=============================== ================ ================
 die (um)                        235.386 x 149.04 236.736 x 147.96
 setup slack func SS (ps)        +20.3            +26.2
 hold slack func FF (ps)         +6.7             +7.9
 setup slack shift SS (ps)       +472.4           +396.9
 clock skew (ps)                 25.8             41.8
 port register offset (ps)       12.0             9.2
 clock pin slew at TT (ps)       29.7             31.0
 placed cells (no taps)          66,759           62,390
 cell area (um2)                 10,256           9,917
 wire length (um)                498,896          549,421
 leakage at TT (mW)              1.401            1.400
 power (mW)                      92.0             90.9
 static IR drop (%)              1.68             1.54
 router violations, DRC          0, 0             0, 0
=============================== ================ ================

The clock skew over all registers rose from 25.8 to 41.8 ps with the new
outline and tree, and its cause was not analysed. The limits bound the
offset of the port registers from the mean, which fell to 9.2 ps. The worst
shift-mode setup path runs from the ring register ``hold_nodes[7]`` to
``u_step_control.walk_valid``, not along a chain, and keeps 397 ps at 10 ns.

3. Not checked
==============

The two mutant survivors of the verification record remain. The hand-off
views and the leakage ECO were not part of this run.
