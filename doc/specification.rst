==========================================================
LBM collide-and-stream engine: specification
==========================================================

.. ---------------------------------------------------------------------------
.. specification.rst : function, formats, timing and floorplan
.. ---------------------------------------------------------------------------

1. Design
=========

``lbm_engine`` advances a window of up to 192 fluid nodes of a D3Q19 lattice by
one time step for each start command. It uses pull streaming, in-place
bounce-back on solid links and incompressible BGK collision under a constant
body force along x. It is a flat ASAP7 hard macro with ten SRAM macros, closed
at 1.2 GHz (833.3 ps) at SS, 0.63 V, 100 C with OCV, with hold also closed at
FF. The chip holds 64 engines, each paired with one HBM3 pseudo-channel over
128-bit AXI4-Stream ports, and configured over a daisy-chained register ring.
Ports, registers, packet and frame formats are given in the interface
specification. Figures that rest on the abstract SRAM models are estimates.

The sizing parameter ``LANES`` sets the number of collide lanes (5 by
default). The node interval is ceil(20/``LANES``) cycles, so 5 and 6 lanes
both give 4 cycles (300 M node updates per second). The RTL takes 5 or 6
lanes, since its issue phase has two bits; 4 lanes would need five issue
cycles and a wider phase.

2. Lattice and populations
==========================

2.1 Velocities
--------------

Population ``i`` has velocity ``c_i``, weight ``w_i`` and opposite
``opp(i)`` as listed below. Population 19 is a pad that always reads and is
written as zero.

==== ============ ====== ======== ==== ============ ====== ========
 i    c_i          w_i    opp(i)   i    c_i          w_i    opp(i)
==== ============ ====== ======== ==== ============ ====== ========
 0    ( 0, 0, 0)   1/3    0        10   (-1, 1, 0)   1/36   9
 1    ( 1, 0, 0)   1/18   2        11   ( 1, 0, 1)   1/36   12
 2    (-1, 0, 0)   1/18   1        12   (-1, 0,-1)   1/36   11
 3    ( 0, 1, 0)   1/18   4        13   ( 1, 0,-1)   1/36   14
 4    ( 0,-1, 0)   1/18   3        14   (-1, 0, 1)   1/36   13
 5    ( 0, 0, 1)   1/18   6        15   ( 0, 1, 1)   1/36   16
 6    ( 0, 0,-1)   1/18   5        16   ( 0,-1,-1)   1/36   15
 7    ( 1, 1, 0)   1/36   8        17   ( 0, 1,-1)   1/36   18
 8    (-1,-1, 0)   1/36   7        18   ( 0,-1, 1)   1/36   17
 9    ( 1,-1, 0)   1/36   10
==== ============ ====== ======== ==== ============ ====== ========

2.2 Slots and neighbor lists
----------------------------

Each node of the window has a slot number ``s``. Slots 0 to N-1 hold the fluid
nodes that a step updates, with N taken from the NODES register (1 to 192).
Slots N to 203 hold halo nodes, which a step only reads and which the stream
writes between steps. N plus the halo must fit in 204 slots, so a window of
192 fluid nodes has at most 12 halo nodes.

The neighbor list of fluid slot ``s`` holds, for each direction ``i`` from 1
to 18, a 9-bit field ``{solid, nbr[7:0]}``. ``nbr`` is the slot of the
upstream node at ``x - c_i``, from which population ``i`` is pulled. A solid
flag of 1 marks the link as a wall. A non-solid field with ``nbr`` of 204 or
more is an error: the link is taken as solid and STATUS.error is set. The
neighbor number of a solid link is ignored.

2.3 Streaming
-------------

A step reads copy ``cur`` and writes copy ``!cur`` of the population memory.
For fluid node ``n`` the pre-collision population ``i`` is

* population 0 of slot ``n``, for ``i`` = 0,
* population ``i`` of slot ``nbr_i``, for a fluid link,
* population ``opp(i)`` of slot ``n``, for a solid link (in-place bounce-back).

Each node therefore needs 19 reads of copy ``cur`` and 5 writes of copy
``!cur``. Reads and writes use different copies, so no read-after-write
hazard exists inside a step. ``cur`` toggles when the last write of a step has
retired, and it is 0 after a core reset.

3. Formats and collision
========================

3.1 Formats
-----------

The formats below are the only ones visible outside the lanes.

================ ======== ============= =======================================
 quantity         bits     fraction      meaning
================ ======== ============= =======================================
 d_i              s16      14            population deviation from w_i
 rho, ux, uy, uz  s20      18            moments
 usq, eq_i        s20      18            squared speed, equilibrium deviation
 OMEGA            u16      14            relaxation rate
 FORCE (g)        s16      18            body acceleration along x
 MOMENTUM         s40      18            sum of ux over a step's fluid nodes
================ ======== ============= =======================================

Every narrowing rounds to nearest with ties to even (written ``rne(v, k)``
for dropping ``k`` fraction bits) and then saturates to the target width
(written ``sat_w``). Widening and exact sums are not narrowings.

3.2 Moments
-----------

For each node, with all sums exact:

* ``rho = sat20(16 * sum(d_i))`` over i = 0 to 18,
* ``ux = sat20(16 * sum(c_ix * d_i))``, and likewise ``uy`` and ``uz``,
  where the factor 16 is the shift from 14 to 18 fraction bits,
* ``usq = sat20(rne(ux*ux + uy*uy + uz*uz, 18))``.

The velocity is the momentum sum, because the model is incompressible and
needs no divide.

3.3 Equilibrium, force and relaxation
-------------------------------------

For each population ``i`` of the node, again with exact intermediate values
unless a narrowing is named:

#. ``cu = c_ix*ux + c_iy*uy + c_iz*uz`` (exact, Q.18, 22 bits, since
   ``-ux - uy`` reaches 2^20)
#. ``t2 = rne(9 * cu * cu, 19)`` (4.5 cu^2 in Q.18)
#. ``t3 = rne(3 * usq, 1)`` (1.5 usq in Q.18)
#. ``a = rho + 3*cu + t2 - t3`` (exact, Q.18)
#. ``eq = sat20(rne(a * W_i, 18))``
#. ``diff = eq - 16*d_i`` (exact, Q.18)
#. ``v = 2^18 * d_i + OMEGA * diff + c_ix * g * K_i`` (exact, Q.32)
#. ``d_i' = sat16(rne(v, 18))``

The weight and force constants are the integers below. ``W`` is ``w_i``
rounded to 18 fraction bits and ``K`` is ``3 w_i`` rounded to 14 fraction
bits.

============= ========= =========
 population    W_i       K_i
============= ========= =========
 0             87381     0
 1 to 6        14564     2731
 7 to 18       7282      1365
============= ========= =========

``t2`` and ``t3`` cannot overflow their intermediate widths, so they need no
saturation. Population 19 is written as zero.

3.4 Momentum
------------

The momentum accumulator adds each fluid node's ``ux`` (Q.18, sign-extended)
into 40 bits, wrapping. It is cleared when the core accepts a start, and its
sum is loaded into the core's result register at done, from which the ring
side copies it into MOMENTUM (section 5.1). Software derives permeability
from it.

4. Memory map
=============

4.1 Population banks
--------------------

Eight 256x64 banks hold the populations. Word ``k`` (0 to 4) of slot ``s``
holds populations 4k to 4k+3, with the lowest population in bits 15:0. The
word address is ``w = 5*s + k`` (0 to 1019). The bank is ``w[2:0]``, the row
is ``w[9:3]`` and the SRAM address is ``{copy, row}``. Consecutive words of a
node therefore fall in consecutive banks, and the two copies are the two
halves of every bank. Rows 127 of each copy hold words 1016 to 1023, of which
1020 to 1023 are unused.

4.2 Neighbor macros
-------------------

Two 256x128 macros hold the neighbor lists. Word ``s`` of NBR0 holds
directions 1 to 9 and word ``s`` of NBR1 directions 10 to 18. Field ``j``
(0 to 8) lies in bits ``9j+8:9j``, with the solid flag in bit ``9j+8``, and
holds direction ``j+1`` in NBR0 and ``j+10`` in NBR1. Bits 127:81 are stored
and ignored.

5. Step operation
=================

5.1 Start and done
------------------

A start is written to CTRL over the register ring. The ring side accepts it
only when no start is outstanding, the core is idle and out of reset, and
NODES is 1 to 192. Otherwise the start is refused and only STATUS.error is
set. An accepted start copies NODES, OMEGA and FORCE into hold registers that
stay stable until the step ends, and crosses to the core. The core accepts it
when no stream packet is in progress (a start that arrives during a packet
waits until the packet has ended), copies the configuration, clears the
momentum accumulator and walks the slots 0 to N-1 in order. Done is raised
after the last write of the step has retired. The core then loads its result
registers, toggles ``cur`` and returns done to the ring side, which sets
STATUS.done. The first STATUS read that finds done set copies both results
into MOMENTUM and STEP_CYCLES, which keep them until the next such read
(interface, section 3.2).

5.2 Pipeline
------------

The units, in data-flow order, are listed below with their work.

==================== ==========================================================
 unit                 work
