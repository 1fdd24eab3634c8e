==========================================================
LBM collide-and-stream engine: arbitration protocol check
==========================================================

.. ---------------------------------------------------------------------------
.. protocol_check.rst : model checks of bank arbitration and replay
.. ---------------------------------------------------------------------------

1. Design
=========

The bank arbiter shares the eight single-port population banks between the
reads of a two-node request window and the two-word write queues of the
write-back packer, as given in the specification, section 5.3 Arbitration.
Nodes reach the window from the one-node index stage, allocate a
collide-buffer entry in order, have their reads granted and replayed under
the four-level bank priority, and leave the collide buffer in order for the
lanes, whose results return to the banks through the write queues.

Two Murphi models check this protocol before its RTL is written. The message
model (``model/murphi/arbiter_messages.m``) has the units exchange messages
with no clock, so every order of events is explored. The pipeline model
(``model/murphi/arbiter_pipeline.m``) advances all tables by one clock cycle
per rule, with only the stalls and bypasses of the specification. ``make
model`` compiles both with rumur, builds the verifiers with ``cc -O2 -mcx16``
on two threads, and fails when a run takes more than 300 s or ends other than
expected. It is not part of CI.

2. Models
=========

2.1 Message model
-----------------

Each unit acts on one message at a time, and a message that its state does not
expect stops the check. A transfer that the hardware completes within one
cycle is one step of the model (node into window, and grant with its mask
update). The messages and the states that reject them are listed below.

==================== ======================= ==================================
 message              from, to                unexpected when
==================== ======================= ==================================
 neighbor words       index read, stage 1     stage 1 holds a node
 node into window     stage 1, window         the slot or the entry is owned
 grant                bank, window            never, since the grant and the
                                              mask update are one step
 read data            bank, collide buffer    the entry is free, belongs to
                                              another node, or the population
                                              is already valid
 entry complete       collide buffer, issue   the node is not next in order
 take                 issue, collide buffer   the entry is not the complete
                                              head
 result word          lanes, packer           the word is not next in order
 queue push           packer, write queue     the queue holds two words
 bank write           write queue, bank       the word was written before or
                                              belongs to another bank
==================== ======================= ==================================

A bank serves one access per step in the priority of the specification. Read
data leaves each bank in grant order, with at most three reads in flight per
bank as in the three-cycle return.

2.2 Pipeline model
------------------

One rule is one clock cycle. All decisions of a cycle read the registered state
at its start, and the updates follow. The tables it holds are listed below.

==================== ==========================================================
 table                contents
==================== ==========================================================
 index stage          next node, read in flight, stage 1 node
 window slots         busy, node, entry tag, older bit, pending bit and bank
                      per read
 collide buffer       owner and valid bit per population for each entry,
                      head, tail and count
 read return          three stages per bank of entry tag and population
 issue                next node, interval counter
 lanes                delay line of issued nodes, latency then result cycles
 write queues         count and two words per bank
 memory               written flag per node word
==================== ==========================================================

A slot is free from the cycle after its last grant, an entry freed by a take
can be allocated from the next cycle, and the entry is freed when it is taken
because the issue unit copies it (specification, section 5.3).

2.3 Sizes
---------

Both models run at the smallest size at which reads collide with reads of the
same node, with reads of the other node and with writes. The sizes and how
each was scaled are given below.

================ ============== ============== ============== ================================
 item             design         message        pipeline       scaling
================ ============== ============== ============== ================================
 nodes            1 to 192       4              4              two in the window, one in
                                                               stage 1, one to reuse a slot
                                                               and an entry
 banks            8              2              3              fewest with collisions, three
                                                               keep the rotating write banks
 reads per node   19             3              3              free bank per read, chosen at
                                                               window entry
 words per node   5              2              2              populations 0 to 1 and 2 to 3,
                                                               population 3 is the pad
 write bank       (5s+k) mod 8   (2s+k) mod 2   (2s+k) mod 3   same rule for word k of slot
                                                               s on fewer banks
 issue interval   4 cycles       none           2 cycles       4 populations on 2 lanes, word
                                                               k completes in result cycle k
 lane latency     L              none           2 cycles       also run at 1 and 5
 collide buffer   5 entries      3              3              two window nodes and one
                                                               complete node
 window slots     2              2              2              unchanged
 write queue      2 words        2              2              unchanged
 read return      3 cycles       3 in flight    3 cycles       unchanged
================ ============== ============== ============== ================================

The pipeline model carries 5 accesses per node on 3 banks in a 2-cycle
interval (83% of bank cycles), which is more than the 24 accesses on 8 banks
in 4 cycles of the design (75%).

3. Properties
=============

