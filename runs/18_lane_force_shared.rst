==========================================================
Run 18: shared force constants of the collide lanes
==========================================================

.. ---------------------------------------------------------------------------
.. 18_lane_force_shared.rst : lane rewrite, sizes, proof and placement
.. ---------------------------------------------------------------------------

1. Change
=========

Every collide lane formed the face and edge force (``g * 2731`` and
``g * 1365``) from its own copy of FORCE, with 72 flops and two adder trees
per lane. The force is now formed once in ``force_constants`` and drives the
five lanes from its registers, which are stable for the step. The lane still
selects and negates the force in stage 8, so every register of the lane
keeps the value that it held in release 1.0 and the latency is unchanged.

The equivalence checker proves the new lane with the shared unit equal to
the released lane (``make lane-proof``, 2 min 33 s with four threads). A
lane with the tie bit of the equilibrium rounding inverted fails the same
step.

2. Figures
==========

The sizes come from ``make synth-units`` and the slack from ``make place``
(SS, ideal clocks), both at commit 25d2e5a against release 1.0 on the same
machine.

=================================== ============ ============
 figure                              release 1.0  shared force
=================================== ============ ============
 lane cells, five lanes              23,045       20,882
 lane flops, five lanes              3,916        3,584
 force_constants cells               none         499
 flat build cells                    56,883       55,862
 placed worst setup slack (ps)       +12.76       +12.76
 bench node interval (cycles)        4.15         4.15
 bench start to start (cycles)       4.84         4.84
 mutants caught, all and control     29/30, 19/20 29/30, 19/20
=================================== ============ ============

.. code-block:: text

    force_shared golden: Verdict: EQUIVALENT (exit 0)
    force_shared candidate: Verdict: EQUIVALENT (exit 0)
    g_lane[0].u_collide_lane.product_high[33]$_DFF_P_/D  776.00  763.24   12.76 (MET)

3. Rejected forms
=================

A first shared unit chained the products through the factor 273
(``1365 = 5 * 273``, ``2731 = 2 * 1365 + 1``). Its path was three adders
deep and placed at +13.2 ps, so it went back to one sum per product.

A negative force held as its ones' complement, with the one added as a
carry in stage 9, and a negated copy of the force in the shared unit both
left the checker without a proof (exit 2), because a register then holds a
recoded value. Both gave fewer than 50 cells over the five lanes.

Three other forms, each synthesized as lane 0 alone on top of the shared
force, gave more cells than without them, because the synthesis spends
cells on the deeper paths: a folded squarer of ``|cu|`` in two partial sums
(+293 cells), stages 5 and 6 merged with the weights as rows (+262), and
the same merge with the weight trees kept (+248, with 91 fewer flops).

4. Not checked
==============

Clock tree synthesis, routing and sign-off were not run on this change, so
the routed slack of +26.2 ps is not yet confirmed. The lane count is 9.4%
below the release, short of a 15% cut.
