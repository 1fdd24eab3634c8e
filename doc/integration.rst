==========================================================
LBM collide-and-stream engine: integration notes
==========================================================

.. ---------------------------------------------------------------------------
.. integration.rst : what the chip needs to place, connect and time the block
.. ---------------------------------------------------------------------------

1. Block
========

``lbm_engine`` is a flat hard macro of class BLOCK with one supply pair. It
holds eight fakeram_256x64 and two fakeram_256x128 macros among its standard
cells. Its origin is the lower-left corner of the die, and the abstract names
the cell itself as its foreign cell at (0, 0). The block is handed as its
leakage ECO layout, which differs from the closed layout only in the
threshold flavour of its cells. The ports, pins, outline and supply are the
same in releases 1.0 to 1.3. Release 1.2 adds spare cells for fixes in the
metal layers (section 8) and M2 rails to the power grid. The timing figures
of sections 4 and 5 are those of release 1.0 (run 16) and of the views built
there from its ECO database, unless a paragraph names release 1.1. Release
1.1 builds its views with the same commands, and its own figures are in run
20. Release 1.2's figures are in run 27. Release 1.2.1 (section 8.1) is not
signed off. Release 1.3 (section 8.2) carries the replay count in a new
layout with the same abstract; its closed layout is signed off and its ECO
misses only its leakage goal (run 31). Release 1.3.1 keeps that closed
layout and hands the views of a new ECO, which leaks 1.3377 mW at TT
against release 1.2's 1.340 mW (run 35). Its clock tree and wires are those
of release 1.3, so the clock latencies of the views are unchanged.
Release 1.4 is a new layout of the same RTL and abstract, with the SRAM
clock pins ahead of the registers that write them and the hold repair on
sign-off's wires, which cuts the hold buffers from 2,936 to 322 (run 38).
Its clock latencies are given in section 5.1, and its input hold figures in
section 5.5. Release 1.5 gates each SRAM clock with the macro's enable
(section 4) in a new layout with the same pins, outline and abstract
(run 39). Release 1.5.2 lays out a mended RTL afresh with the same pins,
outline and abstract (run 44): MOMENTUM and STEP_CYCLES now hold the
results of the step whose done the host last read in STATUS, so a host
reads a step's results after a STATUS read that finds done set and before
the next one, and keeps them while the next step runs (interface
specification, section 3.2). Every mask changes.

The outline and layer use are given below.

==================================== =========================================
 item                                 value
==================================== =========================================
 die                                  236.736 x 147.96 um (1.6:1)
 core                                 232.416 x 143.64 um, 2.16 um inside
                                      every die edge
 signal layers                        M1 to M7
 supply layers                        M8 and M9, pins on M9
 obstructions in the abstract         M1 to M9 and the threshold implants,
                                      each over the whole die
==================================== =========================================

The abstract blocks every layer that the block uses, so the chip routes no
wire across the block and reaches it only at its pins.

2. Pins
=======

2.1 Signal pins
---------------

The signal pins lie on two edges, grouped by interface as listed below.
Positions are pin centres along the edge, measured from the die origin. Within
a group the pins follow the dictionary order of their names, from the origin
outwards, so ``s_axis_tdata[0]`` is the lowest pin of the west edge and
``ring_clk`` the westmost of the south edge.

============== ======= ======= ====== ========================= ===============
 group          edge    layer   pins   position (um)             pitch (um)
============== ======= ======= ====== ========================= ===============
 ``s_axis_*``   west    M4      131    y 2.412 to 71.724         about 0.53
 ``clk``        west    M4      1      y 72.972                  --
 ``rst_n``      west    M4      1      y 74.988                  --
 ``m_axis_*``   west    M4      131    y 76.236 to 145.548       about 0.53
 ``ring_*``     south   M5      20     x 13.308 to 69.564        2.96
 ``scan_*``     south   M5      17     x 131.964 to 187.644      3.48
============== ======= ======= ====== ========================= ===============

Every signal pin is a single shape 0.024 um wide that reaches 0.084 um into
the die from its edge. The abstract gives the exact shape of each pin.

2.2 Supply pins
---------------

The supply pins are straps on M9 that run from south to north over the die,
as listed below. The grid feeds the M1 and M2 rails from them over stacked
vias and reaches the SRAMs' M4 supply pins from M9.