Both models check the same properties. Every check listed below is an
assertion, an invariant, a liveness property or a cover of both models, except
where one model is named.

================ ==============================================================
 property         check
================ ==============================================================
 ownership        a slot or entry is taken only when free, the owned entries
                  are exactly those between head and tail, read data lands
                  only in an entry owned by its own node
 data             each population is written once from its own request, each
                  word is written once into its own bank, nothing is left in
                  any table at done
 order            nodes are issued and their words packed in slot order, stage
                  1 is never overwritten (pipeline), exactly one window slot is
                  older and holds the older node
 overflow         no push reaches a write queue that holds two words at the
                  start of the cycle, even if it writes in that cycle
 progress         every state can reach done (liveness), no state short of
                  done is stuck, done within 23 cycles (pipeline)
 collisions       covers that must be reached: both slots wait on one bank, a
                  write waits behind a read, a full write queue, a full collide
                  buffer, a reused entry
================ ==============================================================

4. Results
==========

The runs of ``make model`` are listed below. The rules as first written and
the message model without its timing assumption are kept as runs that must
fail, so that their counterexamples stay reproducible. The state counts of a failing run vary from run to run, because
the two threads race to the first error.

============================ ====================================== =============== =======
 run                          result                                 states          time
============================ ====================================== =============== =======
 messages                     no error                               1,090,767       56 s
 messages, index as written   neighbor words while stage 1 is full   16              < 1 s
 messages, no timing          push into a full write queue           0.7 to 0.9 M    8 s
 pipeline                     no error                               35,639          3 s
 pipeline, index as written   stage 1 overwritten                    80 to 1,400     < 1 s
 pipeline, age as written     one older slot lost                    84              < 1 s
============================ ====================================== =============== =======

The whole target takes 90 s. A step of 4 nodes in the pipeline model is done
after 18 cycles at best and 23 at worst (all reads in one bank). By hand, the
pipeline model also passed at 5 nodes (74,241 states, 7 s), at 6 nodes
(157,588 states, 17 s), at lane latency 1 and with 2 collide-buffer entries.
At lane latency 5 and with 5 entries it found no error, but missed covers
that those sizes cannot reach (a full write queue, and a full buffer with a
reused entry for 4 nodes). The message model also passed at 3 nodes, 3 banks
and 2 entries (914,379 states, 64 s).

5. Findings
===========

Cycle 0 below is the cycle in which node 0's index read address is
presented, as in the latency table of the specification, section 5.2.

5.1 Index read in flight overwrites stage 1
-------------------------------------------

As written, the index read of the next node is issued when stage 1 is empty or
its node moves into the window. A read issued while another is in flight lands
one cycle later whether or not stage 1 has moved on. At full size this happens
in every step of four or more nodes, with or without conflicts:

#. Cycles 0 and 1: index reads of nodes 0 and 1, since stage 1 is empty.
#. Cycle 2: node 0 enters slot 0, index read of node 2.
#. Cycle 3: node 1 enters slot 1, index read of node 3.
#. Cycle 4: node 2 waits in stage 1 because both slots are busy (19 reads on 8
   banks take at least three grant cycles), and node 3's neighbor words are
   registered over it. Node 2 is never updated.

The models need one collision in node 0 (its populations 0, 1 and 2 in banks
2, 0 and 0) because their three reads could all be granted in one cycle. The
fix counts a read in flight as holding stage 1: the index read is issued when
no index read is in flight and stage 1 is empty or its node moves into the
window in this cycle. Index reads then come at most every second cycle, which
is twice the node rate, and the latency of a node is unchanged. Both models
pass with the fix.

5.2 Age lost when a node enters as the older slot finishes
----------------------------------------------------------

As written, an entering node is the older one only when both slots are free,
and the newer slot becomes the older when the older slot's last read is
granted. When a node enters the free slot in the cycle of that last grant,
neither rule makes it the older, and the window is left with no older slot.
At full size, with the fix of 5.1:

#. Cycle 2: node 0 enters slot 0 as the older, with populations 0 to 5 in
   bank 0 and the other 13 at most two per bank in banks 1 to 7.
#. Cycle 4: node 1 enters slot 1, with no read in bank 0 and at most three per
   bank. Its grants take cycles 5 to 7, so slot 1 is free from cycle 8.
#. Cycles 3 to 8: bank 0 grants node 0's populations 0 to 5.
#. Cycle 8: node 2 (in stage 1 since cycle 6) enters slot 1 as the newer, and
   node 0's last read is granted.
#. Cycle 9: slot 0 is free and slot 1 holds node 2, marked newer. Node 3 then
   enters slot 0, also as the newer.

