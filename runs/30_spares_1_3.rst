==========================================================
Run 30: release 1.3, the spare plan and its first layout
==========================================================

.. ---------------------------------------------------------------------------
.. 30_spares_1_3.rst : spare plan of release 1.3 and the full layout with it
.. ---------------------------------------------------------------------------

1. Plan
=======

Release 1.3 lays out the current RTL, which carries the replay count, on the
frozen outline with the spare plan of the specification, section 8.2. The
plan answers the misses of release 1.2.1 (run 28, section 4): 16 control
islands with four flops, a BUFx6f and an INVx4 each, at least 20 um apart
along x plus y where the control, arbiter, ring and stream registers are
densest; 44 general islands of release 1.2's mix over the other cells; a
BUFx4 beside each of 28 tight register groups; and a BUFx8 and a BUFx12 in
the trees' LVT flavour beside the ring registers. ``make spare-plan`` wrote
the places from the first placement of the current RTL with release 1.2's
islands in it. The spares are placed after the global placement, so the
other cells of that placement do not depend on them: the generator run
again on this run's first placement gives the same general, control and
clock islands. The tap groups follow the slack of the repaired placement,
which the spares move, and 15 of the 28 groups come back in that second
run (section 6).

A fixed 20 um grid was tried first for the control islands. Its squares
split the ring registers and the replay count's core registers, which lie
in the 10 um pin channel between banks 6 and 7, so two pairs of islands
stood 3 to 4 um apart there and one more pair 5 um apart in the channel of
the neighbor macros. The generator
therefore takes the densest squares first and keeps each new island 20 um
from the others. At that spacing the registers of the band hold ten
islands, because they cluster in the south-west corner and in that channel,
and the stream port six more.

2. Check of the plan
====================

``make check-spares`` (commit 0d21172) on the placed layout of this run:

.. code-block:: text

    PASS  80 spare flops within 40 um of the step control, arbiter slots and ring registers,
          at least 64 (step control 62 of 120 registers, arbiter slots 47 of 310 registers,
          ring registers 51 of 166 registers)
    PASS  1503 spare and tie cells, 2.56% of 58816 placed cells without taps and fill, within 1.5% to 3%
    PASS  28 tap buffers within 5 um of their register groups
    PASS  2 clock spares within 5 um of the ring registers (BUFx12_ASAP7_75t_L 0.6 um, BUFx8_ASAP7_75t_L 0.5 um)
    INFO  within 40 um of the 1258 registers of the replay count: 87 of 152 spare flops,
          54 of 104 spare buffers of BUFx4 or larger

The same check on the routed and ECO DEFs gives the same figures, with the
share at 2.38% of 63,162 cells. It was seen to fail twice: with
``SPARE_FLOPS_MIN=81`` (``FAIL  80 spare flops ... at least 81``, exit
status 1), and on release 1.2's placed DEF without a plan, where it found
51 flops within reach and no tap or clock spares.

3. Runs
=======

``make final THREADS=6`` first stopped in the clock tree stage::

    Error: cts.tcl, 261 scan: chain 1 no longer ends on u_ring_reset_core_sync.stage2$_DFF_P_

Chain 1 of the current RTL ends on the second stage of a reset synchronizer,
since commit 4068dff moves a strip boundary past a second stage, and the
pairing of synchronizer stages after the reorder by clock arrival moved that
end. The current RTL had not been taken through the clock stage since that
commit. The first stage now stays just ahead of such an end (commit
af639bf). Then ``make final THREADS=6`` ran from the floorplan to GDS, and
``make eco THREADS=6`` made the Vt ECO and its leakage report. No sign-off
check was run.

The floorplan check passes on the placed, routed and ECO DEFs:

.. code-block:: text

    PASS  utilization at first placement 53.42% (62760 instances, 17834.3 of 33384.2 um2),
          53.45% at the freeze, at most 53.5%
    PASS  chain 1: 1685 flops on clk (expected clk), last u_ring_reset_core_sync.stage2$_DFF_P_, ends at scan_out[1]
    PASS  every scan flop on a chain (0 left out of 12041)
    PASS  spare flops off the chains with a tied clock (152 spare, 0 clocked)
    check_floorplan: all passed

Every spare keeps its place and master from the first legalization to the
ECO DEF. The router ended with no violation, and the antenna check found
none.

Release 1.2.1's stage still builds with these changes: ``make metal
THREADS=6`` rebuilt release 1.2's base from commit e70c337 and the metal
change, both DEFs byte for byte those of the earlier build of run 28, and
``make check-floorplan-metal`` and ``make picture-metal`` pass on them.

4. Results
==========

The table gives the worst slack of the layout tool's own reports, the ECO
stage's report before the swaps (closed) and after them (ECO), in every
scene that it times, against the same reports of release 1.2's build.
They are the flow's estimates on its own extraction, not sign-off's.