======== ======== ==================================================
 pin      use      shapes
======== ======== ==================================================
 VDD      power    43 straps 1.0 um wide, x from 3.01 um at 5.4 um
                   pitch, y 2.151 to 145.809 um
 VSS      ground   43 straps 1.0 um wide, x from 5.71 um at 5.4 um
                   pitch, y 2.12 to 145.84 um
======== ======== ==================================================

3. Keep-out
===========

The north-east 25 x 25 um of the die (x 211.736 to 236.736 um, y 122.96 to
147.96 um) holds no cells of the block and no block wires on M1 to M4, for
the cluster's process monitor and thermal sensor. The block marks it as a
placement blockage and as obstructions on M1 to M4, and the GDS holds no
shape on those layers inside it. Block wires on higher layers may cross the
corner: the M8 and M9 supply straps run over it, and a few signal wires on
M5 and M6 reach about 2 um into it from its west and south sides.

4. Clocks and resets
====================

``clk`` (833.3 ps) and ``ring_clk`` (5 ns) are asynchronous to each other. In
scan shift both run at 10 ns with ``scan_en`` high, and ``scan_en`` must be
low in function. Chains 0 to 6 are clocked by ``clk`` and chain 7 by
``ring_clk``.

Both resets are asynchronous at the pins and synchronized inside, so the chip
needs no reset sequencing between the domains. Each reset must be held low for
at least 40 ns with both clocks running. A core reset acts within three
``clk`` cycles after ``rst_n`` falls.

From release 1.5 each SRAM clock pin is driven by a clock gate of its own,
enabled by the macro's own enable and forced on by ``scan_en``, so an SRAM
is clocked only in the cycles in which it is read or written, and in every
shift cycle. The chip sees no change at the pins. The power saving of
section 6 rests on the abstract SRAM model, which charges its full clock
energy on every edge, enabled or not. A compiled macro that draws less on
an edge without enable would show a smaller saving.

After every core reset, once ``rst_n`` has risen, the fabric must send a
one-beat no-operation packet (opcode 0, ``tlast`` set) before any other
packet. The block sends a reset-marker beat (opcode 15) before any other
output as soon as the reset ends, without waiting for the no-operation
packet. The interface specification gives both packets.

5. Boundary timing
==================

5.1 Port budgets
----------------

The budgets of the ports are given below. Each is the delay outside the block,
counted from the mean arrival of the port's clock at the block's registers.
Every input is driven by a BUFx4_ASAP7_75t_R in the block's constraints.

=============================================== ========== ============ ============ =======
 ports                                           clock      input (ps)   output (ps)  load
=============================================== ========== ============ ============ =======
 ``s_axis_tdata``, ``s_axis_tvalid``,            clk        0 to 330     --           --
 ``s_axis_tlast``, ``m_axis_tready``
 ``s_axis_tready``, ``m_axis_tdata``,            clk        --           0 to 330     4 fF
 ``m_axis_tvalid``, ``m_axis_tlast``
 ``ring_in_data``, ``ring_in_frame``             ring_clk   0 to 2500    --           --
 ``ring_out_data``, ``ring_out_frame``           ring_clk   --           0 to 2500    10 fF
 ``scan_in[6:0]``, ``scan_out[6:0]`` (function)  clk        0 to 330     0 to 330     4 fF
 ``scan_in[7]``, ``scan_out[7]`` (function)      ring_clk   0 to 2500    0 to 2500    4 fF
 ``scan_in``, ``scan_out`` (shift)               own clock  0 to 3000    0 to 3000    4 fF
=============================================== ========== ============ ============ =======

In scan shift the stream and ring ports keep their functional budgets.
``rst_n`` and ``ring_rst_n`` have no budget against a clock. The wire from
each pin to its synchronizers is bounded to 833.3 ps in both modes, and their
hold is not checked.

