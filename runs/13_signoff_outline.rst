==========================================================
Run 13: sign-off of the 1.6:1 outline
==========================================================

.. ---------------------------------------------------------------------------
.. 13_signoff_outline.rst : new outline, chain order, routed hold repair
.. ---------------------------------------------------------------------------

1. Changes
==========

The die was made 1.6:1 (236.736 x 147.96 um) and frozen as numbers in the
floorplan settings. Hold was repaired with 15 ps in hand at the tree and at
global route, which cost 5,905 buffers. A count of the buffers by what they
drive on a layout with the new outline and a 2 ps margin showed where they
went:

.. code-block:: text

    KIND  1635  cell -> SI          shift paths into the next flop
    KIND   797  cell -> logic
    KIND   745  cell -> sram:wd_in
    KIND   383  port -> D           stream inputs
    KIND    78  cell -> sram:addr_in

A shift link fails hold wherever the next flop is clocked later, and the
chains were stitched by location before the tree existed. After the tree,
the inner flops of each chain are now grouped by leaf clock net and the
groups run from the latest arrival at FF to the earliest. Hold is repaired
to 2 ps at the tree stage, not at global route, whose estimate read up to
16 ps off in either direction, and a new stage repairs it to 2 ps on
extracted wires after detailed routing and routes the touched nets.

=================================== ======== ========= =========
 flow (SS setup, FF hold, ps)        run 12   2 ps      + order
=================================== ======== ========= =========
 hold buffers                        5,905    3,835     2,237
 of them on SI                       n/a      1,635     38
 placed cells without taps           66,759   about     62,323
                                              64,000
 setup after routing                 +13.5    +10.6     +17.7
 hold after the routed repair        n/a      +7.2      +8.1
 wire length (um)                    498,896  n/a       549,204
=================================== ======== ========= =========

The chain order adds about 50 mm of wire, since a chain now jumps between
leaf groups across its strip.

2. Result
=========

``make signoff`` on commit 2c9572a failed two checks:

.. code-block:: text

    FAIL  electrical   11 of 13 items passed, 251 s
            fail slew/func/SS: 33 pins over; worst g_lane[3].u_collide_lane.
              g_stage_gate[8].u_clock_gate.u_icg/SE 0.3748 ns (at most 0.32)
    FAIL  record       16 of 18 items passed, 0 s
            fail cell_area_um2: 9915, recorded as 10256 (within 205)
            fail wire_length_um: 5.4941e+05, recorded as 4.989e+05 (within 9.98e+03)

All 33 pins hang on one scan enable buffer whose net spans the die (41 fF
of wire). The functional constraints hold scan_en at 0, and the timer gives
a net under case analysis no slew, so no repair of the flow ever saw this
tree: the flow's timer read 0 ps on the buffer output with the case and
369 ps without it. The repair before routing and the routed repair now lift
the case on scan_en, which has no input delay in this mode, and put it back
afterwards. The record figures moved with the new outline and wiring, and
run 14 renews them.