==================== ==========================================================
 stream_port          skid buffers on both streams, packet decode, loads and
                      unloads while no step runs
 step_control         start, slot walk, done after the last write, ``cur``,
                      configuration hold, step cycle count
 index_fetch          reads both neighbor macros for a slot and registers the
                      18 fields
 bank_addr            source slot and population per direction, word address,
                      bank, row and lane
 bank_arbiter         request window of two nodes, one grant per bank per
                      cycle, mask and replay, write-queue drain
 pop_bank (x8)        SRAM wrapper with address and data registers in front
                      and the read register behind
 gather_xbar          16-bit lane select per bank and tag-steered write into
                      the collide buffer
 collide_buffer       five node entries of 19 x 16 bits with valid bits
 moments              node register, rho, u and usq, and the issue schedule
 force_constants      face and edge force ``g * K_i`` for every lane, held for
                      the step
 collide_lane (xL)    equilibrium, force and relaxation of one population per
                      cycle
 writeback_packer     five words per node into a two-word queue per bank
 momentum_acc         40-bit sum of ux over the step
 ring_node            ring frames, registers and the crossings to the core
==================== ==========================================================

The conflict-free latency of one node, counted from the cycle in which its
index read address is presented, is given below.

======= ======================================================================
 cycle   stage
======= ======================================================================
 0       index read address at both neighbor macros
 1       neighbor words registered
 2       19 read requests built and registered in a window slot
 3 to 6  grants, one per bank per cycle, replay of the rest
 4 to 7  bank address registers drive the SRAMs
 5 to 8  read data registered behind each bank
 6 to 9  lane select and crossbar write into the collide buffer
======= ======================================================================

The last population is in the collide buffer by the end of cycle 9. A node
that waits in the index register for a free window slot or collide-buffer
entry adds its wait to this figure, and the limit is 12 cycles without
conflicts. A node is conflict-free when it reads no bank more than four
times and none of its reads loses a bank to another node's read or to a
write. A node that reads one bank five or more times needs that many grant
cycles, and the porous workload has such nodes (cycle model record).

5.3 Arbitration
---------------

The index read of the next slot is issued only when no index read is in
flight and the index register is empty or its node moves into the window in
that cycle, so neighbor words never overwrite a node that waits. This allows
one index read every two cycles, which is enough for a four-cycle interval.

The request window has two slots, each holding one node's 19 read requests
with a pending bit each, its collide-buffer entry and an age. A node moves
from the index register into a free slot when a collide-buffer entry is free,
and it allocates the entry at the tail of the five-entry FIFO. A slot is free
from the cycle after its last read was granted. The entering node is the
older one when the other slot is free or has its last read granted in that
cycle, and when the older slot's last read is granted the other slot becomes
the older. Both rules came from the protocol check, which found a lost
older slot and an overwritten index register under the first reading.

Each bank serves one access per cycle. Its priority is:

#. a write queue that holds two words writes its head,
#. the older slot's lowest-numbered pending read of that bank,
#. a write queue that holds one word writes its head,
#. the newer slot's lowest-numbered pending read of that bank.

A grant clears its pending bit in the same cycle, so a request that lost its
bank is replayed in the next cycle. Read data reaches the collide buffer
three cycles after its grant. The head entry of the collide buffer, once all
19 populations are valid, is copied into the node register of the moments
unit, at most once every node interval, and freed in the same cycle.

The write-back packer collects a node's results into five words and puts each
word into the two-word queue of its bank. A node's five words fall in five
different banks, and words for one bank arrive at least six cycles apart at a
four-cycle interval, so a queue that is full drains before the next word
arrives. The protocol check records the proof.

5.4 Lane schedule
-----------------

The moments unit issues a node to the lanes in ceil(20/``LANES``)
consecutive cycles. In issue cycle ``k`` lane ``l`` takes population
``k*LANES + l``. A population number of 19 or more is idle, and population 19
is written as zero. With 5 lanes, cycle 0 takes populations 0 to 4, cycle 1
takes 5 to 9, cycle 2 takes 10 to 14 and cycle 3 takes 15 to 19.

The moments of a node are held in a register of each lane stage that uses
them, loaded when the node's first issue cycle reaches that stage, so every
lane sees its node's moments for the four cycles of that node.

5.5 Throughput figures
----------------------

The sustained figure is the node interval, measured per step from the cycle
in which the core accepts start to done (the STEP_CYCLES register), summed
over the steps of the workload and divided by the node updates. Fill and
drain are included. The required value is at most 5.0 cycles per node
(1.25 times the conflict-free interval), and the target of the cycle model is
4.8. The stream exchange and the ring command loop between steps are measured
separately as the between-step figure, in core cycles from done to the next
accepted start, and the start-to-start interval per node is reported beside
both. The workload has two samples, an open one of 89% porosity and a tight
one of 26%, and the figure of the worse sample counts.

The start-to-start interval is held to the same 5.0 cycles per node and is
measured with the host loop of the workload run, which keeps the result reads
off the path between steps. The loop polls STATUS until it finds done set,
which also copies the finished step's results into MOMENTUM and STEP_CYCLES
(interface, section 3.2). It then exchanges the halo over the stream: one
unload packet of the slots whose populations the halo images, and one load
packet that writes those words into the halo slots of the same copy. It
writes the next start only when the stream has taken the last beat of the
load and returned the last beat of the unload, and then reads STEP_CYCLES and
MOMENTUM of the finished step while the next step runs. The registers keep
the finished step's results until the next STATUS read that finds done set,
so these reads return them however soon the next step ends and however late
they arrive on a ring shared with other engines. A start written while the
last handshake is still returning to idle is held rather than refused, so
done is reported as soon as the results are taken from the core.

5.6 Replay count
----------------

STEP_CYCLES carries the replay count of the step in bits 31:16 beside the
cycle count in bits 15:0. It tells software how much of a step went to bank
conflicts, which the node order of the window decides.

A replay cycle is a core cycle of the step in which at least one read of the
window loses its bank: a busy slot holds a pending read of bank ``b`` at the
head of that bank, and bank ``b`` is granted to the other slot's read or to
a write. The read is replayed in the next cycle (section 5.3). In the
arbiter's signals, with ``live_read[w][b]`` for a busy slot ``w`` with a
pending read of bank ``b`` and ``read_win[w][b]`` for its grant, a cycle is a
replay cycle when

    replay = OR over w in {0, 1} and b in 0..7 of (live_read[w][b] AND NOT read_win[w][b])

is high. Reads of one node that wait behind that node's own lower-numbered
read of the same bank are not replays, since only the head read of each bank
competes. A cycle in which several reads lose counts once. In the cycle
model's terms, a replay cycle is a cycle in which ``arbitrate`` finds a read
candidate of some bank that is not the bank's winner.

The arbiter does not take the flag from the grant logic. A read that lost
its bank leaves its slot busy and its bank pending in the next cycle, while
that bank's request register in ``pop_bank`` shows the grant that it lost
to. The loss is found there, a cycle after it happened, from registers
alone, registered by bank and then joined, so the flag is high three cycles
after each replay cycle. An RTL assertion holds it equal to the direct form
above, delayed by three cycles.

The count is cleared two cycles after the accepted start, from registers,
before any replay of the step can reach it: the step's first grant comes
at least three cycles after its first index read (section 5.2), and the
flag three cycles after the grant. An RTL assertion checks that no flag
arrives while a clear is pending. It grows by one for each replay cycle and stops at 65,535. It is
kept in four nibbles, each with its own clear, its own all-ones flag and a
registered carry out of the nibble below, so that no path of the count runs
further than one nibble in a cycle; the count settles at most three cycles
after its last step; the last replay comes at least 17 cycles before
done (the lanes and write-back of the last node), and an RTL assertion checks
that neither a carry nor the flag is pending at done. The ring side copies it with the cycle
count and MOMENTUM at each STATUS read that finds done set, under the same
qualified crossing (section 6.3). The core count is cleared only by start and
not by a core reset, since it is itself the held data of the crossing. The
field follows every rule of the cycle count: 0 after a ring reset, renewed
only by a STATUS read that finds a completed step's done, unchanged by a
refused start, and a read while busy gives the value of the step last seen
done. A core reset during a step ends the step
without done, so neither field changes.

Replays happen only while reads are pending, which is strictly inside the
cycles that bits 15:0 count, so STEP_CYCLES[15:0] minus STEP_CYCLES[31:16]
is the number of cycles of the step in which no read lost its bank. A window
in which no read loses a bank reads 0; the conflict-free node of section 5.2
is such a node. The count measures lost bank requests, not lost time: the
window slots and the collide buffer absorb most replays, and both porous
workload samples run within one cycle of the conflict-free schedule while
counting 172 and 219 replay cycles (cycle model record). That schedule is
4N + 27 cycles for N nodes when no node reads one bank more than three
times, as in the conflict-free window of section 5.2 (31 cycles for one
node). A window whose nodes read one bank four times can take one cycle
more: 32 cycles for one such node, 412 and 796 cycles for windows of 96 and
192 nodes that read only their own five words, and 796 for both porous
samples. The cycle model gives the same counts. It is therefore not the cycle count less the conflict-free
schedule. The conflict-free test window also counts 15, all while its first
ten nodes enter two cycles apart and lose reads to each other as the collide
buffer fills. A node that reads one bank five or more times needs as many
grant cycles, and those that wait behind its own reads are not counted.

