=====================================================
Release 1.2.1: replay count, change plan
=====================================================

Release 1.2.1 adds the replay count to STEP_CYCLES (specification, section
5.6; interface specification, section 3.2) and makes the change in the metal
and via layers of release 1.2 alone, from its spare cells and from the cells
that the change frees.

Sections 1 to 4 are the plan as it was reviewed (design review, section 7).
Section 5 gives what was built after the review's findings, and section 6
the third attempt.

1. RTL change
=============

============== ===============================================================
 unit           change
============== ===============================================================
 bank_arbiter   new output ``replay``: OR over both slots and all eight banks
                of ``live_read & ~read_win``, the signals that already drive
                the grants
 step_control   16-bit ``replay_count``: 0 on ``rst`` and on ``start``; one
                more when ``step_active & replay`` and not all ones. It is
                output as ``step_replays``. No second register is needed:
                the count stops when the window empties, before done, and
                ``start`` is refused until the result copy has been taken
 ring_node      ``result_replays`` beside ``result_cycles`` on the gated
                ``result_clk``, loaded by ``result_load`` one cycle after done
 ring_regs      ``step_replays`` beside ``step_cycles``: reset by
                ``ring_rst``, loaded by ``result_take``; STEP_CYCLES reads
                ``{8'd0, step_replays, step_cycles}``
 ring_frame     address 6 replaces four data bytes; a frame stays complete
                with two data bytes, so the frame error and commit logic is
                unchanged
 lbm_engine     wiring only
============== ===============================================================

New registers: 16 in the core clock (``replay_count``), 16 on the result
clock gate and 16 in the ring clock, 48 in all. Changed cones of existing
registers: the read snapshot bits 16 to 31 (one more source in the read
multiplexer) and the eight ring output data bits (the byte replacement of
address 6 reaches positions 4 and 5). Nothing else changes: every cone of
the other registers, every port and every timing constraint stays as in
release 1.2.

2. Base
=======

The base is the Vt ECO layout of release 1.2 (commit e70c337), rebuilt from
that commit's own files by the project's flow, so that every result of
release 1.2.1 still follows from committed files. The base stage extracts the
commit into the build folder and runs its flow there. It fails when the
commit is not in the checkout's history.

3. Patch
========

No tool computes a functional patch, so the ECO stage builds one:

#. Synthesis of the new RTL with the flow's settings gives the reference
   netlist, against which sign-off proves the final netlist.
#. A second synthesis of the new RTL may use only the masters of the spare
   islands (INVx1, INVx2, BUFx2, BUFx4, NAND2x1, NOR2x1, AOI21x1, OAI21x1,
   AOI22x1, OAI22x1, XOR2x1, XNOR2x1, AO22x1, HB1xp67 and the flop). The
   fan-in cones of the new and changed registers are cut from it, back to
   register outputs and ports, which both netlists name alike.
#. Each cone cell is given a spare of its master. A first position for each
   cell comes from the pins that it connects to in the base; the spares are
   then matched to cells by master at the least total distance, the core
   clock cones first, since they have 833 ps and the ring cones 5 ns.
#. The spares are reconnected: inputs taken off their tie nets, outputs onto
   new nets, changed registers' D pins moved to their new cones. Cells that
   drive nothing afterwards are freed: their inputs go to the tie net of the
   nearest island and they stay in place as spares.
#. The new flops are stitched into the chain of their domain (chain 7 for
   the ring clock, a core chain for the others), each between the two
   chain neighbours nearest to it, and their clock pins are joined to the
   nearest leaf net of their clock (``clk``, the result gate's clock,
   ``ring_clk``).
#. Hold is repaired only with spare buffers and HB1xp67 delay cells.
#. Only the changed nets are routed again: their old wires are removed and
   the router is run incrementally on the routed base. The layers whose
   shapes differ from the base are reported as the masks to be made again.

No cell is added, removed, moved or given another master. A sign-off
configuration of its own holds this with ``[frozen]``: base layers, ports,
pins, pin order and outline against the base, and the clock tree with the
new flops listed as added sinks.

4. Checks
=========

* Sign-off proves the final netlist equal to the new RTL and to the
  reference netlist, and times it against every limit in both modes at every
  corner.
* The scan-shift check of the project runs on the ECO netlist with the new
  chain lengths.
* DRC is judged on windows that hold the changed nets, beside the default
  draw.
* The hand-off views are rebuilt and checked; ports and arcs stay as in
  release 1.2.
* If the change cannot close within the base layers, the reason is recorded
  with figures and listed as pending, with what the next base's spare plan
  must change.

5. As built
===========

The review (design review, section 7 and 7.1) changed the plan as follows.

* RTL. There is no core-side result copy: the ring copy takes the core count,
  which start alone clears. The arbiter finds each loss a cycle late, from the
  slot registers and the banks' request registers, registers it by bank and
  joins the eight, so the flag rises three cycles after the loss. The count
  keeps four nibbles, each with its own clear, all-ones flag and a registered
  carry. New registers: 39 in the core clock (16 count bits, 3 carries, 4
  clears, 4 all-ones flags, the start copy, 2 slot copies, 8 bank losses and
  the flag) and 16 in the ring clock, 55 in all.
