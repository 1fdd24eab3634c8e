==========================================================
Run 08: hold margin for detailed routing
==========================================================

.. ---------------------------------------------------------------------------
.. 08_route_hold_margin.rst : a scan path lost its hold after routing
.. ---------------------------------------------------------------------------

1. Cause
========

The layout of run 07 routed with no marker and met setup, but one scan path
missed hold at FF once the routed wires were extracted. Hold had been
repaired at global route with 5 ps in hand, and the path had met there.

.. code-block:: text

    route    setup wns 10.8 ps  tns 0.0 ps (ss)  hold wns -7.1 ps (ff)
    g_bank[2].u_pop_bank.out_tag[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  212.14  205.06   -7.08 (VIOLATED)

2. Fix
======

Hold is now repaired with 15 ps in hand, after the tree and at global route.
The repairs add about 5,900 hold buffers in all, most of them on the short
paths from one scan flop's QN to the next one's SI, and the SRAM data inputs.

3. Results
==========

The table compares the two routed layouts, with extracted parasitics.

=============================== ============ ============
 figure                          before       after
=============================== ============ ============
 setup WNS at SS after CTS (ps)  +18.6        +5.5
 setup WNS at SS, global (ps)    +7.3         +9.7
 setup WNS at SS, routed (ps)    +10.8        +11.8
 TNS at SS, routed (ps)          0            0
 hold WNS at FF, routed (ps)     -7.1         +6.3
 router markers                  0            0
 design area (um2)                            18,849
=============================== ============ ============
