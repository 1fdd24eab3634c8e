==========================================================
Run 10: sign-off of the routed block
==========================================================

.. ---------------------------------------------------------------------------
.. 10_signoff_routed.rst : whole sign-off with one check left open
.. ---------------------------------------------------------------------------

1. Run
======

The layout of run 09 (``make final``) was signed off with
``signoff run signoff/lbm_engine.toml -j 8 --record`` in 18 minutes, and the
figures were recorded in ``runs/signoff.csv``. Of 28 checks that apply, 27
passed, among them timing in both modes at every corner, clocks, electrical
limits, routing, DRC, LVS, power, static drop, crossings, equivalence with
the synthesized netlist and with the RTL, the bench and mutants.

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    FAIL  gatesim      18 of 20 items passed
            fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL (14 errors),
              after: BENCH ERROR at 11726000 ps: start written 13 ring cycles after the last
              start: accepted but no second step ran
            fail final/test=ring: (the same)
    SIGNOFF FAIL lbm_engine (not signed off): 27 passed; failed: gatesim

2. Open item
============

The ring run failed in gate simulation on the synthesized netlist as well as
on the final one, and passed on the RTL, which the final netlist is proved
equal to. The same synthesized netlist passed the ring run in run 09 and
failed a reset run there instead. A run of the gate simulation alone on the
same two netlists then passed all 20 items, so the outcome changes between
runs with no change of the netlists. The testbench was being edited while
these runs were made, so the cause is not settled: a race in zero-delay gate
simulation around a start written close to a running step, which the ring
registers handle differently since they last changed, or the testbench edits.
The layout is not the cause. No pending row is kept, because a row under which
nothing fails must be removed, and the item is left to the RTL and testbench.

.. code-block:: text

    signoff run signoff/lbm_engine.toml --only gatesim --out build/signoff-only
    FAIL  gatesim      20 of 22 items passed, 246 s
            fail pending/synth/test=ring: nothing fails under the pending row
              lbm_engine:gatesim:synth/test=ring: remove the row

3. Figures
==========

The table gives the main figures of this sign-off.

=============================== ============
 figure                          value
=============================== ============
 setup slack, func, SS (ps)      +20.3
 hold slack, func, FF (ps)       +6.7
 setup slack, shift, SS (ps)     +472
 clock latency, mean (ps)        308
 clock skew (ps)                 25.8
 port register offset (ps)       12.0
 clock pin slew at TT (ps)       29.7
 router violations               0
 DRC markers beyond stock        0
 power (mW)                      92.0
 leakage at TT (mW)              1.40
 static IR drop VDD (%)          1.68
 placed cells                    66,759
 cell area (um2)                 10,257
 utilization (%)                 56.4
 wire length (um)                498,896
=============================== ============

Power and drop rest on the SRAMs' typical-only views and the 3 mW and 5 mW
macro figures, so they are estimates. Timing paths through the SRAMs are
estimates for the same reason.
