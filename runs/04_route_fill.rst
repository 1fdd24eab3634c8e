==========================================================
Run 04: fill cells for every threshold flavour
==========================================================

.. ---------------------------------------------------------------------------
.. 04_route_fill.rst : route stage stopped at fill insertion
.. ---------------------------------------------------------------------------

1. Cause
========

The first route stage passed global routing with no overflow and repaired
timing on the global routes, then stopped when the fill was placed. The fill
list named only RVT cells, and the placer refuses to fill next to LVT and SLVT
cells with another implant.

.. code-block:: text

    global route: wns 14.3 tns 0.0 hold -1.6
    global_route: wns 7.6 tns 0.0 hold 6.8 port offset clk 10.9 ring_clk 2.2
    [ERROR DPL-0050] No fillers found for LVTN.

2. Fix
======

The fill list takes the decap and filler cells of all three flavours. The
placement and the global route were not changed.

3. Results
==========

The table gives the figures at global route, which the fix did not move.

=============================== ============ ============
 figure                          before       after
=============================== ============ ============
 setup WNS at SS (ps)            +7.6         +7.6
 hold WNS at FF (ps)             +6.8         +6.8
 global route overflow           0            0
 stage reached                   fill         detailed route
=============================== ============ ============
