==========================================================
Cycle model: window, collide buffer and write queues
==========================================================

.. ---------------------------------------------------------------------------
.. cycle_model.rst : pipeline sizing from the cycle model
.. ---------------------------------------------------------------------------

All figures in this record come from the cycle model, not from the RTL. They
are produced by ``python3 model/cycle_model.py``, which builds its windows
with the same code as the testbench cases.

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
 collide lanes       12 cycles from take to the first result (assumed).
 packer              Word k is complete in issue cycle min(4k+3, 18) / LANES
                     and is pushed into the queue of bank (5s+k) mod 8.
 write queues        Two words per bank (one or three as variants). A push into
                     a full queue is counted as an overflow.
 done                Two cycles after the last write grant.
=================== ===========================================================

The latency of a node is counted from its index read to the cycle in which
its last population is written into the collide buffer. A node has lost a
read when one of its pending reads was passed over for another node's read or
for a write.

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
 window 2, buffer 5, queue 2   4.00     12     4.13     11       14       107      4.13     14      157     7.45     22222222   0
 window 3, buffer 5, queue 2   4.00     13     4.13     11       14       105      4.13     14      157     6.07     22222222   0
 window 2, buffer 3, queue 2   4.00     10     4.14     11       13       104      4.15     14      144     7.49     22222222   0
 window 2, buffer 4, queue 2   4.00     11     4.13     11       14       110      4.13     14      132     7.45     22222222   0
 window 2, buffer 6, queue 2   4.00     12     4.13     11       13       118      4.13     13      138     7.45     22222222   0
 window 2, buffer 5, queue 1   4.00     13     4.13     9        9        191      4.13     12      189     7.68     11111111   0
 window 2, buffer 5, queue 3   4.00     11     4.13     11       14       99       4.13     14      146     7.30     33333233   0
 6 lanes                       4.00     12     4.13     11       14       112      4.13     13      172     7.47     22222222   0
 4 lanes                       5.00     11     5.13     12       15       18       5.13     15      29      7.46     22222222   0
============================= ======== ====== ======== ======== ======== ======== ======== ======= ======= ======== ========== =======

Column (a) covers the porous nodes that lost no read and read no bank more
than four times, and column (b) every node of its sample that lost no read. The
conflict-free latency covers every node, including the first ten, which lose
reads to each other while the pipeline fills. The conflict-free nodes that
lost no read all finish in 10 cycles or less.

For the chosen variant the porous and tight steps both take 793 cycles and
the two conflict-free steps take 280 and 536 cycles, so the conflict-free
interval is exactly 4 cycles per node. In the tight sample 104 nodes read one
bank five to seven times and 157 lose a read, yet the moments unit still
takes a node every 4 cycles and sets the step length.

4. Occupancy and latency
========================

The collide-buffer occupancy of the chosen variant, as a share of the step's
cycles, is given below.

========= ========= ===============
 entries   porous    conflict-free
========= ========= ===============
 0         2.5%      3.7%
 1         0.8%      1.1%
 2         0.9%      1.1%
 3         1.3%      1.7%
 4         24.7%     24.7%
 5         69.8%     67.7%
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
 10        19       12          4        1
 11        76       45          47       15
 12        66       24          91       13
 13        25       2           39       4
 14        5        1           6        1
 15        0        0           3        0
========= ======== =========== ======== ===========

In the wall-heavy window every write queue of the chosen variant reaches two
words, for 2 to 6 cycles per bank, and no push finds a queue full.

5. Between-step cycles
======================

The model estimates the work between two workload steps by adding the halo
exchange and the ring frames that the workload case places there. The halo
exchange moves 60 words (a 31-beat unload response and a 31-beat load with
their headers, 63 beats). The ring reads of STEP_CYCLES, MOMENTUM and STATUS
and the start write take 129 core cycles at 6 core cycles per ring byte, one
idle byte between frames and 3 cycles for the start crossing. Run one after
another, this gives 192 core cycles. The ring command loop alone (the STATUS
poll that sees done and the start write) is 51 core cycles. The figure the
testbench prints is measured on the RTL and replaces this estimate.

6. Choice
=========

The design keeps a window of two nodes, a collide buffer of five entries and
a write queue of two words per bank, with 5 lanes.

* A third window slot leaves the porous interval at 4.13 and helps only the
  wall-heavy window (6.07 against 7.45 cycles per node), where many reads of
  one node fall in a single bank.
* Three entries already hold the interval in the model, because an entry is
  freed as soon as the head is copied into the node register. Five entries
  keep the interval if the RTL holds an entry a few cycles longer.
* A one-word queue is always full, so every write outranks the reads of its
  bank and 191 of the 192 porous nodes lose a read. Two words let a write
  wait for an idle bank cycle, and a third word gains little.
* 4 lanes give 5.13 cycles per node on the porous window and miss the 5.0
  limit. 6 lanes match 5.

The porous and tight figures of 4.13 cycles per node meet the target of 4.8
and the limit of 5.0 of the specification (section 5.5).

7. Open points
==============

The specification (section 5.2) calls a node conflict-free when none of its
reads loses a bank. In the porous window 73 of the 192 nodes read one bank
five to seven times. Such a node needs that many grant cycles without losing
any read, and reaches 12 to 14 cycles (column b). The tight sample has 104
such nodes, and they also reach 14 cycles. Nodes that read no bank more than
four times stay at 11 cycles or less (column a). A check of the 12-cycle
limit on a node must therefore also require at most four reads of the node
in every bank.

The model was not compared with the RTL cycle by cycle. The lane latency of
12 cycles and the two cycles from the last write grant to done are
assumptions, so the RTL's STEP_CYCLES can differ by a constant, which does
not change the conflict-free growth of 4 cycles per node.