6. Clocks, resets and crossings
===============================

6.1 Clocks
----------

``clk`` runs the core at 833.3 ps. ``ring_clk`` runs the register ring at
5 ns and is asynchronous to ``clk``. In scan shift both run at 10 ns.

SRAM clock gates. From release 1.5 each of the ten SRAM clock pins is
driven by a clock gate of its own, in its wrapper (``pop_bank``,
``nbr_bank``) and through the ``clock_gate`` wrapper. The gate's enable is
the macro's own enable (``sram_valid`` of a population bank, ``req_valid``
of a neighbor macro), so the SRAM clock rises in exactly the cycles in
which the macro is enabled. ``scan_en`` is its test enable, as for every
other gate (section 7). The function and the cycle behaviour are those of
release 1.4, because the SRAM model holds its output and its contents in a
cycle without enable. An assertion in each wrapper checks that the gated
clock rises at exactly the edges of ``clk`` before which the enable or
``scan_en`` stood high. Each rise of the gated clock flips one toggle and
each such edge of ``clk`` another, and at every falling edge of ``clk``
the two must differ as they did in reset.

The gate is sized for the macro's clock pin (25 fF) in the clock tree
stage, as an ICGx5, since an ICGx1 put the pins 79 ps behind their writers
at the first leaf. It stands at the mouth of its SRAM's pin channel and is
fed from the register tree of ``clk`` through a tap buffer of its own
(BUFx4), which stands at the tree net's nearest pin. The tree net then
carries one buffer input and not the wire to the SRAM. Without the tap
buffer the gates' wires held the registers under a tapped BUFx4 net back
by up to 15 ps, and the register skew rose to 36.8 ps.

SRAM clock lead. Each SRAM clock pin leads the registers that write it.
Its early arrival at FF, on the clock tree stage's placement estimate,
stands at least 10 ps before the mean early arrival of the registers that
drive its inputs. The lead is still taken at the SRAM's own clock pin,
where the input and read paths are checked, so the gate's delay (18.8 to
26.0 ps at FF and 44.6 to 52.2 ps at SS, run 39) is part of it and the tap
moves up the tree by as much more. The tree builder would put the gates on
a tree of their own with no bound on their lead, so their clock pins are
taken off before the tree is built. After it, each gate is first tapped
from the parent net of the nearest register leaf. A gate short of its
lead then moves its tap to the tree net that makes up the shortfall, at
most 25 ps beyond it, whose nearest pin lies closest to the gate. A net
that already carries a tap counts its distance once more for each, since
taps on one net shift each other and the net's registers. Every lead is
read again after each round of moves, so a gate that a later tap pushed
back moves again, and the stage fails after six rounds or where no tree
net makes up a shortfall. The SRAMs, their writers and the tree nets are
found by query in the clock script. Once the stage's repair is done the
lead is read again, and the stage fails below 5 ps or above 80 ps. These
bounds act on the stage's estimate. Sign-off's wires are judged by ``make
sram-paths``, which fails where a pin does not lead at FF, SS or TT or a
path group is under its margin.

The lead of 10 ps and its bound of 80 ps are derived from release 1.3's
closed layout and the first layout of release 1.4, with sign-off's wires
(runs 34 and 38). The gate changes neither, because the checks that set
them are taken at the SRAM pins, downstream of the gate. All SRAM path
figures rest on the typical-only SRAM models and are estimates.

* Releases 1.0 to 1.3 clocked each SRAM pin 14.1 to 26.8 ps after the mean
  of its writers at FF in early arrivals. The models give every input a
  hold time of 50 ps, and the input paths needed 820 hold buffers at
  sign-off's figures, with a worst deficit of 48.1 ps at FF.
* The first layout of release 1.4, built to a lead of 20 ps, reached leads
  of 22.5 to 64.5 ps at sign-off and needed no SRAM input hold buffer. Its
  input hold at FF without such buffers ran from the lead less 7.8 ps to
  the lead plus 9.5 ps, the lead being read in early arrivals and hold in
  the check's own terms with the late SRAM arrival and the reconvergence
  credit. A lead of 10 ps on the estimate therefore keeps the input paths
  at about 2 ps or more without buffers, and the routed repair covers the
  rest.