Because the budgets count from the mean arrival at the registers, the chip's
clock tree must deliver ``clk`` and ``ring_clk`` to the pins with the block's
own insertion delay taken into account. In the signed-off layout of
release 1.3 the mean insertion delay of ``clk`` is 258 ps at SS, 192 ps at
TT and 154 ps at FF, and that of ``ring_clk`` 147, 111 and 91 ps. The port
registers lie within 9.2 ps of the mean. In release 1.4 they are 271, 203
and 164 ps for ``clk`` and 152, 116 and 96 ps for ``ring_clk``, with the
port registers within 11.5 ps of the mean (run 38). In release 1.5 they
are 271, 201 and 161 ps for ``clk`` and 181, 136 and 110 ps for
``ring_clk``, with the port registers within 11.2 ps of the mean (run 39). Every stream and ring output is driven by a register, and
every input enters a register through at most a few gates, so no port arc
passes through an SRAM.

5.2 Timing views
----------------

The Liberty views model the functional mode at the three corners listed
below. Each was written in a session with its corner alone, because with
several corners loaded the fast view takes the slow clock-to-output. They
were written from the functional constraints without their input drivers, so
the chip's own driver is counted once. Their arcs carry the 5% derates of the
constraints, and each clock pin carries the block's insertion delay as its
minimum and maximum clock-tree path. The model writer leaves the derates off
the clock-to-output arcs, so their delay tables are scaled by the late derate
(1.05) and, in the early group, by the early derate (0.95) after writing.

======= =============== ====================== ========================
 view    corner          clk to m_axis_tvalid   clk insertion, min-max
======= =============== ====================== ========================
 SS      0.63 V, 100 C   471 ps                 224 to 291 ps
 TT      0.70 V, 25 C    337 ps                 170 to 216 ps
 FF      0.77 V, 0 C     260 ps                 138 to 174 ps
======= =============== ====================== ========================

The delays are read from the views at zero input slew and the least load of
their tables. Views of release 1.0 gave 448, 321 and 248 ps, without the
derate.

The kit's extraction rules hold a single process corner, so one SPEF serves
all three corners. Its wire capacitance is about 10% above that of the
sign-off extraction (93.4 against 84.7 pF in total). Nets that reach no load,
such as unused carry and SRAM outputs, have no wires and no parasitics.

The constraints of both modes are handed as the block uses them. They source
the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``), which place
the port budgets at the mean clock arrival, and expect ``::clock_tree_built``
to be 1 on the routed block, so that the clocks are propagated.

5.3 Views against the block's own timing
----------------------------------------

``make check-liberty`` times the ECO database in the layout tool with its
SPEF and the functional constraints, drivers included, one session per
corner. For each input port it takes the worst path to a register for each
edge of the data and each clock, and forms the setup constraint as the data
delay from the pin minus the capture clock latency from the clock pin plus
the register's setup time. The hold constraint is the late capture latency
minus the early data delay plus the hold time. Clock uncertainty is in
neither, as in the views. For each output it takes the delay from the clock
pin to the port, late and early, for each edge at the port. The reset ports
are bounded by a delay that ignores latency, so their capture latency is read
from a path that the synchronizer launches.

Each arc of the view of that corner is read at the operating point of the
same path: the slews at the clock and data pins that the constraints' BUFx4
drivers give (13 to 93 ps at SS), and the constraints' load (4 fF, 10 fF on
the ring outputs) plus the view's pin capacitance, which the chip's timer
adds. A port or arc present on one side only, or a line of either that
cannot be read, fails the check.

The tolerance is 5 ps. Read at their own index points, the hold tables
equal the block's figures to 0.01 ps. The setup tables of some capture
registers are off by a fixed amount of their own, in either direction. The
offset is unchanged when every clock is ideal and nearly unchanged without
derates, so it lies in the data path or setup time that the model writer
takes for those registers and not in their clock latency. Linear reading
between the points, 20 to 40 ps of slew apart, adds up to 3 ps. A lost
derate (12 to 25 ps on these arcs) or a counted driver (5 to 25 ps) stays
well outside the tolerance.

The worst difference (view minus block) of each interface and kind is listed
below. The block is the release 1.0 ECO database (commit c93c267), and the
views are rebuilt from it with the derated clock-to-output arcs.

==================== ================ ====== ========= ========= =========
 ports                kind             arcs   SS (ps)   TT (ps)   FF (ps)
