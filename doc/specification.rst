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
sum is loaded into the MOMENTUM result register at done. Software derives
permeability from it.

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
after the last write of the step has retired. The core then loads the
MOMENTUM and STEP_CYCLES result registers, toggles ``cur`` and returns done to
the ring side, which copies both results and sets STATUS.done.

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

The start-to-start interval is held to the same 5.0 cycles per node. Results
of a step stay readable in MOMENTUM and STEP_CYCLES until the next done, so
the host loop keeps the ring off the path between steps: it polls STATUS for
done, exchanges the halo over the stream, writes the next start, and reads
the finished step's results while the next step runs. A start written while
the last handshake is still returning to idle is held rather than refused, so
done is reported as soon as the results are copied.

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
count when the step's results are taken, under the same qualified crossing
(section 6.3). The core count is cleared only by start and not by a core
reset, since it is itself the held data of the crossing. The field follows
every rule of the cycle count: 0 after a ring reset, renewed only when a
step completes, unchanged by a refused start, and a read while busy gives
the last completed step's value. A core reset during a step ends the step
without done, so neither field changes.

Replays happen only while reads are pending, which is strictly inside the
cycles that bits 15:0 count, so STEP_CYCLES[15:0] minus STEP_CYCLES[31:16]
is the number of cycles of the step in which no read lost its bank. A window
in which no read loses a bank reads 0; the conflict-free node of section 5.2
is such a node. The count measures lost bank requests, not lost time: the
window slots and the collide buffer absorb most replays, and both porous
workload samples run within one cycle of the conflict-free schedule of 4
cycles a node plus 27 while counting 172 and 219 replay cycles (cycle model
record). It is therefore not the cycle count less the conflict-free
schedule. The conflict-free test window also counts 15, all while its first
ten nodes enter two cycles apart and lose reads to each other as the collide
buffer fills. A node that reads one bank five or more times needs as many
grant cycles, and those that wait behind its own reads are not counted.

6. Clocks, resets and crossings
===============================

6.1 Clocks
----------

``clk`` runs the core at 833.3 ps. ``ring_clk`` runs the register ring at
5 ns and is asynchronous to ``clk``. In scan shift both run at 10 ns. The
SRAM clock pins hang on the register tree of ``clk``.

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
  A packet in progress is cut. After the reset the stream port discards input
  beats up to and including the first beat with ``tlast``, and sends a single
  reset-marker beat with ``tlast`` before any other output.
* The ring side sees the core as busy, so a start is refused. A start that was
  outstanding is dropped, STATUS.busy clears and STATUS.error is set. A done
  that had already been returned before the reset reached the ring side is
  reported as usual.

A reset of the ring side alone (``ring_rst_n``) has these effects:

* The ring registers return to their reset values and STATUS reads busy until
  the core is seen idle. The engine neither takes nor forwards ring bytes
  while in reset, and after it only takes a frame whose first byte follows a
  cycle with ``ring_in_frame`` low.
* An outstanding start is dropped on the ring side. A step that the core has
  already accepted runs to its end and returns no done. A start refused this
  way can have reached the core with part of its configuration reset, in
  which case the core runs that step with a node count no larger than the one
  written, and returns no done. OMEGA and FORCE come from hold registers
  that have no reset, so that step runs with the values written.
* The next start is accepted only once the core is idle, so a done always
  belongs to the start that it answers.

6.3 Crossings
-------------

The crossings between the two domains are listed below.

==================== =========== =================================================
 signal               direction   scheme
==================== =========== =================================================
 start request        ring > core two-flop synchronizer, four-phase level
 configuration hold   ring > core qualified by the synchronized start request
 done acknowledge     core > ring two-flop synchronizer, four-phase level
 core busy            core > ring two-flop synchronizer, resets to busy
 cur                  core > ring two-flop synchronizer, read when not busy
 error event          core > ring toggle, two-flop synchronizer and edge detect
 MOMENTUM, STEP_CYCLES core > ring qualified by the synchronized acknowledge
 rst_n                to ring     reset synchronizer
 ring_rst_n           to core     reset synchronizer
==================== =========== =================================================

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
1.2 adds the spare cells of section 8.2 (147.8 um2) and fills 53.31%. The die
stays as frozen, since the chip has a slot of this size for each engine,
and the check fails only above 53.5%.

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
``LANES`` = 5 synthesizes to 55,862 cells, 11,986 of them flops, and its
routed layout places 67,669 cells with taps and spares (release 1.2, run 27).
Neither is padded or cut: the difference comes from the pipeline that
1.2 GHz needs and from what the layout adds. The table below gives the
cells of each unit from a synthesis that keeps every unit of the top as a
module (``make synth-units`` on the same RTL). Its sum is 215 cells above
the flat build, because logic is not merged across the kept borders.

