==========================================================
Cycle model: window, collide buffer and write queues
==========================================================

.. ---------------------------------------------------------------------------
.. cycle_model.rst : pipeline sizing from the cycle model
.. ---------------------------------------------------------------------------

The figures in sections 3 to 7 come from the cycle model as it stands at
this record's commit. They are produced by ``python3 model/cycle_model.py``,
which builds its windows with the same code as the testbench cases. Section 8
compares the model with the RTL cycle by cycle.

1. Model
========

The model follows one step cycle by cycle from the cycle in which the core
accepts start (cycle 0). The table gives what it holds for each unit.

=================== ===========================================================
 unit                behaviour in the model
=================== ===========================================================
 index fetch         One index register, first read in cycle 1. A read is
                     issued when the register is empty or its node enters the
                     window in that cycle, and no read is in flight. The words
                     are registered one cycle after the read.
 request window      Two slots (three as a variant) of 19 pending reads, kept
                     in age order. A slot is free from the cycle after its
                     last grant.
 bank arbiter        One access per bank and cycle, in the order full write
                     queue, older slot's lowest pending read, non-empty write
                     queue, newer slot's lowest pending read.
 banks               Read data reaches the collide buffer three cycles after
                     the grant.
 collide buffer      FIFO of five entries (three to six as variants), allocated
                     when a node enters the window and freed in the cycle in
                     which the head is taken.
 moments             Takes the complete head at most once every
                     ceil(20/LANES) cycles.
 collide lanes       14 cycles from take to the push of the first word, as
                     measured on the RTL (section 8).
 packer              Word k is complete in issue cycle min(4k+3, 18) / LANES
                     and is pushed into the queue of bank (5s+k) mod 8.
 write queues        Two words per bank (one or three as variants). A push into
                     a full queue is counted as an overflow.
 done                Three cycles after the last write grant.
=================== ===========================================================

The latency of a node is counted from its index read to the cycle in which
its last population is written into the collide buffer. A node has lost a
read when one of its pending reads was passed over for another node's read or
for a write. A replay cycle is a cycle in which at least one read loses its
bank in this way (specification, section 5.6), and the model counts these
cycles per step up to 65,535.

2. Workloads
============

Four windows were run, listed below.

=============== ========= =====================================================
 window          nodes     content
=============== ========= =====================================================
 conflict-free   64, 128   No node reads a bank more than three times, and each
                           node writes five banks once. The interval is the
                           growth of the step cycles from 64 to 128 nodes.
 porous          192       6 x 6 x 6 periodic sample with 24 solid sites and
                           12 halo slots, slots in lattice order.
 tight           192       9 x 9 x 9 periodic sample with 537 solid sites (26%
                           porosity, 58% solid links), built the same way.
 wall-heavy      96        60% solid links, with the fluid links of four nodes
                           in a row piled onto one bank.
=============== ========= =====================================================

3. Results
==========

The variants and their figures are given below. Latencies are the largest
value over the nodes named in the column. The queue column gives the largest
occupancy of each bank's write queue, banks 0 to 7, in the wall-heavy window.

============================= ======== ====== ======== ======== ======== ======== ======== ======= ======= ======== ========== =======
 variant                       free     free   porous   porous   porous   porous   tight    tight   tight   walls    queues     over-
                               cycles   lat.   cycles   lat.     lat.     lost     cycles   lat.    lost    cycles              flow
                               /node           /node    (a)      (b)      nodes    /node    (b)     nodes   /node
============================= ======== ====== ======== ======== ======== ======== ======== ======= ======= ======== ========== =======
 window 2, buffer 5, queue 2   4.00     11     4.15     11       14       119      4.15     14      143     7.49     22222222   0
 window 3, buffer 5, queue 2   4.00     13     4.15     11       14       117      4.15     14      145     6.12     22222222   0
 window 2, buffer 3, queue 2   4.00     10     4.15     11       13       119      4.18     14      160     7.53     22222222   0
 window 2, buffer 4, queue 2   4.00     11     4.15     11       13       124      4.15     13      149     7.49     22222222   0
 window 2, buffer 6, queue 2   4.00     11     4.15     11       14       116      4.15     13      172     7.49     22222222   0
 window 2, buffer 5, queue 1   4.00     12     4.15     9        9        191      4.15     12      189     7.69     11111111   0
 window 2, buffer 5, queue 3   4.00     11     4.15     11       14       105      4.15     14      137     7.33     33333233   0
 6 lanes                       4.00     11     4.15     11       14       116      4.15     14      150     7.48     22222222   0
 4 lanes                       5.00     11     5.15     12       15       23       5.15     15      31      7.50     22222222   0