================ ============== ============== ============== ==============
 scene, check     1.2 closed     1.2 ECO        1.3 closed     1.3 ECO
================ ============== ============== ============== ==============
 SS setup         +39.2          +39.2          +27.5          +27.5
 SS hold          +21.3          +22.6          +18.0          +18.0
 FF setup         +230.8         +227.5         +248.4         +241.6
 FF hold          +6.8           +7.9           +7.1           +7.1
 shift SS setup   +455.2         +455.0         +428.8         +428.7
 shift SS hold    +21.3          +22.6          +18.0          +18.0
 shift FF setup   +658.2         +658.2         +643.3         +643.3
 shift FF hold    +6.8           +7.9           +7.1           +7.1
================ ============== ============== ============== ==============

Setup TNS is 0 in every scene, and no pin is over a slew, capacitance or
fanout limit in either layout. The other figures, from the same builds, are
set against release 1.2 (run 27) below. Leakage rests on the abstract SRAM
models and is an estimate.

================================================ ================ ================
 figure                                          release 1.2      release 1.3
================================================ ================ ================
 synthesized cells, registers                    55,862, 11,986   55,774, 12,041
 placed cells without taps                       62,185           63,162
 spare cells, tie cells                          1,176, 112       1,354, 149
 spare cell area (um2)                           147.8            178.3
 spare flops, spare buffers of BUFx4 or larger   112, 56          152, 104
 logic rebuilt by repair                         1,474            606
 clock tree cells                                649              741
 hold buffers                                    2,355            2,936
 other repair buffers                            2,001            2,086
 cell area without taps and macros (um2)         9,884            9,909
 utilization, first placement; routed            53.31%; 55.33%   53.42%; 55.40%
 wire after detailed routing (mm)                534.3            544.9
 SLVT closed; RVT after the ECO                  15.92%; 83.38%   10.23%; 82.66%
 TT leakage closed, ECO (mW, flow's report)      1.422, 1.335     1.382, 1.339
 port register offset clk, ring_clk (ps)         10.9, 2.2        13.6, 4.8
================================================ ================ ================

The picture shows the spares of the ECO layout (``make picture-spares`` on
the ECO DEF): islands in red, tie cells in blue, tap buffers in magenta and
the clock spares in cyan, in the pin channel between banks 6 and 7 where
the ring registers lie.

.. image:: ../doc/images/spares_1_3.png

5. Worst paths
==============

The worst setup paths at SS are the lanes' multiplier stages, as in release
1.2, and the edge force of the shared unit::

    g_lane[0].u_collide_lane.a_floor[2]      g_lane[0].u_collide_lane.product_high[28]      +27.48
    g_lane[4].u_collide_lane.omega_local[4]  g_lane[4].u_collide_lane.omega_product_low[26] +27.60
    u_force_constants.force_local[4]         u_force_constants.force_edge[22]               +27.61

The first runs through 24 cells, with the launch clock at 287.0 ps and the
capture clock at 244.3 ps, with 30.3 ps of reconvergence credit, about as
release 1.2's worst path (273.5 and 235.3 ps, 20.6 ps credit). Its data path
takes 749 ps from the clock pin against 730 ps there, and five of its cells
are RVT where release 1.2's path had none. The setup repair works to a
margin of 15 ps, which this layout clears by 12.5 ps, and it sized less: 606
cells rebuilt and an SLVT share of 10.2% against 1,474 and 15.9%. Run 25
found that release 1.2's extra setup slack came from the wider sizing that
its repair chose with the spares in place. The drop from +39.2 to +27.5 ps
thus follows the repair's sizing and was not traced to any island. The worst
hold paths at FF are scan links into the lanes and the moments unit (+7.1
ps), as in release 1.2.

6. Not run or open
==================

* No sign-off check ran on either layout, so the slack above is the flow's,
  and slew at sign-off, DRC, LVS, IR drop and power are not known for
  release 1.3. Release 1.2's sign-off setup was 8 ps above its flow figure.
* The hold buffers rose by 581 to 2,936. About 140 more of them drive data
  inputs of the stream port's registers; the rest were not traced.
* The clock spares are BUFx8 for ``clk`` and BUFx12 for ``ring_clk``, the
  most used leaf masters of release 1.2's trees. Within 30 um (x plus y) of
  the ring registers this layout's leaves are mostly BUFx4 on ``clk`` (22
  of 30) and BUFx8 on ``ring_clk`` (7 of 8), so each spare is one size
  stronger than its neighbours.
* The check holds 64 flops within reach of the three register groups
  together. The ring registers alone reach 51 and the arbiter slots 47.
* The tap groups come from the placement's slack with ideal clocks. The
  lanes' groups lie within a few ps of each other there, so the choice of
  the 12 tightest is not stable: on this run's own placement the generator
  would keep 15 of the 28 groups. The routed layout's tightest groups were
  not compared with them.
* The integration notes, the README and the cell table of the
  specification, section 8.1, still give release 1.2's figures.
