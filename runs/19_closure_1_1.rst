==========================================================
Run 19: closure of the shared-force lanes
==========================================================

.. ---------------------------------------------------------------------------
.. 19_closure_1_1.rst : tree bound and setup margin for release 1.1
.. ---------------------------------------------------------------------------

1. Runs
=======

The RTL of run 18 (force constants shared by the lanes) was taken to GDS
with the flow of release 1.0 and judged with ``signoff run --only
slack,electrical,clocks,power``. Three more layouts followed, each changing
one setting, and each was judged with ``--only slack,power``. Power and the
SRAM paths rest on the typical-only SRAM models and are estimates.

===================== ========== ========= ========== ========== ========= ==========
 layout                tree       clock     setup SS   hold FF    clock     power
                       bound, ps  buffers   (ps)       (ps)       power     (mW)
                       margin, ps                                 (mW)
===================== ========== ========= ========== ========== ========= ==========
 release 1.0           25, 0      921       +26.2      +7.9       5.17      90.94
 a: RTL of run 18      25, 0      1,243     +27.5      +6.5       5.96      91.37
 b: tree bound 30      30, 0      660       +20.3      +8.3       4.84      90.13
 c: setup margin 15    30, 15     660       +40.5      +8.0       4.69      90.02
 d: setup margin 25    30, 25     660       stopped at global route (hold -16.4 ps)
===================== ========== ========= ========== ========== ========= ==========

2. Cause and fix
================

Layout a met timing but drew 0.43 mW more than release 1.0, although the
lanes drew 0.71 mW less. The clock tree drew 0.89 mW more: the builder
placed 1,243 buffers, against 921 in release 1.0, and balanced the tree to
17.3 ps. Its log gives the cause. It keeps back 41 ps for cells,
legalization and routing, which takes up the whole bound of 25 ps, and on
this placement it balanced the remainder with buffers.

.. code-block:: text

    [INFO CTS-0911] The tree is balanced: 41 ps are kept back for what cells, legalizing
                    and routing may add ... which takes up the limit of 25 ps.
    [INFO CTS-0018]     Created 1243 clock buffers.
    [INFO CTS-0901]  Latency 318.0 - 335.2 ps, skew 17.3 ps

With a bound of 30 ps (35, 40 and 60 gave the same tree) the builder places
660 buffers at a tree skew of 17.9 ps and a latency of 279 to 297 ps
(layout b). Clock power falls to 4.84 mW, but the collide lanes' deepest
stages lose the slack that the longer tree had lent them.

.. code-block:: text

    func SS setup +20.3  20 levels  g_lane[0] omega_local[2] -> omega_product_low[22]
    func SS setup +20.5  24 levels  g_lane[1] cu[1] -> square_ll[21]

The flow repaired setup only below 0 ps. With a margin of 15 ps at
placement, after the tree and at global route (layout c), these paths are
sized up and the worst setup slack is +40.5 ps at SS, at 90.02 mW. A margin
of 25 ps left the hold estimate at global route at -16.4 ps, and the route
stage stopped there, as it should. Layout c's settings were committed
(38fffb5, 8c0cd50) and are those of release 1.1.

3. Not checked
==============

The layouts b to d were not judged for DRC, IR drop or equivalence; the
release run covers the committed settings in full.