============================= ======== ====== ======== ======== ======== ======== ======== ======= ======= ======== ========== =======

Column (a) covers the porous nodes that lost no read and read no bank more
than four times, and column (b) every node of its sample that lost no read. The
conflict-free latency covers every node, including the first ten, which lose
reads to each other while the pipeline fills. The conflict-free nodes that
lost no read all finish in 10 cycles or less.

For the chosen variant the porous and tight steps both take 796 cycles and
the two conflict-free steps take 283 and 539 cycles, so the conflict-free
interval is exactly 4 cycles per node. In the tight sample 104 nodes read one
bank five to seven times and 143 lose a read, yet the moments unit still
takes a node every 4 cycles and sets the step length.

4. Occupancy and latency
========================

The collide-buffer occupancy of the chosen variant, as a share of the step's
cycles, is given below.

========= ========= ===============
 entries   porous    conflict-free
========= ========= ===============
 0         2.8%      4.1%
 1         0.8%      1.1%
 2         0.9%      1.1%
 3         1.3%      1.7%
 4         24.8%     24.6%
 5         69.5%     67.4%
========= ========= ===============

The buffer is full most of the time because index fetch and the window run
ahead of the moments unit and then wait for a free entry. The occupancy
therefore shows the run-ahead, not the need, which the three-entry variant
measures. The tight sample fills the buffer in the same way. The latency of
the 192 nodes of each sample is spread as follows.

========= ======== =========== ======== ===========
 cycles    porous   porous      tight    tight
           nodes    lost none   nodes    lost none
========= ======== =========== ======== ===========
 9         1        1           2        1
 10        20       12          4        1
 11        72       39          52       22
 12        64       19          82       19
 13        26       1           40       5
 14        8        1           9        1
 15        1        0           2        0
 16        0        0           1        0
========= ======== =========== ======== ===========

In the wall-heavy window every write queue of the chosen variant reaches two
words, for 2 to 7 cycles per bank, and no push finds a queue full.

5. Between-step cycles
======================

The model estimates the work between two workload steps by adding the halo
exchange and the ring frames that the workload case places there. The halo
exchange moves 60 words (a 31-beat unload response and a 31-beat load with
their headers, 63 beats). The ring reads of STEP_CYCLES (four bytes), MOMENTUM
and STATUS and the start write take 141 core cycles at 6 core cycles per ring
byte, one idle byte between frames and 3 cycles for the start crossing. Run
one after another, this gives 204 core cycles. The ring command loop alone
(the STATUS poll that sees done and the start write) is 51 core cycles. The
figure the testbench prints is measured on the RTL and replaces this
estimate.

6. Choice
=========

The design keeps a window of two nodes, a collide buffer of five entries and
a write queue of two words per bank, with 5 lanes.

* A third window slot leaves the porous interval at 4.15 and helps only the
  wall-heavy window (6.12 against 7.49 cycles per node), where many reads of
  one node fall in a single bank.
* Three entries hold the porous interval, because an entry is freed as soon
  as the head is copied into the node register, and cost the tight sample
  7 cycles per step (4.18 against 4.15). Five entries keep the interval if
  the RTL holds an entry a few cycles longer.
* A one-word queue is always full, so every write outranks the reads of its
  bank and 191 of the 192 porous nodes lose a read. Two words let a write
  wait for an idle bank cycle, and a third word gains little.
* 4 lanes give 5.15 cycles per node on the porous window and miss the 5.0
  limit. 6 lanes match 5.

The porous and tight figures of 4.15 cycles per node meet the target of 4.8
and the limit of 5.0 of the specification (section 5.5).

7. Replay count
===============

The replay count and the step length of every step of the generated cases
are given below for the chosen variant. The free column is the step length
of the conflict-free window with the same number of nodes (4 cycles per node
plus 27), and the extra column is the difference. Every step of a sample has
the same figures, because the neighbor lists do not change between steps.

=============== ======= ======= ======== ========= ======= =======
 sample          steps   nodes   cycles   replays   free    extra
