==========================================================
Run 05: M8 straps beside the rail stacks
==========================================================

.. ---------------------------------------------------------------------------
.. 05_route_grid_vias.rst : router markers on the M8 to M9 vias
.. ---------------------------------------------------------------------------

1. Cause
========

Detailed routing closed every signal net but left 1,588 markers, all on the
supply grid: one V8 cut spacing and one M8 spacing marker at each crossing of
an M8 strap with an M9 strap of its own net. Each M8 strap sat 0.015 um from
the M8 landing of the single-cut stack that joins the nearest rail to M9, and
its cuts were 0.055 um from the stack's cut, against 0.057 um in the
technology LEF.

.. code-block:: text

    violation type: Cut Spacing
        srcs: net:VDD
        bbox = (3.4900, 2.4500) - (3.5300, 2.5050) on Layer V8
    VDD M8 strap 3010 2485 79610 2565 (rail stack landing 3010 2390 4010 2470)

2. Fix
======

pdngen places a strap by its centre line, while the grid script had taken the
offset as the strap's lower edge. The M8 offset is now 1.5 rows, so each strap
is centred between two rails and clears both stacks by 0.055 um. The floorplan
and every later stage were run again.

3. Results
==========

The table compares the two routes, with extracted parasitics.

=============================== ============ ============
 figure                          before       after
=============================== ============ ============
 router markers                  1,588        0
 setup WNS at SS (ps)            +9.1         +9.1
 TNS at SS (ps)                  0            0
 hold WNS at FF (ps)             +5.1         +5.1
 global route overflow           0            0
=============================== ============ ============

The placement and the signal routes came out the same, because the grid
change moved no cell.