==================== ================ ====== ========= ========= =========
 stream inputs        setup            262    +3.5      +2.9      +1.6
 stream inputs        hold             262    -3.1      -2.6      -1.4
 stream outputs       clock-to-output  524    +0.5      +0.4      +0.3
 ring inputs          setup            18     +4.5      +3.8      +2.5
 ring inputs          hold             18     -3.0      -2.8      -1.8
 ring outputs         clock-to-output  36     +0.5      -0.4      -0.4
 scan, chains 0 to 6  setup            14     +2.7      +2.2      +1.5
 scan, chains 0 to 6  hold             14     -2.4      -1.9      -1.3
 scan, chains 0 to 6  clock-to-output  28     -0.5      -0.5      -0.3
 scan, chain 7        setup            2      +1.4      +1.2      +0.8
 scan, chain 7        hold             2      -1.1      -1.0      -0.6
 scan, chain 7        clock-to-output  4      +0.3      +0.3      +0.2
 resets               setup            8      +0.6      +0.5      +0.3
==================== ================ ====== ========= ========= =========

Each arc count holds both edges of the data, and for clock-to-output the late
and early delay as well. The views of release 1.0 gave the same setup and
hold figures but clock-to-output up to 24.4 ps faster (late) and 23.3 ps
slower (early) than the block at SS, 17.2 and 16.6 ps at TT and 13.2 and
12.6 ps at FF. The clock pins' insertion delays and pulse-width and period
arcs are not compared, and neither is the scan shift mode, which has no view.

The views of release 1.1 and 1.2 fail the check on setup alone, on a few
ring inputs, for the reasons of section 5.4.

5.4 Errors of the views
-----------------------

The views differ from the block's own timing by amounts that the model
writer sets, not the flow (run 23, on the views of release 1.1). Their
setup time and clock latency equal the block's. Their data arrival differs
in three ways. Each input is timed with every other input at the last slew
of its table, which makes the setup arcs of the ring inputs pessimistic
where paths from several inputs meet. The wire delay of each input's own net
is that of a step at every slew, which makes setup optimistic by a part that
grows with the chip's input slew. Paths through the carry-to-sum arcs of the
full adders are left out, which made the rise setup of ``m_axis_tready``
0.6 ps optimistic at SS. The constraints, the session's libraries and the
input drivers were each ruled out, since the written model is the same
without them.

The bounds of view minus block over every arc of ``make check-liberty`` on
the views of release 1.2 are given below. A positive setup or hold figure,
a positive late clock-to-output figure and a negative early one are
pessimistic for the chip, and the opposite signs are optimistic.

=================== ================ ================ ================
 kind                SS (ps)          TT (ps)          FF (ps)
=================== ================ ================ ================
 setup               -0.20 to +7.80   -0.19 to +5.26   -1.16 to +3.21
 hold                -3.21 to +0.24   -2.43 to +0.17   -1.30 to +1.04
 clock-to-output,    -0.87 to +0.68   -0.62 to +0.45   -0.56 to +0.34
 late
 clock-to-output,    -0.83 to +0.16   -0.57 to +0.14   -0.58 to +0.02
 early
=================== ================ ================ ================

The largest setup pessimism is on ``ring_in_data[0]`` to
``ring_in_data[4]`` (+7.8 ps at SS, +5.3 ps at TT), against ring paths
with more than 1.7 ns of slack. The check reads each arc at the slew that
the constraints' driver gives at the pin, so it does not show the setup
optimism at larger slews. On the release 1.1 views run 23 measured it at
the index points of the worst stream input (``s_axis_tdata[36]``), the same
at all three corners within 0.2 ps, as listed below.

============== ======== ======== ======== ======== =========
 input slew     10 ps    20 ps    40 ps    80 ps    160 ps
============== ======== ======== ======== ======== =========
 setup error    -1.0     -2.0     -4.0     -6.8     -8.2
============== ======== ======== ======== ======== =========

The chip must count this figure as setup margin on the stream and scan
inputs at the slew that it gives at the pins. Hold and clock-to-output stay
within 3.3 ps in both directions.

On the views of releases 1.3 and 1.3.1 every arc of ``make check-liberty``
lies within the check's 5 ps tolerance at every corner, with the same
figures in both: the worst setup figures are
+4.00 ps at SS, +3.38 ps at TT and +2.14 ps at FF, and the worst hold
figures -3.49, -2.59 and -1.85 ps.