=============== ======= ======= ======== ========= ======= =======
 porous          5       192     796      172       795     1
 tight           5       192     796      219       795     1
 conflict-free   1       64      283      15        283     0
 conflict-free   1       128     539      15        539     0
 wall-heavy      2       96      719      548       411     308
=============== ======= ======= ======== ========= ======= =======

The porous samples replay in 22% and 28% of their cycles, yet lose only one
cycle against the conflict-free schedule. A replayed read is granted in the
next cycle while the collide buffer still holds four or five nodes, so the
moments unit keeps its 4-cycle interval. In the wall-heavy window the fluid
reads of four nodes in a row fall in one bank, so each node needs many grant
cycles and the step runs 308 cycles past the conflict-free schedule.

The conflict-free window reads 15, not 0. Its first ten nodes enter the window
every two cycles while the collide buffer fills, and each takes three grant
cycles, so they lose reads to each other (section 3). Once the buffer is
full, nodes enter every four cycles and no read loses its bank, which is why
the count is the same for 64 and 128 nodes. The generated cases carry the
count after every ``step_figure`` line as ``replays``, for the testbench to
compare with STEP_CYCLES bits 31:16.

8. Comparison with the RTL
==========================

The model was compared with the RTL of commit f886f6f, which has no replay
field yet. A monitor outside the repository was bound to the testbench and
counted, in each step, the cycles in which the arbiter's simulation-only
``lost`` flag of either window slot was high while ``step_active`` was high.
It also printed each cycle's live reads, read and write grants and write
queue flags, which were compared with the model's arbitration, cycle by
cycle, with the older slot first. The testbench runs ``workload`` (both
porous samples), ``conflict_free``, ``bounce_back``, ``errors``, ``random``
(seed 1) and ``streams`` (seed 1) were used, all of which passed.

In the first comparison the model's grants matched the RTL up to the first
write, which reached its queue two cycles later in the RTL than in the
model. The RTL takes 14 cycles from the take of a node to the push of its
first word: one cycle to the first issue, twelve from the issue to the
lanes' results, and one through the input register of the packer. The model
had assumed 12. The later writes met other reads, so the porous count came
out 153 instead of 172. The RTL also raises done three
cycles after the last write grant, not two, because the idle flag waits one
cycle for the bank's write register. The model now uses both figures.

The figures before and after the fix are given below.

=========================== ========= ========= =========
 step                      model     model     RTL
                           before    after
=========================== ========= ========= =========
 porous, cycles            793       796       796
 porous, replays           153       172       172
 tight, cycles             793       796       796
 tight, replays            224       219       219
 conflict-free 64, cycles  280       283       283
 conflict-free 128, cycles 536       539       539
 conflict-free, replays    16        15        15
 wall-heavy, cycles        715       719       719
 wall-heavy, replays       548       548       548
=========================== ========= ========= =========

After the fix every arbitration cycle of every step agrees: the live reads,
the grants of both slots and the writes, the write queue flags and the
replay flag (793 cycles per porous step, 536 for 128 conflict-free nodes,
716 per wall-heavy step). The last three cycles of each RTL step, after the
model has stopped, hold no request and empty write queues. The other cases
agree as well. The error window reads
796 cycles and 397 replays, the random window 629 and 279 in each of its
three steps, and the one-node step of the stream case 33 and 0. Two hand-made
windows of the model's self-test, one with no conflict and one whose second
node loses two banks in one cycle, read 0 and 1 on the RTL and in the model.

Not checked: the count at saturation, which no case reaches, and the RTL
field itself, which is not yet in the design.

9. Open points
==============

The specification (section 5.2) calls a node conflict-free when none of its
reads loses a bank. In the porous window 73 of the 192 nodes read one bank
five to seven times. Such a node needs that many grant cycles without losing
any read, and reaches 12 to 14 cycles (column b). The tight sample has 104
such nodes, and they also reach 14 cycles. Nodes that read no bank more than
four times stay at 11 cycles or less (column a). A check of the 12-cycle
limit on a node must therefore also require at most four reads of the node
in every bank.

The conflict-free window of the testbench is conflict-free only once the
collide buffer has filled, so it reads 15 replay cycles (section 7). A check
that the count is 0 needs a window in which no two nodes share a bank while
the buffer fills, such as the self-test's two-node window.
