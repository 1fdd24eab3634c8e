==========================================================
Run 17: cause of the clock-skew rise at closure
==========================================================

.. ---------------------------------------------------------------------------
.. 17_clock_skew.rst : skew over all registers, run 12 against release 1.0
.. ---------------------------------------------------------------------------

1. Runs
=======

Sign-off's skew over all registers of ``clk`` rose from 25.8 ps (run 12) to
41.8 ps (run 14 and release 1.0). To pin the rise to one change, the layouts
of four commits were rebuilt from their own checkouts with ``make final``
and judged with ``signoff run --only clocks,slack``. The rebuild of 0056ec1
gave a final DEF identical to that of release 1.0.

The table gives the figures of each rebuild. Hold cells are the hold buffer
instances of the final netlist.

==================== ========= ============= =========== =========== ==========
 layout               skew      port offset   setup SS    hold FF     hold
                      (ps)      (ps)          (ps)        (ps)        cells
==================== ========= ============= =========== =========== ==========
 699db0e (old         25.8      12.0          +20.3       +6.7        5,857
 outline)
 5c9de5d (1.6:1       38.3      10.1          +24.8       -3.7        5,550
 outline)
 2c9572a (chain       38.5      9.2           +27.0       +7.9        2,237
 order, routed hold)
 0056ec1 (release     41.8      9.2           +26.2       +7.9        2,253
 1.0 layout)
==================== ========= ============= =========== =========== ==========

The 699db0e rebuild reproduces run 12. Its clocks check had not ended when
the figures were taken, so its skew was computed from the SS sink arrivals
of its own slack run, the data that the check reads, and equals run 12's.
The hold miss of 5c9de5d (two stream input registers) was repaired by the
routed hold stage that 2c9572a added.

2. Cause
========

The rise lies in the frozen outline (4c963cd), where the tree builder lays
a different tree on the new placement. At the tree stage of 5c9de5d the
tree's own skew is already 31.9 ps (latency 266.3 to 298.2 ps), against
16.1 ps on the old outline. The builder keeps back 44 ps for cells,
legalization and routing, and that reserve uses up the bound of 25 ps that
the flow sets (CTS-0911). On the new placement, gated branches that the
builder finished with two buffers after the gate come about 13 ps later than
the rest, and some collide-lane stage gates come 10 to 16 ps early. In the
old tree the groups by buffers after the gate differed by 5 ps in their mean.

Chain ordering and hold repair play no part. No hold buffer sits on a clock
path or drives a clock gate, and from 5c9de5d to release 1.0 the tree keeps
the same 1,155 cells and places (ten cells moved by under 0.1 um). The last
3.3 ps, from 38.5 to 41.8 ps, came with the scan-enable repair of 0056ec1,
which moved 376 cells and rerouted a few leaf nets. One leaf of the packer's
queue gained 3.0 ps and sets the new maximum.

The 12,016 register sinks arrive between 241.4 and 283.2 ps at SS (mean
257.6 ps). The table below groups them by the cells between the root and the
register.

=================================== ======= =========== ================
 group                               sinks   mean (ps)   range (ps)
=================================== ======= =========== ================
 ungated, seven buffers              1,976   255.0       246.3 to 272.1
 clock gate driving the registers    2,301   256.8       241.4 to 277.5
 clock gate and one buffer           7,117   257.4       241.6 to 278.2
 clock gate and two buffers          622     270.5       259.7 to 283.2
=================================== ======= =========== ================

The early sinks are mostly collide-lane stage registers (460 of 554 that lie
more than 10 ps before the mean). The late ones are the write-back packer's
queue entries and input stage, the bank read, write-data and address
registers, and part of the collide buffer (1,067 more than 10 ps after the
mean). The SRAM clock pins, each on its own leaf buffer, arrive 14 to 34 ps
after the register mean, and their paths keep +292 ps of setup at SS and
+15 ps of hold at FF (estimates, typical-only SRAM views).

3. Cost
=======

The skew costs no slack, so the flow is not changed. The worst setup path
(``cu[12]`` to ``square_hh[19]`` in lane 2, +26.2 ps) launches 9.8 ps early
and captures 2.5 ps late, so it gains 12.2 ps from the skew. Of the worst
200 register paths at SS, 65 gain and 135 lose, and with every path's skew
removed the worst would be about +13 ps. The late group sets no critical
path (its worst setup path keeps +56.1 ps). At FF, 192 of the worst 200 hold
paths are scan links whose two registers share a leaf, and without skew the
worst hold would be +7.8 ps against +7.9 ps. The port registers lie within
9.2 ps of the mean, against the limit of 41.7 ps.

4. Not checked
==============

Run 12's own commit was not rebuilt. 699db0e stands in for it, since no
layout script changed between the two, and its figures match. The
zero-skew slack is a first-order estimate from the worst path of each
endpoint, without a new repair. TT and FF arrivals were not broken down by
group (the spread is 28.3 ps at TT and 22.2 ps at FF).