The ring pins lie in the west part of the south edge and the ring node 50
to 80 um east of them, so each ring input ran on a long wire to its first
cell. The pessimism of the paths where the ring inputs meet grows with that
wire: release 1.5.1's first ECO read +6.45 ps on the rise setup of
``ring_in_data[4]`` at SS (view 219.39 ps, block 212.95 ps, at a pin slew
of 60 ps), over the tolerance. From release 1.5.1 each ring input drives a
port buffer beside its pin, which the clock tree stage places and keeps
under dont-touch, and the ring input setup figures fell to +0.19 ps at SS
and +0.15 ps at FF (run 41).

5.5 Input hold and minimum delays
---------------------------------

The stream and scan inputs are timed with a minimum input delay of 0 ps
from the mean clock arrival, since the chip sets none, and the block
delays them with hold buffers. A minimum delay agreed for the fabric next
to the block, or for the test wiring, would let some of those buffers go.
The table gives what each agreement would save, estimated from sign-off's
figures by moving the slack of the paths that it reaches and taking out
the buffers that then keep hold without their delay (``make hold-trace``,
release 1.3 in run 34 and release 1.4 in run 38). Effects on wires and on
the repair's own choices are not modelled.

============================================ ======================== ========================
 agreement                                    release 1.3 (run 34)     release 1.4 (run 38)
============================================ ======================== ========================
 stream inputs, minimum input delay 20 ps     156 buffers, 9.0 uW      141 buffers, 8.2 uW
 stream inputs, minimum input delay 40 ps     323 buffers, 19.0 uW     264 buffers, 15.4 uW
 scan inputs, a minimum delay for the links   16 buffers on first      18 buffers on first
 from ``scan_in``                             links                    links
 SRAM hold time of 20 ps in place of the      718 buffers, 44.0 uW     none left to save
 models' 50 ps
============================================ ======================== ========================

Release 1.4 holds 280 buffers for the stream inputs and 20 for the scan
links, 18 of them on the first link of a chain. Its SRAM clock pins lead
the registers that write them (specification, section 6.1), so no buffer
serves an SRAM input. A real SRAM hold time of 20 ps would instead let the
lead shrink, and with it the clock taps on the upper tree levels, which
draw about 19 uW. All SRAM figures rest on the abstract models and, like
the savings, are estimates.

6. Power
========

The power of the ECO layouts on the sustained porous workload of the
testbench, at TT and 0.7 V, is given below (runs 27, 31 and 39).

=========================== ============ ============ ============
 part                        1.2 (mW)     1.3 (mW)     1.5 (mW)
=========================== ============ ============ ============
 SRAM macros                 67.9         67.9         50.2
 registers                   10.6         10.5         10.5
 logic                       7.0          6.9          6.8
 clock network               4.7          4.8          5.1
 total                       90.1         90.1         72.6
=========================== ============ ============ ============

Release 1.5's SRAM figure is lower because each SRAM is clocked only in
its enabled cycles (section 4): about 52% of the workload's cycles for a
population bank and 19% for a neighbor macro. Leakage is 1.34 mW of the
total in releases 1.2 and 1.3 and 1.33 mW in release 1.5, 1.29 mW of it in
the SRAM models.
The replay count of release 1.3 takes 0.075 mW. For IR analysis each 256x64 macro is taken at
3 mW and each 256x128 macro at 5 mW.

The specification's limit of 2% static drop per rail is the block's share,
counted from its M9 supply pins to the cells. The block's own drop in
release 1.2 is 0.85% on VDD and 0.54% on VSS with every M9 strap fed (run
27), and 0.86% on the worse rail in release 1.3 (run 31), against 1.99% in release 1.1, whose rails were on M1 alone. The chip's drop up to those pins
adds to it and must be held within the chip's own share.

7. Hand-off views
=================

``make handoff`` writes the views below into ``build/handoff`` from the
leakage ECO database and its GDS, and ``make check-handoff`` reads them back as the chip
does. ``make check-liberty`` compares the Liberty views with the block's own
timing, as section 5.3 describes. The check finds every pin of the abstract on its edge and layer, the
supply pins, the keep-out obstructed on M1 to M4 and empty in the GDS, every
port of the netlist in each Liberty view with the arcs of its budget, the
constraints of each mode matching the netlist with no object unmatched, and
parasitics on every net of the netlist that reaches a load.

================================ ===========================================
 view                             content