No data is lost, but node 2's reads now rank below waiting writes, and two
newer slots leave the choice between them open, so a later node can take banks
from the head of the collide buffer. In the pipeline model the same case needs
only node 0's populations in banks 1, 0 and 0. The fix: the entering node is
the older one when the other slot is free or has its last read granted in the
same cycle. A single older-slot pointer that is flipped on the older slot's
last grant and set on entry into an empty window gives the same result. The
pipeline model passes with the fix. The message model cannot show this case,
because its steps never coincide.

5.3 Write-queue overflow rests on timing
----------------------------------------

Without a clock, the message model finds an overflow: the lanes deliver the
words of nodes 0, 1 and 2 for bank 0 before bank 0 writes once. The design
rules it out by timing alone. A node's five words fall in five different
banks. Word k is completed in result cycle min(k, 3), and nodes issue at
least four cycles apart, so the next word for the same bank comes from slot
s+1 (words 0 and 3, 1 and 4), s+2 (words 2 and 0, 3 and 1, 4 and 2) or later,
at least six cycles after the first. A queue that holds two words writes in
the next cycle at the top priority, so no push meets a full queue. The
pipeline model checks this at its own size, where the gap is at least three
cycles, and reaches a full queue once:

#. Nodes 0 and 1 read populations 0, 1 and 2 from banks 2, 1 and 0, and nodes 2
   and 3 read all three from bank 0.
#. Cycle 9: node 0's word 0 is pushed into bank 0's queue.
#. Cycles 10 to 12: bank 0 grants node 3's reads (older slot) ahead of the
   one-word queue.
#. Cycle 12: node 1's word 1 joins it, and the queue holds two words.
#. Cycle 13: the full queue writes.

The message model runs with this timing fact as an assumption (a full queue
writes before anything else happens). The RTL needs no path for a push into a
full queue, and such a push can be an assertion.

6. Decisions
============

The points below were not fixed by the rules and had to be decided for the
models. The RTL must follow them or the models must change.

* A read granted in cycle g lands in the collide buffer at the end of cycle
  g+3 and counts for completion from cycle g+4.
* The free flags of the slots and the entry count are registered. A node can
  enter a slot from the cycle after its last grant and take an entry from the
  cycle after its take.
* When both slots are free the entering node takes the lower-numbered slot.
* The write-queue check uses the count at the start of the cycle, so it also
  rejects a push in the cycle in which a full queue writes.
* A bank receives at most one pushed word per cycle, which the pipeline model
  asserts. At full size the two words of result cycle 3 go to different
  banks.
* The bank of each read is free, including all reads of a node in one bank.
  This covers every pattern of solid links and neighbor numbers.

7. Limits
=========

The message model has no clock. It leaves out the issue interval, the lane
latency, the three-cycle return and the registered free flags, so it cannot
show races within a cycle (5.2) and relies on the queue timing of 5.3. It has
two banks, so its write banks do not rotate.

The pipeline model has 4 nodes, 3 banks, 3 reads and 2 words per node. It
does not model the two copies (reads of ``cur`` and writes of ``!cur`` never
meet), the moments and lane data path (the lanes are a delay line),
halo slots, resets, a start during a step or the stream port. It does not
check the 12-cycle latency or the throughput, which belong to the cycle model
and the testbench. Neither model runs at full size. The full-size scenarios of
5.1 and 5.2 were replayed once in the pipeline model with 8 banks, 19 reads
and 5 entries and fixed bank choices, and failed as described.

8. Checks seen to fail
======================

Each check was seen to fail once on a model with one fault put in by hand. The
faults and the check that stopped each are listed below. The two rule sets as
first written (5.1, 5.2) and the untimed queue (5.3) fail in every run of
``make model``.

======================================== =========================================
 fault put in                             check that failed
======================================== =========================================
 grant carries the next entry's tag       read data in another node's entry
                                          (pipeline), for a free entry (message)
 grant does not clear its pending bit     population written twice
 stage 1 overwritten, its check removed   node issued out of order
 every word mapped to bank 0              push into a full write queue
 entry allocated with the buffer full     entry reused while owned
 queue does not shift after a write       word written twice
 word pushed into the next bank           word written to another bank
 one-word queues never write              cycle limit (pipeline), deadlock
                                          (message)
 the same, with the cycle count frozen    liveness: step completes
 done one node early                      nothing left at done
 take does not free the entry             entry owners follow the FIFO
 issue interval of 1                      two result words in one cycle
 promotion of the newer slot removed      one older slot (message)
 wrong node announced as complete         entry complete out of order
 take of the next entry                   take of an entry that is not the head
 take before the entry is complete        take of an incomplete entry
 lanes emit words in reverse              result word out of order
======================================== =========================================