* Patch. The new registers' cones come from a synthesis of the new RTL in
  spare masters. The read snapshot bits 16 to 31 and the ring output bytes,
  whose next state changes, keep their release 1.2 logic and take a
  laid-over next state (``eco/metal_delta.sv``), which the stage checks
  against the new netlist on 32,768 random values before it is used. A base
  net is tapped where it carries a value that the patch needs, unless it has
  less than 150 ps of setup slack and another net will do.
* Spares. The patch's cells form clusters, a register with its D cone; each
  cluster takes a compact group of islands near the base nets that it reads,
  those tied to tight base nets first. Taps on tight nets go through a spare
  buffer, exclusive-or or delay cell beside the driver; new nets with far or
  many loads get a buffer. No cell of the base is freed: the laid-over logic
  reads the old cones.
* Scan and clocks. Each new flop joins the clock leaf nearest it, two a leaf
  at most, and follows a flop of that leaf in its chain, in pairs; a lone
  flop gets a spare inverter behind it. The used spare flops take the names
  of their registers.
* Routing. The touched nets lose their wires and are routed again by the
  incremental router on the base; the router also rewired some neighbouring
  nets. The layers that differ are reported by ``eco/metal_layers.py``.

The figures of the change and of its sign-off are in run 28.

6. Third attempt: repair on the routed change
=============================================

Run 28 left 168 pins over the 0.32 ns slew limit at SS on 21 nets, 36 at
TT on five of them, and one ring copy flop's clock pin at 60.9 ps at TT.
The nets fall into the classes below, read from sign-off's SS report of run
28 with the loads and drivers of the changed netlist.

=============================== ====== ===================== ===========================
 class                           nets   driver                span of the loads
=============================== ====== ===================== ===========================
 count controls (clear gates,    4      NAND2x1, NOR2x1,      8 loads, 100 by 60 um
 multiplexer selects)                   INVx1
 count clear and carry           2      SDFHx1 (QN)           4 to 10 loads, 60 by 65 um
 count bits into the ring copy   2      SDFHx1 (QN)           5 loads, 100 to 135 um
 ring copy load enable           2      BUFx2 (net buffers)   6 to 15 loads, 110 by 100 um
 snapshot nets from the copy     5      SDFHx1 (QN), OAI21x1  1 to 3 loads, 100 to 135 um
 tapped base nets                6      base buffers and      1 to 22 loads; the taps add
                                        gates, HB1 tap        spare loads 50 to 70 um off
=============================== ====== ===================== ===========================

Every class is a weak driver on a long wire. The two earlier methods fixed
where each cell went by geometry (clusters at the least total distance, then
repeaters at about every 40 um) before any timing was seen, and the repeaters
on core-clock nets then lost setup. The third attempt keeps run 28's
assignment of the logic and flops and changes how the nets are driven,
judged by the layout tool's own timing on the routed and extracted change.

#. Each round extracts the routed change and reads, at SS, every pin over
   0.29 ns and every register clock pin over 64 ps (60.9 ps at TT was 71.9
   ps at SS in run 28, so 64 ps at SS keeps about 6 ps of margin at TT).
#. A net whose driver is weaker than a BUFx4 gets the strongest free spare
   buffer within 30 um of its driver (BUFx4, then BUFx2, then an INVx1 and
   INVx2 pair of one island), which takes every load more than 8 um from
   the driver. On a base net only the change's own loads move, so that the
   base path keeps its loads and gains one light pin.
#. A net that a spare buffer already drives is split: the loads beyond the
   median distance, and more than 20 um out, go to a free spare buffer near
   their centre.
#. A core-clock net is changed only where the driver's output has at least
   40 ps of setup slack at SS; ring-clock nets have a 5 ns period and are
   changed wherever they miss.
#. A register clock pin over the threshold gets a free spare buffer near it
   on its leaf, which then drives the far flops of that leaf alone. The
   added latency, about 20 ps, is on ring copy flops whose paths have a
   5 ns period or the crossing's bound.
#. Only the nets that a round touched lose their wires and are routed again.
   Rounds repeat until no pin is over, for at most six rounds.

Every rule of the change stays: no cell is added, removed, moved or given
another master, the ``[frozen]`` table is the same, and hold is repaired
with spares only. The layers that change are reported again. The result is
judged at the layout tool's own report (slew at SS and at TT, clock slew,
setup and hold), and sign-off runs only on a layout that passes there.

The review of this plan is the design review, section 8. The repair was
built after it as ``make metal-repair`` and did not close: 67 pins over the
limit at SS and 17 at TT remained, with setup at +3.3 ps, because no free
buffer-capable spare was left near nine nets of the arbiter and control
band (run 29, design review section 8.1). The replay count is carried by
the full-layer release 1.3 instead (run 31).