================================ ===========================================
 ``lbm_engine.gds``               layout, with the SRAMs as empty cells
 ``lbm_engine.lef``               abstract
 ``lbm_engine_SS.lib``,           timing model of the functional mode, one
 ``lbm_engine_TT.lib``,           a corner
 ``lbm_engine_FF.lib``
 ``lbm_engine.v``                 netlist without fill and decap cells, tap
                                  cells included
 ``lbm_engine.spef``              parasitics of every corner
 ``lbm_engine.func.sdc``,         constraints of function and scan shift
 ``lbm_engine.shift.sdc``
================================ ===========================================

8. Spare cells
==============

Release 1.2 carries 1,176 spare cells in 56 islands for functional fixes in
the metal and via layers alone, with 112 tie cells that hold their inputs.
The mix of an island, the naming and the islands' places are in the
specification, section 8.2. Every island holds inverters, buffers, NAND2,
NOR2, AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2 and AO22 cells, two SDFH scan
flops, a hold delay cell and a tie cell of each level, all RVT. Their
inputs are tied low, the spare flops take no clock and are in no scan
chain, and the spares are in the handed netlist and timing views like any
other cell. The picture below shows them on the routed ECO layout (red,
with their tie cells in blue).

.. image:: images/spares.png

The spares take 147.8 um2, 0.44% of the core, and draw 0.1 uW of leakage
at TT. A fix that uses them changes no cell, place or master of the base
layers, so the abstract and the pins stay as handed.

8.1 Release 1.2.1
-----------------

Release 1.2.1 adds the replay count to STEP_CYCLES bits 31:16 in the metal
and via layers of release 1.2, on 523 of its spares (run 28). For the chip:

* Ports, pins, pin order, outline and the base layers are those of release
  1.2 (sign-off's ``[frozen]``), and so are the abstract and the supply.
  The masks of M1 (the landings of new V1 vias) to M7 and V1 to V6 change;
  V0, V7, M8, V8 and M9 do not.
* STEP_CYCLES is four bytes wide. A read frame of it stays complete with two
  data bytes, so a host that reads only bits 15:0 works as before
  (interface specification, section 3.2).
* The timing views of the change were built and pass the view checks; the
  setup and hold figures of the block move by a few picoseconds (run 28).
* The change misses the slew limit on 168 pins at SS and one ring clock pin
  at TT, and three attempts did not close it (runs 28 and 29), so release
  1.2.1 is not signed off and the count is handed in release 1.3.

8.2 Release 1.3
---------------

Release 1.3 lays out the head's RTL, with the replay count, afresh on the
same outline, pins and supply, and replaces the spare plan of section 8
with that of the specification, section 8.2 (run 30). For the chip:

* The abstract, pins, pin order and supply are those of release 1.2. Every
  mask changes, since the cells are placed again.
* The block carries 1,354 spares and 149 tie cells (178.3 um2): 44 general
  islands of release 1.2's mix, 16 control islands with four spare flops, a
  BUFx6f and an INVx4 each near the step control, arbiter, ring and stream
  registers, 28 tap buffers beside tight register groups, and a BUFx8 and a
  BUFx12 for new leaves of ``clk`` and ``ring_clk`` beside the ring
  registers. 80 spare flops lie within 40 um of the control registers,
  against 51 in release 1.2.
* STEP_CYCLES is four bytes wide, as in release 1.2.1 (interface
  specification, section 3.2).
* Setup at SS is +33.2 ps on the closed layout and +30.5 ps on the ECO,
  hold at FF +7.1 ps, and the port registers lie within 14.1 ps of their
  clock's mean (run 31). The hand-off views are built from the ECO and
  checked: LEF, GDS, Liberty at SS, TT and FF, SDC and SPEF pass, and the
  Liberty views lie within 4.0 ps of the block's own timing (section 5.4).
* The ECO's TT leakage is 1.343 mW against a goal of 1.299 mW that lies
  below the all-RVT floor of the layout; it is listed as open (run 31).

9. Estimates
============

The SRAMs are abstract views with typical-only timing and power models and
no layout. The SRAM and total power above rest on those models and are
estimates, and so does the IR drop, which takes the specification's figures
for the SRAM currents. Internal paths through the SRAMs are timed with a 10%
derate on their typical arcs. The GDS holds the SRAMs as empty cells, so the
chip must merge their layouts before its own DRC and LVS.