* A leading SRAM clock takes time from the input paths' setup and from the
  read paths' hold, and gives the read paths' setup more. On release 1.3
  the input paths had 236.2 ps of setup at SS and the read paths 184.2 ps
  of hold at FF. Section 9 keeps the 26.2 ps setup goal and 24 ps of setup
  time growth on the input paths at SS, which allows about 112 ps more lead
  at FF (the tree's delays at SS are 1.65 to 1.78 times those at FF), and
  40 ps of hold on the read paths at FF, which allows about 144 ps. The
  upper bound of 80 ps keeps inside both. The gate's delay grows 2.0 to
  2.4 times from FF to SS, more than the tree's, so the lead is smaller at
  SS than the tree alone would make it. That gives the input paths' setup
  at SS more room and takes from their hold at SS, which ``make
  sram-paths`` checks against the 24 ps margin below.
* The SRAM input pins keep a hold margin of 24 ps at SS for the spread of
  the SRAM's own hold time, 50 ps times the kit's largest SS to TT delay
  ratio less one (1.48 - 1.00). The SRAMs' derate of section 9 acts on
  their arcs and not on their checks. At FF the hold time is taken to
  shrink with the kit's cells (0.72), an assumption about an abstract
  model, so no margin is kept there beyond the routed repair's.

Gate enable timing. The gate's clock pin arrives ahead of its SRAM's pin
by the gate's delay, so it leads the registers that launch the enable by
the lead and that delay together. The enable is checked at the gate's
rising clock edge. Its setup therefore has the period less the lead, the
gate's delay and the gate's setup time, where the SRAM's enable input has
the period less the lead and the SRAM's 50 ps setup time. The population
banks' enable comes straight from the ``sram_valid`` register and the
neighbor macros' from the walk's issue logic, which already ends at the
SRAM's enable pin. Hold at the gate gains the lead and the gate's delay
over a path between registers of one leaf. On release 1.5's closed
layout, on the layout tool's extraction, the enables keep 136.6 ps of
setup and 135.7 ps of hold at the least over SS and FF (run 39). Sign-off
checks both as clock gating checks.

Register tree skew. The taps load the tree, and the skew of the register
tree rose from 38.8 ps at sign-off in release 1.3 to 44.9 ps in release
1.4. The setup repair that followed rebuilt 1,360 cones of logic, where
release 1.3's had rebuilt 138, with about 98 uW more in logic and repair
buffers (run 38). The clock tree stage measures the skew as the spread of
the clock arrival over the registers of ``clk`` at SS, on its own
placement estimate and without the SRAM clock pins, as sign-off leaves
them out. That figure was 29.6 ps for release 1.3 and 32.3 ps for release
1.4, 0.76 and 0.72 of sign-off's. The stage fails above 28 ps: release
1.3's 38.8 ps at sign-off, the last skew with a small setup repair, times
the smaller of the two ratios (``clock_skew.rpt`` of the stage). Release
1.5 reads 19.5 ps there (run 39).

Clock gate thresholds. The tree builder balances the tree with SLVT clock
gates, and the leakage ECO of section 9 leaves every cell of the tree as
built. In the first gated layout 133 SLVT gates leaked 8.9 uW at TT after
the ECO, which left it 1.0 uW over its goal. The clock tree stage
therefore puts each SLVT gate back to LVT where the latest arrival at SS
of the registers below it stays within its clock's latest, so that the
skew cannot grow, and repair takes no SLVT gate after the tree. In
release 1.5, 120 of the 133 went back and the stage's skew fell from 23.6
to 19.5 ps (run 39).

``make sram-paths`` gives the offsets and both path groups at each corner
on sign-off's wires and fails where a group is under its margin or an SRAM
clock pin does not lead. ``make signoff`` runs it on both layouts. The
figures before and after the lead are in run 38, and release 1.5's in run
39.

6.2 Resets
----------

``rst_n`` resets the core and ``ring_rst_n`` the ring side. Both are active
low and asynchronous at the pins. Each is synchronized in its own domain by a
two-flop reset synchronizer and acts synchronously, because the kit's scan
flops have no asynchronous reset. Each domain also receives the other domain's
reset through a synchronizer of its own, which clears its end of the start and
done crossings. Control registers are reset. Data registers behind a valid
bit are not.

Each reset must be held low for at least 40 ns (8 ``ring_clk`` cycles) with
both clocks running. That covers the two-flop synchronizer in each domain,
the clearing of the start request and its view in the other domain, and the
stream port's skid buffers.

A reset of the core alone (``rst_n``) has these effects:

* A step in progress ends at once. Populations already written stay in
  copy ``!cur``, ``cur`` returns to 0 and the accumulator is cleared.
* ``s_axis_tready`` and ``m_axis_tvalid`` are low while the core is in reset.
  A packet in progress is cut. A cut load has written the words of the beats
  taken before ``rst_n`` fell, and no others. After the reset the stream port
  discards input beats up to and including the first beat with ``tlast``,
  and sends a single reset-marker beat with ``tlast`` before any other
  output, as soon as the reset ends, without waiting for the no-operation
  packet.
* The ring side sees the core as busy, so a start is refused. A start that was
  outstanding is dropped, STATUS.busy clears and STATUS.error is set. A done
  that had already been returned before the reset reached the ring side is
  reported as usual. STATUS.done stays set through a core reset.

A reset of the ring side alone (``ring_rst_n``) has these effects:

* The ring registers return to their reset values and STATUS reads busy until
  the core is seen idle. The ring reset acts within three ``ring_clk`` cycles
  after ``ring_rst_n`` falls and ends at the second ``ring_clk`` edge after it
  rises; a frame whose first byte comes at the third edge or later is taken.
  The engine neither takes nor forwards ring bytes while in reset, and after
  it only takes a frame whose first byte follows a cycle with
  ``ring_in_frame`` low.
* An outstanding start is dropped on the ring side. A step that the core has
  already accepted runs to its end and returns no done. A start refused this
  way can have reached the core with part of its configuration reset, in
  which case the core runs that step with a node count no larger than the one
  written, and returns no done. OMEGA and FORCE come from hold registers
  that have no reset, so that step runs with the values written.
* The next start is accepted only once the core is idle, so a done always
  belongs to the start that it answers.

An error event that has not reached STATUS when either reset acts can be
lost, and the beats dropped after a core reset set no error.

6.3 Crossings
-------------

The crossings between the two domains are listed below.

======================= ============= =========================================== ====================================================
 signal                  direction     scheme                                      latency, in cycles of the receiving clock
======================= ============= =========================================== ====================================================
 start request           ring > core   two-flop synchronizer, four-phase level     the core accepts the start 4 ``clk`` cycles after
                                                                                   the ring cycle of its commit, or 9 to 17 when it
                                                                                   is held behind the returning handshake; at most 17
 configuration hold      ring > core   qualified by the synchronized start         copied with the start, within the same bound
                                       request
 done acknowledge        core > ring   two-flop synchronizer, four-phase level     STATUS.done reads 1 from the fourth ``ring_clk``
                                                                                   edge after ``s_axis_tready`` rises at the end of
                                                                                   the step; at most 4
 core busy               core > ring   two-flop synchronizer, resets to busy       after a core reset, STATUS.busy reads 1 from the
                                                                                   third ``ring_clk`` edge after ``rst_n`` falls, and
                                                                                   an idle core reads idle from the fifth edge after
                                                                                   ``rst_n`` rises; at most 3 and 5
 cur                     core > ring   two-flop synchronizer, read when not busy   settled before STATUS.done is set
 error event             core > ring   toggle, two-flop synchronizer and edge      STATUS.error reads 1 from the fourth or fifth
                                       detect                                      ``ring_clk`` edge after a malformed one-beat
                                                                                   header is taken, by the phase of the clocks; at
                                                                                   most 5, plus up to 16 ``clk`` cycles when the
                                                                                   toggle of an earlier event is still held
 MOMENTUM, STEP_CYCLES   core > ring   qualified by STATUS.done, which the         copied by each STATUS read that finds done set,
                                       synchronized acknowledge sets               at its byte 1; no latency beyond done
 rst_n                   to ring       reset synchronizer                          acts at the second ``ring_clk`` edge after
                                                                                   ``rst_n`` falls and ends at the second after it
                                                                                   rises; at most 2
 ring_rst_n              to core       reset synchronizer                          acts at the second ``clk`` edge after
                                                                                   ``ring_rst_n`` falls and ends at the second after
                                                                                   it rises; at most 2
======================= ============= =========================================== ====================================================

The latencies of the done, core busy and error rows, and the start row's 4
cycles, were seen in a simulation of the RTL at the rated clocks, over
windows of one to six nodes and twelve phases of the malformed header (run
44). A held start is issued one or two ``ring_clk`` cycles after its commit
and reaches the core 4 ``clk`` cycles later. One or two ring cycles span
exactly 6 or 12 ``clk`` edges only when the clocks are in the exact 6:1
ratio, where the held start takes 10 or 16 cycles, as that simulation saw.
At any other ratio they span one edge more or fewer at some phases, so the
held start takes 9 to 17 cycles. That bound follows from this count of
edges for a ``ring_clk`` period of 5 to 6.5 ``clk`` periods; the project's
runs simulate only the exact ratio. The counts of the done, core busy and
error rows do not depend on the ratio: the acknowledge rises at the same
``clk`` edge as ``s_axis_tready``, the busy of a core reset is set and held
by the ring side's copy of the reset until the core's busy level has
settled, and the error toggle flips within one ring cycle of the header,
which the row's fourth or fifth edge covers at any phase. That follows from
the RTL and was not simulated off the exact ratio. The latencies of the
reset rows follow from the two-flop depth of the reset synchronizer.

7. Scan and clock gating
========================

The design has full scan in eight chains, stitched by location after the
first global placement. Once the clock tree is built, the flops between the
two ends of each chain are grouped by leaf clock net and the groups are
chained from the latest clock arrival at FF to the earliest, so that no
shift link meets a later capture clock beyond the spread of one leaf. Chain 7 holds the ring domain and chains 0 to 6 the
core flops, so no chain crosses a clock domain and no lockup latch is needed.
Flops are swapped to SDFH cells after the floorplan, and the inverting scan
output is accounted for in the chain order. ``scan_en`` drives every scan
enable and the test enable of every clock gate. Shift runs at 10 ns on both
clocks. Clock gates are ICG cells behind the ``clock_gate`` wrapper.

From release 1.5 the ten SRAM clock gates of section 6.1 take ``scan_en``
as their test enable too, so every SRAM is clocked in every shift cycle,
as in the releases before. Each other gate of the design is enabled by the
registers behind it, which hold their value in a cycle without enable, and
each SRAM gate by the macro's own enable, which the macro samples at the
same edge.

7.1 SRAM clock gating power
---------------------------

The SRAM model charges its clock pin 1.345 pJ on every edge, enabled or
not, so every SRAM drew 3.2254 mW at its clock pin in release 1.4 (2.398
edges per ns on the workload of run 38). The gate removes the edges of
the cycles without enable. The expected workload power of release 1.5's
closed layout is release 1.4's 90.325 mW less, for each SRAM, that clock
pin power times the fraction of the workload's cycles in which the macro
is not enabled, plus what the gates add. The enable fractions below are
the share of time at which each macro's enable pin stood high in the
workload simulation of run 38's sign-off power check, which is the share
of cycles because the enable changes only after a clock edge. All figures
rest on the abstract SRAM model and are estimates.

======================== ========= ============== ==================
 macro                    enabled   not enabled    saving (mW)
======================== ========= ============== ==================
 population bank 0        0.5190    0.4810         1.5513
 population bank 1        0.5195    0.4805         1.5500
 population bank 2        0.5203    0.4797         1.5473
 population bank 3        0.5178    0.4822         1.5552
 population bank 4        0.5189    0.4811         1.5518
 population bank 5        0.5185    0.4815         1.5531
 population bank 6        0.5177    0.4823         1.5557
 population bank 7        0.5201    0.4799         1.5479
 neighbor macro 0         0.1876    0.8124         2.6205
 neighbor macro 1         0.1876    0.8124         2.6205
 all                                               17.653
======================== ========= ============== ==================

A population bank is enabled in about half of all cycles, by the step's
reads and writes and by the stream port's loads and unloads between steps.
A neighbor macro is enabled once a node and by the neighbor list loads.

The gates add their own power. Each gate's clock pin toggles in every
cycle as the clock buffer before it did, and run 38's ICGx5 gates drew
1.88 uW each on average, so the ten add about 0.019 mW. Their enable pins
add 0.6 fF each to nets that toggle at most 0.96 times a cycle (a
population bank's enable, high 0.52 of the time), about 0.0015 mW in
all. The gated net from each gate to its SRAM pin (25 fF of
pin) toggles only in enabled cycles, which saves about 0.1 mW more that
the estimate leaves out. The tap buffer takes the place of release 1.4's
SRAM clock buffer.

The expected workload power of the closed layout is therefore 90.325 -
17.653 + 0.021 = 72.69 mW, and the goal of the sign-off configuration is
the lower of 80.0 mW and this estimate plus 1.0 mW, 73.69 mW.

8. Floorplan
============

The outline is a 1.6:1 rectangle, wider than tall, sized so that standard
cells and macros fill 53% of the core at the first placement. It was derived
once, from the synthesis at the RTL freeze, and is frozen in the floorplan
settings as numbers, so a later netlist changes the utilization and never
the die. That synthesis had 8,365 um2 of cells, 893 um2 of scan growth and
8,427 um2 of macros, 17,684 um2 in all, which asks for a core of 33,366 um2
at 53%. The core is a whole number of rows (0.27 um) and sites (0.054 um)
with a margin of 2.16 um on every side, and the die is 1.6 times as wide as
it is tall. The smallest such die that holds the core is given in the table
below. The floorplan check read 53.45% at the first placement of the
freeze, taps included. Release 1.1 forms the force constants once instead
of in every lane, which takes 1,021 cells and 332 flops off the flat
synthesis, so its first placement fills 52.87% of the same core. Release
1.2 adds 56 islands of spare cells (147.8 um2) and fills 53.31%. Release 1.3
carries the replay count and the spare plan of section 8.2 (178.3 um2) and
fills 53.42%. Release 1.5 adds the ten SRAM clock gates and fills 53.52%,
over the check's 53.5%, because synthesis drew the logic anew with 33.3 um2
more (section 8.1). Release 1.5.1 synthesizes the same text at high effort,
with 199.5 um2 less, and fills 52.92% (run 41). Release 1.5.2 synthesizes
its mended RTL at high effort and fills 52.98% (run 44). The die stays as frozen,
since the chip has a slot of this size for each engine, and the check
fails only above 53.5%.

============ ======================= ==========
 item         size (um)               area (um2)
============ ======================= ==========
 die          236.736 x 147.960       35,027
 core         232.416 x 143.640       33,384
 rows         532 of 4,304 sites
============ ======================= ==========

The plan's estimate was 212 x 133 um. The macros keep R0 or MY orientation
because their pins lie on M4 along one long edge, and every macro sits on a
multiple of the 48 nm M4 track pitch so that each pin meets a track. The
south row is flush with the core bottom, the north row lies 24 nm below the
core top, and the neighbor macros lie on the 2.16 um grid common to rows and
tracks.

================================ ==============================================
 region                           content
================================ ==============================================
 west edge                        ``s_axis_*`` lower half, ``clk`` and
                                  ``rst_n`` middle, ``m_axis_*`` upper half
 west strip                       ``stream_port``
 west centre                      NBR0 (MY) and NBR1 (R0) facing a channel
                                  with ``index_fetch``, ``bank_addr`` east
 north row                        banks 0 to 3 as two facing pairs
 south row                        banks 4 to 7 as two facing pairs
 centre band                      arbiter and bank registers at the channel
                                  mouths, crossbar, collide buffer, moments,
                                  packer
 east half                        collide lanes, the force constants among
                                  them, and momentum accumulator
 north-east corner                25 x 25 um keep-out, no cells and no routing
                                  on M1 to M4
 south edge                       ``ring_*`` west part, ``scan_*`` east part
================================ ==============================================

Signals route on M1 to M7 and cross the macros on M5 to M7. The power grid has
rails on M1 and M2, stacked vias to M8 and M9 straps, and block supply pins
on M9. The static IR drop is at most 2% per rail with 3 mW for each 256x64
macro and 5 mW for each 256x128 macro. From release 1.2 the design holds it
to 1.8% as a goal, to leave room for the estimated cell power.

The M9 straps of each net repeat every 5.4 um, so a row piece that ends at
a macro halo can run up to 4.7 um past its last crossing of a VDD strap.
On M1 alone (70 ohm per um of rail) a clock leaf buffer at such an end
dropped 1.99% in release 1.1. Release 1.2 doubles every rail on M2, joined
to M1 by cuts along its length, and the same buffer drops 0.95%.

8.1 Cell count
--------------

The requirements estimate about 50,000 placed cells. The block at
``LANES`` = 5 synthesizes to 55,764 cells, 12,041 of them flops, and its
routed layout places 68,646 cells with taps and spares (release 1.3, run
31). Release 1.2 synthesized 55,862 cells and placed 67,669 (run 27), and
release 1.5.1 synthesizes 52,819 at high effort and places 63,451 (run
41), and release 1.5.2 53,078 and 63,555 (run 44).
Neither is padded or cut: the difference comes from the pipeline that
1.2 GHz needs and from what the layout adds. The table below gives the
cells of each unit from a synthesis that keeps every unit of the top as a
module (``make synth-units`` on release 1.3's RTL). Its sum is 451 cells
above the flat build, because logic is not merged across the kept borders.

============================  =========  =========  ===========  ======  ======  ==========
Unit                          Instances  Registers  Other cells   Total  Macros  Area (um2)
============================  =========  =========  ===========  ======  ======  ==========
``reset_sync``                        4          8           12      20       0         2.9
``u_stream_port``                     1      1,247        2,391   3,638       0       632.1
``u_step_control``                    1        120          360     480       0        65.9
``u_index_fetch``                     1        172          199     371       2        60.6
``u_bank_addr``                       1         18          930     948       0        95.6
``u_bank_arbiter``                    1        948        5,011   5,959       0       790.1
``g_bank[*].u_pop_bank``              8      1,384        1,464   2,848       8       475.1
``u_gather_xbar``                     1          0        6,074   6,074       0       712.1
``u_collide_buffer``                  1      1,669        1,392   3,061       0       651.6
``u_moments``                         1      1,088        4,696   5,784       0       824.3
``u_force_constants``                 1         72          432     504       0        63.9
``g_lane[*].u_collide_lane``          5      3,584       17,405  20,989       0     2,938.4
``u_momentum_acc``                    1         61          230     291       0        42.2
``u_writeback_packer``                1      1,359        2,168   3,527       0       654.3
``u_ring_node``                       1        311          719   1,030       0       152.8
Top level                                        0          691     691       0        79.9
Sum of units                                12,041       44,174  56,215      10     8,242.0
Flat build                                  12,041       43,723  55,764      10     8,191.7
============================  =========  =========  ===========  ======  ======  ==========

The five collide lanes hold 37% of the cells and 30% of the flops, since
each lane is pipelined over eleven stages for the equilibrium, force and
relaxation arithmetic at 833 ps. The face and edge force are formed once in
``force_constants`` and drive all lanes from its registers, which saves
2,163 lane cells and 332 flops against one copy in every lane, for 504
cells in the shared unit. Lanes and shared unit together take 21,493
cells on the RTL of releases 1.2.1 to 1.4 and 21,479 on that of releases
1.5 and 1.5.1 (runs 37, 40 and 41), 6.7% and 6.8% fewer than the 23,045 of release
1.0, short of the goal of 15% (``make check-lane-cells``; 21,381 on
release 1.2's RTL, run 27). The replay count
adds 28 registers to the step control, 11 to the bank arbiter and 16 to the
ring node. The forms that were tried to go further are in
run 18. The gather crossbar, the bank arbiter and the moments unit hold
another 18,000 cells.

Release 1.5 synthesized 56,071 cells and 16,480.7 um2 with the macros,
33.3 um2 more than release 1.4's 55,764 cells and 16,447.4 um2 (run 39).
The ten SRAM clock gates take 2.6 um2 of it. Synthesis at its medium
effort rests on the order in which it meets the gates, and a change of the
text anywhere draws the cells anew, by some 0.2% of the area either way,
with the clock met by 1 ps instead of 4 by its own estimate. The unit
build (``make synth-units``, the same text and settings with the units
kept) shows the growth spread over units whose text did not change:

================================  ============  ============  ========
 unit (um2)                        release 1.4   release 1.5    change
================================  ============  ============  ========
 ``u_gather_xbar``                       712.1         724.1     +12.0
 ``g_lane[*].u_collide_lane``          2,938.4       2,945.8      +7.4
 ``u_moments``                           824.3         831.0      +6.7
 ``g_bank[*].u_pop_bank``                475.1         477.3      +2.2
 ``u_bank_arbiter``                      790.1         791.9      +1.8
 top level                                79.9          81.4      +1.5
 ten other units                       2,421.9       2,425.7      +3.8
 sum of units                          8,242.0       8,277.2     +35.2
 flat build                            8,191.7       8,225.0     +33.3
================================  ============  ============  ========

The population banks' share holds their eight gates (2.1 um2), and the
neighbor fetch's 0.6 um2 its two. Three other draws of the same text, at
other seeds, gave 16,408.1 to 16,427.0 um2, two of them missing the clock
by 32 and 53 ps by the estimate. Release 1.5.1 synthesizes at high effort, which
also builds at medium and keeps the better of the two: the flat build
takes 52,819 cells and 8,025.5 um2 of standard cells (16,281.2 um2 with
the macros), 199.5 um2 less than release 1.5 with the clock met by 2 ps
by the estimate, and the same function and registers. In the unit build
the medium build rates better and stands, so its units are those of
release 1.5.

The placed count of the routed layout is split by origin below
(``make cell-table`` on the final DEF of each release). The scan swap
replaces each flop by its SDFH twin in place, so it adds area but no cells
apart from the scan-out inverters of chains of odd length.

=============================  =============  =============  =============
 origin                          release 1.2    release 1.3  release 1.5.2
=============================  =============  =============  =============
 synthesized logic and flops          54,404         55,276         52,528
 logic rebuilt by repair               1,474            606            709
 scan-out inverters                        4              7              7
 clock tree                              649            741            747
 hold buffers                          2,355          2,936            240
 other repair buffers                  2,001          2,086          2,363
 taps                                  5,484          5,484          5,484
 port buffers                             10              7             15
 spare cells                           1,288          1,503          1,462
 placed cells                         67,669         68,646         63,555
=============================  =============  =============  =============

In release 1.3, repair removed 488 synthesized cells and rebuilt their
cones as 606 new ones, against 1,474 in release 1.2, because its first
placement met the repair's margin with less sizing. The spare cells include
their tie cells (section 8.2). Taps, one at each end of every row piece and
every 25 um along it, are 8% of the count and the largest addition. The
hold buffers serve the 50 ps hold of the SRAM inputs, the stream inputs,
whose registers are clocked after the port at FF, and short paths between
flops. Release 1.1
placed 66,476 cells with taps, with 658 clock tree cells and 2,183 hold
buffers, and release 1.0
placed 67,874 cells with taps from 56,883 synthesized cells, with 946 clock
tree cells and 2,253 hold buffers.


8.2 Spare cells
---------------

The layout carries spare cells for fixes in the metal layers alone. From
release 1.3 they stand in four kinds of island, sized for a change as large
as the replay count of section 5.6: general islands of one mix over the
whole core, control islands with more flops and drive where the control,
arbiter, ring and stream registers are, a tap buffer beside each register
group whose outputs are tight, and a clock spare for each tree beside the
ring registers. Release 1.2 and its metal change 1.2.1 carry 56 general
islands and nothing else (commit e70c337). Every spare is RVT, the flavour
of most of the design, except the clock spares, which take the LVT flavour
and the leaf masters of the trees. The library has no two-input mux, so an
AO22 with a spare inverter on its select takes that role.

The table gives the cells of each kind.

==================== ======== ======== ==== ====== ==================================
 cell                general  control  tap  clock  use in a fix
==================== ======== ======== ==== ====== ==================================
 ``INVx1``           2        2                    inversion, mux select
 ``INVx2``           1        1                    inversion with drive
 ``INVx4``                    1                    inversion of a long or loaded net
 ``BUFx2``           1        1                    buffering
 ``BUFx4``           1        1        1           buffering of a longer net, a tap
 ``BUFx6f``                   1                    buffering of a long or loaded net
 ``NAND2x1``         2        2                    logic
 ``NOR2x1``          2        2                    logic
 ``AOI21x1``         1        1                    logic
 ``OAI21x1``         1        1                    logic
 ``AOI22x1``         1        1                    logic
 ``OAI22x1``         1        1                    logic
 ``XOR2x1``          1        1                    compare, count
 ``XNOR2x1``         1        1                    compare, count
 ``AO22x1``          1        1                    two-input mux
 ``SDFHx1``          2        4                    scan flop
 ``HB1xp67``         1        1                    hold delay
 ``TIEHIx1``         1        1                    constant one
 ``TIELOx1``         1        1                    constant zero
 ``BUFx8`` (LVT)                            1      new leaf of ``clk``
 ``BUFx12`` (LVT)                           1      new leaf of ``ring_clk``
 spares              21       25       1    2
 low tie cells       2        2        1    1
==================== ======== ======== ==== ====== ==================================

The low tie cells of an island hold every input of its spares, the flops'
clock, data, scan input and scan enable included, so no spare switches and
no spare flop is clocked until a fix connects it. Spares are named
``spare_<island>_<cell>_<index>``, their tie cells
``spare_<island>_tie_<index>`` and the tie nets
``spare_<island>_low_<index>``. The first letter of an island's name gives
its kind: ``s`` general, ``c`` control, ``t`` tap and ``k`` clock. The
spares are placed after the first global placement and the scan stitching,
legalized with the rest of the cells and then locked in place. The places
of release 1.5.2 were planned on its own first placement. The
optimizer may not resize, move or remove any spare except the flops, which
stay free because a flop under dont-touch stops the clock tree builder. No
spare flop is in a scan chain: a fix that uses one stitches it in. The Vt
checks count spares as placed cells, and the leakage ECO leaves every spare
in its flavour.

The places come from the first placement of a release and the setup slack
of its placed design, and are fixed in the flow settings
(``flow/spare_plan.py`` writes them, called by ``make spare-plan``). A
register group is the set of registers of one RTL signal.

The places follow the netlist that they serve. Every full-layer release
plans them again on its own first placement, before its layout is closed,
since any new netlist can move the register groups. A metal-only change
keeps the places of its base, whose cells it uses. Release 1.5 kept the
places of release 1.3 and missed the tap rule: its gated netlist, which
synthesis drew anew, moved the five collide lanes, which are alike, to
other places in the lane half of the core. Against release 1.4's first
placement the placer put lane 0 north of the others (register centre from
y = 42.6 um to 103.2 um), lanes 2 and 3 to the south (96.3 to 58.3 um and
104.2 to 46.6 um) and lanes 1 and 4 between them, while every other unit
of more than 20 registers moved by 2 to 14 um. The lane groups with tap
spares moved by 21 to 94 um with their lanes, and the stream port groups
by 3 to 43 um with the registers around them, so that 19 of the 28 tap
spares stood 5.6 to 91.4 um from their groups (run 39). Release 1.5.1
planned the places again (run 41), and so did release 1.5.2, whose mended
netlist moved the lanes again, so that 18 of release 1.5.1's 23 tap
spares stood up to 71.2 um from their groups (run 44).

* Control islands are placed where a 20 um square holds the most registers
  of the step control, the bank arbiter and bank address unit, the ring
  node with the ring registers, the reset synchronizers and the stream port,
  each at the centre of those registers and at least 20 um, along x plus y,
  from the other control islands, until no square holds four. This gives
  15 islands in release 1.5.2, ten in the control, arbiter and ring band
  along the south edge and five in the stream port (release 1.5.1: 15,
  eleven and four; release 1.3: 16, ten and six).
* The 44 general islands are placed at the centres of equal shares of the
  other cells, taken band by band over seven bands of the core and leaving
  out the cells within 10 um of a control island, so that dense logic gets
  more islands and the macro channels few.
* A tap buffer stands beside the register with the least slack of each of
  21 groups in release 1.5.2 (23 in release 1.5.1, 28 in release 1.3): the
  12 groups of the design with the least setup slack at their outputs, and
  the 9 further control groups with less than 150 ps (11 in release 1.5.1,
  16 in release 1.3),
  the slack below which a metal fix takes a tapped net through a buffer
  beside its driver. A fix can then isolate such a group's outputs without
  taking an island's buffer.
* The clock spares stand at the centre of the ring registers. A fix that
  adds registers there connects a spare's input to the parent net of the
  nearest leaf buffer of its clock, as the flow does for the SRAM clock
  pins, so that no new flop hangs at the end of a long leaf wire.

The plan holds three figures, which ``make check-spares`` checks on the
placed layout and which fail the check when missed: at least 64 spare flops
within 40 um, along x plus y, of a register of the step control, the
arbiter slots (``u_bank_arbiter.g_slot[*]``) or the ring registers
(``u_ring_node.u_ring_regs``); every tap buffer and clock spare within 5 um
of its registers; and spare and tie cells at 1.5% to 3% of the placed cells
without taps and fill. The table gives the count of each kind.

========= ======== ======= ========== ====== ================ ==========
 kind     islands  spares  tie cells  flops  BUFx4 or larger  area (um2)
========= ======== ======= ========== ====== ================ ==========
 general  44       924     88         88     44               116.1
 control  15       375     30         60     30               54.0
 tap      21       21      21         0      21               3.1
 clock    1        2       1          0      2 (clock)        0.5
 total    81       1,322   140        148    97               173.7
========= ======== ======= ========== ====== ================ ==========

The table gives release 1.5.2's plan. Its spares take 173.7 um2, 0.52% of
the core, against 173.9 um2 in release 1.5.1 (23 tap islands), 178.3 um2 in
releases 1.3 to 1.5 (16 control and 28 tap islands) and 147.8 um2 in
release 1.2. The first placement of release 1.5.2 holds 1,462 spare and tie
cells, 2.59% of its 56,365 placed cells without taps and fill, and 82 spare
flops within 40 um of the step control, arbiter slots and ring registers
(62, 44 and 55 of each alone). That of release 1.5.1 held 1,466 (2.61% of
56,093) and 76 (66, 46 and 68), and that of release 1.3 1,503 (2.56% of
58,816) and 80 (62, 47 and 51).

The metal change of release 1.2.1 took 55 spare flops, 87 buffers and 98
repeater cells, most of them near the registers that the replay count
touches (run 28). The table counts the spares within 40 um, along x plus y,
of those registers (``u_step_control``, ``u_bank_arbiter``,
``u_ring_node.u_ring_regs`` and the grant registers ``sram_valid``,
``sram_write`` and ``sram_tag[9]`` of each population bank), on the placed
layout of each release, as ``make check-spares`` reports them. Release 1.2
has no replay count, so it counts fewer registers.

============================================================== ============ ============ ==============
 figure                                                        release 1.2  release 1.3  release 1.5.2
============================================================== ============ ============ ==============
 registers counted                                             1,203        1,258        1,258
 spare flops within 40 um of them                              61 of 112    87 of 152    88 of 148
 spare buffers of BUFx4 or larger within 40 um                 30 of 56     54 of 104    55 of 95
 spare flops within 40 um of the step control, slots and ring  51           80           82
 islands with four flops                                       none         16           15
 tap buffers, clock spares                                     none         28, 2        21, 2
============================================================== ============ ============ ==============

The register groups beside the tap buffers of release 1.5.2, with their
registers and the worst setup slack at their outputs in the first placement
after its repair at SS, are:

======= ================================================== ========= ==========
 island register group                                     registers slack (ps)
======= ================================================== ========= ==========
 t00    ``u_moments.square_ll``                                   63       27.5
 t01    ``g_lane[0].u_collide_lane.a_round``                       1       27.6
 t02    ``g_lane[4].u_collide_lane.omega_product_high``           30       27.7
 t03    ``g_lane[4].u_collide_lane.cu``                           22       27.8
 t04    ``g_lane[0].u_collide_lane.omega_local``                  16       28.3
 t05    ``g_lane[2].u_collide_lane.omega_local``                  16       28.7
 t06    ``u_force_constants.force_local``                         16       29.4
 t07    ``g_lane[1].u_collide_lane.omega_product_high``           30       29.6
 t08    ``g_lane[3].u_collide_lane.a_floor``                      26       29.6
 t09    ``g_lane[0].u_collide_lane.a_floor``                      26       30.2
 t10    ``g_lane[2].u_collide_lane.eq_floor``                     26       30.4
 t11    ``g_lane[4].u_collide_lane.eq_floor``                     26       30.6
 t12    ``u_bank_arbiter.head``                                  304       83.6
 t13    ``u_bank_addr.self_base``                                 10       85.6
 t14    ``u_stream_port.in_read_ptr``                              1       85.7
 t15    ``u_stream_port.in_entry1``                              129      118.1
 t16    ``u_stream_port.in_entry0``                              129      121.7
 t17    ``u_stream_port.words_left``                              11      126.7
 t18    ``u_bank_arbiter.any_read``                               16      134.0
 t19    ``u_bank_arbiter.pending``                               304      138.2
 t20    ``u_bank_arbiter.busy``                                    2      138.3
======= ================================================== ========= ==========

The islands and their places, with the cell nearest to each place as the
anchor, are:

======= ========= ========== ========== ==================================================
 island kind          x (um)     y (um) region or register group
======= ========= ========== ========== ==================================================
 c00    control       29.472     16.895 bank arbiter
 c01    control       45.084      7.960 bank arbiter
 c02    control       61.312     15.846 bank arbiter
 c03    control      144.186     17.205 ring and control
 c04    control       17.345     25.218 bank arbiter
 c05    control       39.476     28.437 bank arbiter
 c06    control       73.141     28.364 bank arbiter
 c07    control       43.280     51.773 bank arbiter
 c08    control       69.044     45.106 ring and control
 c09    control      143.285     45.957 ring and control
 c10    control       37.861     77.948 stream port
 c11    control       40.443     96.767 stream port
 c12    control       16.028    118.603 stream port
 c13    control       42.615    115.008 stream port
 c14    control       31.547    124.684 stream port
 s00    general      202.399     21.081 lane 0
 s01    general      208.593     32.978 lane 0
 s02    general      197.319     31.156 lane 0
 s03    general      184.474     34.952 moments
 s04    general      144.231     34.652 lane 0
 s05    general       68.601     55.556 collide buffer
 s06    general       90.698     54.558 collide buffer
 s07    general      103.901     54.106 collide buffer
 s08    general      116.524     54.690 collide buffer
 s09    general      137.873     58.881 collide buffer
 s10    general      158.655     56.951 lane 0
 s11    general      172.894     53.439 lane 0
 s12    general      186.263     50.954 moments
 s13    general      201.241     50.650 lane 1
 s14    general      216.831     53.334 lane 1
 s15    general      225.770     64.284 lane 1
 s16    general      216.384     74.179 lane 2
 s17    general      202.439     72.151 lane 3
 s18    general      184.386     74.369 lane 1
 s19    general      171.388     75.264 lane 1
 s20    general      157.041     71.876 moments
 s21    general      142.820     71.731 moments
 s22    general      128.303     73.790 collide buffer
 s23    general      113.523     74.186 collide buffer
 s24    general      103.872     73.990 population banks
 s25    general       91.812     73.323 collide buffer
 s26    general       77.382     73.850 population banks
 s27    general       66.666     91.721 writeback
 s28    general       80.612     93.914 writeback
 s29    general       98.410     95.204 population banks
 s30    general      111.381     92.071 population banks
 s31    general      131.502     91.251 collide buffer
 s32    general      155.313     93.955 lane 4
 s33    general      168.487     93.017 lane 4
 s34    general      181.383     94.951 lane 2
 s35    general      192.934     95.013 lane 2
 s36    general      207.858     93.901 lane 2
 s37    general      219.190     94.761 lane 3
 s38    general      215.344    110.957 lane 3
 s39    general      197.389    114.235 lane 4
 s40    general      184.453    114.611 lane 4
 s41    general      172.136    112.839 population banks
 s42    general       73.552    114.121 writeback
 s43    general       67.312    128.358 population banks
 t00    tap          181.440     29.700 u_moments.square_ll
 t01    tap          213.030     28.350 g_lane[0].u_collide_lane.a_round
 t02    tap          161.460     95.310 g_lane[4].u_collide_lane.omega_product_high
 t03    tap          196.344     97.470 g_lane[4].u_collide_lane.cu
 t04    tap          171.558     46.440 g_lane[0].u_collide_lane.omega_local
 t05    tap          189.594     84.780 g_lane[2].u_collide_lane.omega_local
 t06    tap          159.840     78.570 u_force_constants.force_local
 t07    tap          184.626     75.060 g_lane[1].u_collide_lane.omega_product_high
 t08    tap          223.020    108.270 g_lane[3].u_collide_lane.a_floor
 t09    tap          211.518     26.460 g_lane[0].u_collide_lane.a_floor
 t10    tap          203.094     92.610 g_lane[2].u_collide_lane.eq_floor
 t11    tap          194.238    117.180 g_lane[4].u_collide_lane.eq_floor
 t12    tap           36.504      2.970 u_bank_arbiter.head
 t13    tap           39.852     30.240 u_bank_addr.self_base
 t14    tap           38.016     99.090 u_stream_port.in_read_ptr
 t15    tap           38.124     92.610 u_stream_port.in_entry1
 t16    tap           38.070     92.340 u_stream_port.in_entry0
 t17    tap           40.932    101.250 u_stream_port.words_left
 t18    tap           26.082     27.810 u_bank_arbiter.any_read
 t19    tap           24.138     23.760 u_bank_arbiter.pending
 t20    tap           61.506     26.730 u_bank_arbiter.busy
 k00    clock        145.116     44.666 ring registers
======= ========= ========== ========== ==================================================

9. Timing budget
================

A core path has 833.3 ps less 25 ps of setup uncertainty and the flop's
clock-to-output and setup, with 5% OCV on cells and nets. The SRAM models are
typical-only, so their arcs carry a 10% derate and all figures that rest on
them are estimates. The SRAM read output (218 ps typical) goes straight into
a register. The stream ports have 330 ps outside and the ring ports 2.5 ns
outside, both counted from the mean clock arrival, so the port registers must
sit within 30 ps of the mean insertion delay. Synthesis maps LVT first with
SLVT and RVT allowed. At timing closure SLVT is at most 25% of cells, and the
leakage ECO then swaps cells with slack to RVT until RVT is at least 35% of
cells.

Margins for the SRAM models. The models are typical only, and the 10%
derate covers their arcs at FF and SS only as far as 0.90 and 1.10 reach,
where the kit's cells span 0.72 to 1.48 of their typical delay (``make
corner-ratio``). The read delay (218 ps) can then be 83 ps longer at SS and
40 ps shorter at FF than timed, and the 50 ps setup and hold times of the
inputs, which no derate reaches, 24 ps longer at SS. The read paths keep
83 ps above the setup goal at SS and 40 ps of hold at FF, and the input
paths 24 ps above the setup goal and 24 ps of hold at SS (section 6.1).

Hold repair plan. From release 1.4 hold is repaired in two places, each on
timing whose error against sign-off was measured endpoint by endpoint at FF
on release 1.3's closed layout and sign-off's figures of the same layout
(``make hold-error``, run 38). The sessions load the SS and FF corners, as
the flow's stages do. The figures are sign-off's slack less the stage's, in
ps, over the 19,045 endpoints under 60 ps at sign-off. A negative figure is
a stage reading hold above sign-off.

================================= ======== ======== ======== ======== ========
 timing of the stage               least    1%       median   99%      most
================================= ======== ======== ======== ======== ========
 placement estimate (clock tree)   -35.56   -15.31   -0.54    12.28    38.57
 global route estimate             -22.38   -8.11    -0.56    10.72    36.23
 layout tool's extraction          -7.67    -3.97    -0.64    7.07     35.14
 OpenROAD's extraction             -5.99    -1.02    0.00     8.32     36.55
================================= ======== ======== ======== ======== ========

* The clock tree stage repairs on the placement estimate, which reads hold
  both far above and far below sign-off, so no margin there both meets
  hold at sign-off and leaves out paths that do not need buffers. Its hold
  repair aims at -12.3 ps, the 99th percentile of the estimate's reading
  below sign-off. The layout tool's setup repair, which runs first, also
  mends every hold miss on the estimate to 0 ps, so the stage in fact
  leaves hold at about 0 ps and the -12.3 ps bound only acts on what that
  repair leaves. In release 1.3 the stage aimed at +2 ps and placed 2,613
  of the 2,936 hold buffers, 1,471 of them not needed at sign-off (run 34).
* Global routing repairs no hold of its own, though its setup repair mends
  misses too. Its floor for detailed routing is -48.5 ps: -12.3 ps less the
  36.2 ps by which the global route estimate read below sign-off.
* The routed repair times the routed design on OpenROAD's extraction, run
  as sign-off runs it, and aims at 1.4 ps: the most by which that timing
  read hold above sign-off on the endpoints under 30 ps at sign-off
  (1.12 ps), and 0.25 ps. The larger differences of the table lie on
  endpoints with 50 ps or more at sign-off, which no repair reaches. Ends
  that already meet the margin are not padded. Each round extracts the
  layout, repairs, places and routes what it touched, and fails on router
  or antenna violations. The round that reads hold met on its own layout's
  extraction, with setup met, writes the final views. After three repairs
  one more round judges, and a layout still short stops the flow. The
  layout tool's own extraction would have needed 5.6 ps on the same
  endpoints.
  Limits and setup are still repaired on it before this stage, since it
  reads setup below sign-off.

The stream and scan inputs keep a minimum input delay of 0 ps, since the
chip sets none; what an agreed minimum would save is in the integration
notes, section 5.5.

10. RTL freeze
==============

The RTL is frozen with the first whole sign-off. From here an RTL change
needs a reason from a report, a review or a failing test, and the run record
that carries it. The outline of section 8 replaced the first frozen die of
235.386 x 149.04 um, which was 1.579:1 because the aspect had been applied
to the core before the margins were added. The die area is held as a goal of
the sign-off configuration.

11. Compact derivative
======================

``lbm_engine_compact`` is the same netlist, with the same function, clocks,
modes, ports, port budgets and timing targets, laid out in a smaller
outline beside the engine, which stays as released. The chip holds 64
engines, and a die of at most 30,000 um2 saves at least 5,000 um2 on each.
The derivative keeps every floorplan rule of section 8 but the size: the
1.6:1 rectangle, the 25 x 25 um keep-out at the north-east corner with no
cells and no routing on M1 to M4, streams and core clock on the west edge
and the ring on the south edge, signals on M1 to M7 and supply on M8 and M9,
static IR drop of at most 2% per rail, the Vt rules and eight scan chains.
Only the outline's size changes, and the first-placement utilization
follows from it: the derivative's floorplan check holds it to its own
62.0% (section 11.1) where the engine's holds 53%. The flow builds it with
``VARIANT=compact``, which takes the outline from
``flow/variants/compact.tcl`` and the spare places from
``flow/variants/compact_spares.tcl``, builds under ``build/compact``, and
signs off with ``signoff/lbm_engine_compact.toml`` for the closed layout
and ``signoff/lbm_engine_compact_vt.toml`` for its Vt ECO. Both include the
locked limits of the derivative and the modes, macros, ports and crossings
that every layout shares (``signoff/lbm_engine.common.toml``).

11.1 Outline
------------

Release 1.5.1's first placement holds 17,663.8 um2 of cells, scan growth,
spares, taps and macros (run 41). The engine's core of 33,384 um2 carries
it at 52.91%, and its routed layout at 54.30% (18,128.3 um2). The
derivative's die is the largest 1.6:1 die under 30,000 um2 whose core is a
whole number of rows (0.27 um) and sites (0.054 um) inside the engine's
margin of 2.16 um. For R rows the ratio holds exactly at 8R + 48 sites.

============ ======================= ========== ======================= ==========
 item         engine (um)             area um2   derivative (um)         area um2
============ ======================= ========== ======================= ==========
 die          236.736 x 147.960       35,027     219.024 x 136.890       29,982
 core         232.416 x 143.640       33,384     214.704 x 132.570       28,463
 rows         532 of 4,304 sites                 491 of 3,976 sites
============ ======================= ========== ======================= ==========

The taps (160 um2 in the engine) shrink with the rows by about 20 um2, so
the first placement is expected at 62.0% of the smaller core. The
engine's repair and hold buffers added 464.5 um2 after it, which would
bring the derivative's routed layout to about 63.6%. A die one row smaller
saves 118 um2 and adds 0.2 points.

11.2 Macro places
-----------------

The macros keep the engine's order from west to east, which follows the
data: the stream port on the west strip, the neighbor macros and the index
fetch channel between them, the bank address unit and arbiter east of
them, the population banks with the crossbar and collide buffer between
their rows, and the moments, lanes and packer to the east. The same
arrangement settings place them (``flow/floorplan.tcl``), so only the
outline moves them: the north row comes down with the core top and the
neighbor macros with the core centre.

============ =============== ============ ============== ===============
 macro        orientation     x (um)       y (um)         engine y (um)
============ =============== ============ ============== ===============
 NBR0         MY              20.142       25.920         32.400
 NBR1         R0              46.862       25.920         32.400
 banks 0, 4   MY              79.758       92.688, 2.16   103.776, 2.16
 banks 1, 5   R0              106.478      92.688, 2.16   103.776, 2.16
 banks 2, 6   MY              123.198      92.688, 2.16   103.776, 2.16
 banks 3, 7   R0              149.918      92.688, 2.16   103.776, 2.16
============ =============== ============ ============== ===============

The banks end at x = 166.638 um, 27.4 um short of the keep-out, which
starts at x = 194.024 um. The band between the bank rows narrows from
59.6 um to 48.5 um, and the lanes east of the banks from 67.9 um to
50.2 um of width.

11.3 Bank pin channels
----------------------

Each facing pair of banks keeps its 10 um pin channel, and the neighbor
macros theirs. Their pins stay on M4 tracks, since every macro sits on the
48 nm pitch. The engine's channels use 16% to 31% of their tracks (make
congestion, section 11.5), so they are kept as they are; a narrower
channel would give the lanes the width back and is the second floorplan
to try if the lanes crowd.

11.4 Power grid
---------------

The grid keeps the engine's rails on M1 and M2, M8 straps every 42
rows (11.34 um) and M9 straps every 5.4 um, with the block's supply pins
on M9. The engine drops 0.73% on VDD at 72.3 mW (run 41). The drop lies
mostly in the rails and stacks between neighbouring straps, whose pitch is
unchanged, while the same power falls on 15% less area, so the derivative
is expected at about 0.85%, under the 1.8% goal.

11.5 Routing demand of the crossbar
-----------------------------------

The gather crossbar fans the eight 64-bit bank outputs into the collide
buffer across the band between the bank rows, which is the first risk that
the requirements name. ``make congestion`` gives the use of every gcell
and signal layer after global routing (tracks taken by wires and by
blockages over the tracks that the layer offers), and the engine's band
uses 40.3% of its tracks, 50.2% on M2 and 49.6% on M6 (run 41). The
horizontal layers (M2, M4, M6) carry the east-west wires from the banks to
the collide buffer and moments, whose length stays, on 19% fewer tracks,
so their use is expected to rise by a quarter, to about 62% on M2 and M6.
The vertical layers carry wires whose length shrinks with the band, and
stay near 33%. The derivative is judged on the same table at global route,
with no overflow and no gcell over 100% allowed before detailed routing.

11.6 Pins
---------

The pins keep their edges and shares of each edge: the 264 stream and
clock pins on M4 along the west edge, spread over the core height and set
on M4 tracks by the pin placer (10 or 11 tracks apart, 0.48 to 0.53 um),
the ring pins on M5 between 5% and 30% of the south edge and the scan pins
between 55% and 80%. Each ring input drives a port buffer beside its pin,
as in the engine from release 1.5.1.

11.7 Clocks and spares
----------------------

The clock trees are built as in the engine (section 6.1): the register
tree's skew at SS is bounded by 28 ps at the clock tree stage, every SRAM
clock pin leads the registers that write it at FF, SS and TT through its
gate and tap buffer, and the port registers stay within 30 ps of the mean
arrival of their clock. The shorter tree is expected to lower the
insertion delay, which sets the port budgets' reference, but not the
bounds.

The spare places are planned on the derivative's own first placement by
the rules of section 8.2 (``make spare-plan VARIANT=compact``), which
writes ``flow/variants/compact_spares.tcl``, committed with its generator,
and held by ``make check-spares`` as in the engine. The spares are placed
after the first global placement, so the cell places that the plan reads
do not depend on them. The derivative's first plan was made on a placement
without spares, and the register slack that chooses the tap groups came
from that placement's repair.

11.8 Vt ECO, checks and hand-off
--------------------------------

The derivative's closed layout gets the engine's leakage ECO (section 9),
with the same margins until they are measured again on the derivative by
run 35's method, and its own sign-off configuration with a [frozen] table
on the closed layout. The Vt shares are held by the same check, SLVT at
most 25% at closure and RVT at least 35% after the ECO. The project's own
checks run on both layouts as for the engine (``make signoff
VARIANT=compact``). CI runs the derivative's flow through its first
placement with the floorplan check, the spare check and the early
sign-off (``make compact-early``), and reports the time against the aim
of 20 minutes. The hand-off views name their cell ``lbm_engine_compact``,
so that one chip library holds both engines: the layout tool writes the
design's own name, and the abstract, netlist, parasitics and layout are
copied with the cell renamed, while the timing views are written under
the new name.

11.9 First layout
-----------------

The first floorplan, with the engine's arrangement settings, closed (run
43). The first placement fills 62.01% of the core and the routed layout
63.74%. Global routing used 40.1% of the band's tracks, as in the engine,
with no gcell over its capacity, since the placer spread the crossbar's
cells over the band and the channels and shortened its horizontal wires.
The closed derivative reads +40.1 ps of setup at SS, 72.878 mW on the
workload, 9,567.35 um2 of cells and 0.90% of static drop on VDD
(estimates where they rest on the SRAM models), and meets every goal of the
engine.
