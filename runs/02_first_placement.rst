==========================================================
Run 02: first floorplan and placement
==========================================================

.. ---------------------------------------------------------------------------
.. 02_first_placement.rst : outline from synthesis and placed timing
.. ---------------------------------------------------------------------------

1. Run
======

``make place`` took the netlist of run 01 through the floorplan, the power
grid, the scan swap, global placement, chain stitching, repair at SS and
detailed placement, in 80 s on 8 threads. The outline was derived from the
synthesized area, so the plan's estimate of 212 x 133 um was replaced.

================================== =====================
 figure                             value
================================== =====================
 core (um)                          231.2 x 144.7
 die (um)                           235.5 x 149.0
 utilization, first placement       53.4%
 utilization, after repair          54%
 placed cells                       58,736
 LVT / RVT / SLVT share             20.8% / 68.8% / 10.4%
 setup WNS / TNS at SS              +16.45 ps / 0
 scan chains                        7 x 1,716 core flops, chain 7 with the
                                    229 ring-clock flops
================================== =====================

2. Paths
========

The worst paths lie inside the lanes, from the partial products of the
relaxation multiply to the rounding register, with ideal clocks:

::

   g_lane[4].u_collide_lane.v_floor[19]   arrival 749.80   required 766.25
   slack (MET) 16.45

The arbitration loop and the moments broadcast, named as the expected
critical paths, have more slack: the arbiter keeps the lowest pending read of
each bank in a register, so the find-first sits beside the grant, and the
moments are registered once per pair of lanes. The crossing paths from the
configuration hold registers into the core have 435 ps in hand against their
833.3 ps bound. No RTL change was needed for placed timing.

3. Checks
=========

The placed netlist was proved equal to the RTL (equivalent, exit 0, about
20 s) and the floorplan check passed all 23 items. A copy of the DEF with
bank 3 turned to R90 and one flop moved into the keep-out failed the check
on both items. Clock tree, hold, routing and IR drop were not yet run.