============================  =========  =========  ===========  ======  ======  ==========
Unit                          Instances  Registers  Other cells   Total  Macros  Area (um2)
============================  =========  =========  ===========  ======  ======  ==========
``reset_sync``                        4          8           12      20       0         2.9
``u_stream_port``                     1      1,247        2,428   3,675       0       632.5
``u_step_control``                    1         92          281     373       0        51.6
``u_index_fetch``                     1        172          199     371       2        60.6
``u_bank_addr``                       1         18          912     930       0        95.2
``u_bank_arbiter``                    1        937        4,983   5,920       0       783.4
``g_bank[*].u_pop_bank``              8      1,384        1,456   2,840       8       474.5
``u_gather_xbar``                     1          0        6,254   6,254       0       718.2
``u_collide_buffer``                  1      1,669        1,393   3,062       0       651.8
``u_moments``                         1      1,088        4,749   5,837       0       832.4
``u_force_constants``                 1         72          427     499       0        64.0
``g_lane[*].u_collide_lane``          5      3,584       17,298  20,882       0     2,938.1
``u_momentum_acc``                    1         61          232     293       0        42.2
``u_writeback_packer``                1      1,359        2,080   3,439       0       649.3
``u_ring_node``                       1        295          697     992       0       145.8
Top level                                        0          690     690       0        79.9
Sum of units                                11,986       44,091  56,077      10     8,222.3
Flat build                                  11,986       43,876  55,862      10     8,189.7
============================  =========  =========  ===========  ======  ======  ==========

The five collide lanes hold 37% of the cells and 30% of the flops, since
each lane is pipelined over eleven stages for the equilibrium, force and
relaxation arithmetic at 833 ps. The face and edge force are formed once in
``force_constants`` and drive all lanes from its registers, which saves
2,163 lane cells and 332 flops against one copy in every lane, for 499
cells in the shared unit. Lanes and shared unit together take 21,381
cells, 7.2% fewer than the 23,045 of release 1.0, short of the goal of 15%
(``make check-lane-cells``). The forms that were tried to go further are in
run 18. The gather crossbar, the bank arbiter and the moments unit hold
another 18,000 cells.

The placed count of the routed layout is split by origin below
(``make cell-table`` on the final DEF of release 1.2). The scan swap
replaces each flop by its SDFH twin in place, so it adds area but no cells
apart from the four scan-out inverters of chains of odd length.

=============================  =======
 origin                          cells
=============================  =======
 synthesized logic and flops    54,404
 logic rebuilt by repair         1,474
 scan-out inverters                  4
 clock tree                        649
 hold buffers                    2,355
 other repair buffers            2,001
 taps                            5,484
 port buffers                       10
 spare cells                     1,288
 placed cells                   67,669
=============================  =======

Repair removed 1,458 synthesized cells and rebuilt their cones as 1,474
new ones. The spare cells include their 112 tie cells (section 8.2). Taps, one at each end of every row piece and every 25 um along
it, are 8% of the count and the largest addition. The hold buffers serve
the 50 ps hold of the SRAM inputs, the stream inputs, whose registers are
clocked after the port at FF, and short paths between flops. Release 1.1
placed 66,476 cells with taps, with 658 clock tree cells and 2,183 hold
buffers, and release 1.0
placed 67,874 cells with taps from 56,883 synthesized cells, with 946 clock
tree cells and 2,253 hold buffers.


8.2 Spare cells
---------------

The layout carries spare cells for fixes in the metal layers alone. They
are planned at about 2% of the placed cells, in 56 islands of one mix.
Every island holds the cells below, all RVT, the flavour of most of the
design. The library has no two-input mux, so an AO22 with a spare inverter
on its select takes that role.

==================== ======= ============================================
 cell                 count   use in a fix
==================== ======= ============================================
 ``INVx1``            2       inversion, mux select
 ``INVx2``            1       inversion with drive
 ``BUFx2``            1       buffering
 ``BUFx4``            1       buffering of a longer net
 ``NAND2x1``          2       logic
 ``NOR2x1``           2       logic
 ``AOI21x1``          1       logic
 ``OAI21x1``          1       logic
 ``AOI22x1``          1       logic
 ``OAI22x1``          1       logic
 ``XOR2x1``           1       compare, count
 ``XNOR2x1``          1       compare, count
 ``AO22x1``           1       two-input mux
 ``SDFHx1``           2       scan flop
 ``HB1xp67``          1       hold delay
 ``TIEHIx1``          1       constant one
 ``TIELOx1``          1       constant zero
 island total         21
==================== ======= ============================================

Two further low tie cells in each island hold every input of its spares,
the flops' clock, data, scan input and scan enable included, so no spare
switches and no spare flop is clocked until a fix connects it. Spares are
named ``spare_<island>_<cell>_<index>``, their tie cells
``spare_<island>_tie_<index>`` and the tie nets ``spare_<island>_low_<index>``. They are placed after the first global
placement and the scan stitching, legalized with the rest of the cells and
then locked in place. The optimizer may not resize, move or remove any
spare except the flops, which stay free because a flop under dont-touch
stops the clock tree builder. No spare flop is in a scan chain: a fix that
uses one stitches it in. The Vt checks count spares as placed cells, and
the leakage ECO leaves them in RVT.

The islands follow the logic. Forty-four are placed at the centres of
equal shares of the placed cells, taken band by band over seven bands of
the core, so that dense logic gets more islands and the macro channels
few. Twelve more are placed at the centres of equal shares of the control,
arbiter, stream and ring registers, where late fixes most often land. The
places come from the first placement of release 1.1 and are fixed in the
flow settings (``flow/spare_plan.py`` writes them). The region is that of
most registers near the island.

The islands and their places, with the cell nearest to each place as the
anchor, are:

======= ========== ========== ====================
 island   x (um)     y (um)    region
======= ========== ========== ====================
 s00        22.986     14.982  bank arbiter
 s01        37.041     12.285  bank arbiter
 s02        51.901     12.569  bank arbiter
 s03       103.743     18.590  bank arbiter
 s04       211.034     21.694  lane 0
 s05       208.103     32.005  lane 0
 s06       186.461     37.054  lane 0
 s07       170.240     33.416  lane 0
 s08        68.860     31.395  writeback
 s09        42.113     28.377  bank arbiter
 s10        38.540     44.943  bank arbiter
 s11        79.305     53.705  population banks
 s12       100.572     54.362  collide buffer
 s13       118.748     55.006  collide buffer
 s14       137.204     54.549  collide buffer
 s15       158.456     56.123  moments
 s16       175.672     53.694  lane 1
 s17       190.615     53.783  moments
 s18       207.779     54.985  moments
 s19       222.904     58.609  lane 1
 s20       216.472     73.636  lane 4
 s21       197.843     74.198  moments
 s22       178.498     75.437  lane 4
 s23       162.004     73.353  moments
 s24       148.761     73.373  moments
 s25       130.252     74.274  collide buffer
 s26       112.852     72.439  collide buffer
 s27        98.240     73.593  collide buffer
 s28        78.899     75.274  writeback
 s29        44.916     95.025  stream port
 s30        79.718     93.789  writeback
 s31       103.579     95.055  population banks
 s32       122.503     92.845  collide buffer
 s33       143.742     93.076  collide buffer
 s34       163.888     93.134  lane 2
 s35       180.659     95.063  lane 3
 s36       203.180     93.955  lane 3
 s37       218.395     97.255  lane 3
 s38       204.348    114.376  lane 2
 s39       186.980    115.256  lane 3
 s40       101.221    112.693  population banks
 s41        44.541    118.066  stream port
 s42        22.770    125.114  stream port
 s43        97.938    130.795  population banks
 s44        21.289     16.134  bank arbiter
 s45        39.728      8.456  bank arbiter
 s46        60.550     16.527  bank arbiter
 s47        77.171     32.825  ring and control
 s48        35.445     26.490  bank arbiter
 s49        42.837     45.759  bank arbiter
 s50        17.774     97.283  stream port
 s51        44.484    116.186  stream port
 s52        39.236    118.551  stream port
 s53        17.445    118.263  stream port
 s54        12.699    118.113  stream port
 s55        35.649    129.422  stream port
======= ========== ========== ====================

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

10. RTL freeze
==============

The RTL is frozen with the first whole sign-off. From here an RTL change
needs a reason from a report, a review or a failing test, and the run record
that carries it. The outline of section 8 replaced the first frozen die of
235.386 x 149.04 um, which was 1.579:1 because the aspect had been applied
to the core before the margins were added. The die area is held as a goal of
the sign-off configuration.
