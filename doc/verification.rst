==========================================================
LBM collide-and-stream engine: verification
==========================================================

.. ---------------------------------------------------------------------------
.. verification.rst : top-level testbench, runs and figures
.. ---------------------------------------------------------------------------

1. Testbench
============

The top-level testbench ``lbm_engine_tb`` is written from the specification
and the interface specification alone. It instantiates the design once as
``dut`` with its default parameters, drives the two streams and the register
ring at the ports, and checks every output against its own model or against
the test cases that the reference model writes into ``tests/cases/``. It
uses no DPI and writes no files. It reaches inside the design only in the
saturation case of section 2.3, where it forces two nets and turns two RTL
assertions off, and that case is compiled only when ``LBM_BENCH_RTL`` is
defined for an RTL build.

The parts of the testbench are listed below.

===================== ==========================================================
 file                  content
===================== ==========================================================
 ``lbm_bench_pkg.sv``  collision arithmetic, memory map, packet decode and step
                       model, error counting, a seeded random generator
 ``axis_source.sv``    ``s_axis`` driver with random idle cycles
 ``axis_sink.sv``      ``m_axis`` checker with random backpressure, the AXI hold
                       rule and the reset marker
 ``ring_master.sv``    ring frames, and the forwarding check of every ring byte
 ``lbm_engine_tb.sv``  clocks, resets, case-file runner, directed tests, figures
 ``xcheck_tb.sv``      four-state check of the control outputs after reset
===================== ==========================================================

Inputs change at the falling edge of their clock and outputs are sampled
there, so the same bench runs on RTL and on zero-delay netlists. ``clk`` takes
its period from ``+period_ns`` and ``ring_clk`` runs at 5 ns from a start
that is not aligned to ``clk``, so the two clocks drift against each other.

1.1 Checks made in every run
----------------------------

The checks below are active from the first reset to the end of each run.

================================ ==============================================
 check                            rule
================================ ==============================================
 every ``m_axis`` beat            matches the case file or the bench model
                                  (unload responses, header copy, reset marker)
 AXI hold on ``m_axis``           valid and data held while a beat waits
 ports in core reset              ``s_axis_tready`` and ``m_axis_tvalid`` low
 reset marker                     exactly one, with ``tlast``, before any other
                                  output after each core reset
 ring forwarding                  every byte and frame bit one ``ring_clk``
                                  cycle later, hop count less one (255 for 0),
                                  read data only in the addressed register's
                                  bytes
 ring in reset                    ``ring_out_*`` low, no byte of a frame cut
                                  by the reset forwarded after it, a frame
                                  starting as the reset ends forwarded whole
                                  or not at all
 STATUS after ``wait_done``       done never together with busy
 every STEP_CYCLES read           bits 31:16 (replay cycles) at most bits 15:0
                                  (cycles)
 MOMENTUM after each step         equal to the bench model where the model
                                  knows the step's inputs
 watchdogs                        20,000 core cycles for a done, 200,000 for
                                  a drain, 3,000,000 for a run
================================ ==============================================

The bench model follows the specification section 3 bit by bit and the
memory map of section 4. It decodes every beat in the order the design takes
it, including the malformed cases of the interface specification, and
predicts each unload response. In the case-file runs the case is the
reference, and a difference between the design and the bench model is only
printed as a note. None was printed in the last run, so the bench model and
the reference model agree on every case.

A check must be seen to fail. With ``+case=FILE`` a run reads another case
file (in the workload run, for both samples). A copy of the workload case with
one MOMENTUM bit and one response bit inverted made the workload run print two
errors and ``BENCH FAIL``, and the same two changes to the tight sample's case
did the same. A missing case file fails the run with ``cannot open``. The
four-state check fails with ``+bad_input``, which drives ``ring_in_frame``
unknown.

2. Runs
=======

Each run is one process, selected by ``+test=NAME``, with ``+seed=N`` where
the run draws random choices. The runs and what each covers are listed below.

======================= ================================================================
 run                     content
======================= ================================================================
 ``workload``            two porous samples of 192 fluid nodes each, five steps
                         with halo exchange, streams kept busy. Prints the figures
                         of section 4.
 ``conflict_free``       the no-replay window and then the conflict-free window, each
                         in steps of 64 and 128 nodes. STEP_CYCLES must grow by exactly
                         4 per node in both. The replay count must read 0 in the
                         no-replay window, and equal the cycle model's count without
                         growing in the conflict-free window (section 2.3).
 ``bounce_back``         a wall-heavy window that fills the write queue of every bank
 ``streams``             the streams case under random idle cycles and backpressure,
                         then every malformed packet of the interface table followed
                         by a packet that must decode from its header (a neighbor
                         load whose header carries ``tlast`` among them), one to
                         four error events in consecutive cycles, reserved header
                         bits, a start during a load (the step waits), a start
                         during an unload held by backpressure, a packet during a
                         step (it waits), an unload cut by a core reset
 ``ring``                every register written and read back, frames cut after each
                         byte, unknown addresses, bytes past the width (frames of up
                         to 14 bytes), hop counts 1, 2, 100, 254 and 255, results
                         read while busy, start and configuration written during a
                         step, error clear with a refused start, a second start
                         written 0 to 39 ring cycles after the first, an error event
                         swept across a clear, STEP_CYCLES read with 2, 3, 4 and 6
                         data bytes
 ``results``             the host loop of specification section 5.5 on a one-node
                         window, eight rounds: STATUS polled until done, then the
                         next start, a STEP_CYCLES read and a MOMENTUM read back to
                         back, one idle ring cycle apart, so the next step ends
                         before the reads; then a window of 192 nodes stepped at
                         192 and 96 nodes in turn, eight rounds, with the reads made
                         after the next step has ended at the ports, behind a STATUS
                         read for hop 1 and a STATUS write, or between STATUS polls
                         that find done clear. Every read must give the step last
                         seen done: MOMENTUM against the bench model, STEP_CYCLES
                         [15:0] against the step's ``s_axis_tready`` low time less
                         2, and [31:16] against 0 (one node) or the count of a
                         calibration step of the same node count
 ``resets``              each reset alone and both together, 40 ns long, at every core
                         cycle of a start crossing and of a done crossing, in mid-step,
                         in mid-packet (input and unload), a core reset in each of the
                         16 cycles after an unload header with and without
                         backpressure, from random traffic, a ring reset in
                         mid-frame, an access in the first cycle after each reset
 ``errors``              NODES 0, 193 and 255 (refused, error set, nothing else
                         changed), a later start, one fluid node, two neighbor numbers
                         of 204 or more in adjacent nodes, then the errors case
 ``random``              the random case with its loads cut into packets of random size
                         in random order, no-operation packets added, random ring reads
                         and random stream timing, then 150 random operations (loads,
                         unloads, malformed packets, steps with extreme OMEGA and FORCE,
                         packets during steps) checked against the bench model
 ``arbitration``         windows that reproduce the counterexamples of the protocol check
 ``replay_saturation``   a step held for 65,800 cycles by forced write queues, so both
                         fields of STEP_CYCLES saturate (RTL only, section 2.3), with
                         the step bounds of section 2.4 off for that step
======================= ================================================================

``make bench`` runs every run of the table. The runs of the sign-off
configuration are all but ``replay_saturation``: ``+test=workload``,
``+test=conflict_free``, ``+test=bounce_back``, ``+test=streams +seed=1``,
``+test=ring``, ``+test=results``, ``+test=resets +seed=3``, ``+test=errors``,
``+test=random +seed=1``, ``+test=random +seed=2`` and ``+test=arbitration``.
The results on the RTL of release 1.2.1 are given in section 2.5.

2.1 Review findings and required cases
--------------------------------------

Each finding of the design review and each case that the verification plan
names is covered by the run and check given below.

====== ================================================= ==================================
 item   case                                              run and check
====== ================================================= ==================================
 R1     three collide-buffer entries cannot hold a        ``conflict_free``: STEP_CYCLES
        4-cycle interval                                  grows by exactly 4 per node
 R2     work between steps against the sustained figure   ``workload``: node_interval and
                                                          between_step_cycles printed
 R3     a start while busy loses MOMENTUM and             ``ring``: start and NODES, OMEGA,
        reconfigures the running step                     FORCE written during a step, then
                                                          the step's MOMENTUM and results
                                                          checked and the next step run
                                                          with the new values
 R4     a reset of one domain fires a phantom start       ``resets``: every cycle of both
        or done                                           crossings, STATUS read again 150
                                                          cycles later, results of each done
                                                          checked against its own step
 R5     a cut frame is executed with zero data            ``ring``: cut after each byte,
                                                          ``resets``: ring reset in mid-frame
 R6     writes starve on wall nodes                       ``bounce_back``, ``arbitration``
                                                          (one hot bank per window)
 R7     192 fluid nodes leave 12 halo slots               ``errors``: errors case of 192 and
                                                          12, NODES 193 refused
 (1)    after a ring reset during a step, the old         ``resets``: ring reset in mid-step,
        step's done must not complete the next start      starts refused until the core is
                                                          idle, then MOMENTUM and
                                                          STEP_CYCLES of the new step
 (2)    after a core reset in mid-packet, the rest of     ``resets``: the cut packet's tail,
        the packet must not be decoded as a header        made of header-like beats, sent
                                                          after the reset, then the region
                                                          it names unloaded
 (3)    a start refused for a bad NODES value must not    ``errors``: a step after NODES 0,
        block later starts                                193 and 255
 (4)    the sustained and start-to-start figures          ``workload``: both printed
 (5)    a start written as a step ends must be refused    ``ring``: the second start of
        while busy and accepted once done is set          each pair is refused up to some
                                                          delay and accepted from then on,
                                                          and STATUS.cur shows whether the
                                                          second step ran
 (6)    after a core reset the marker is the only beat    ``resets``: a reset in each cycle
        before the next response, even with reads of      of an unload's reads, then an
        a cut unload in flight                            unload whose response must follow
                                                          the marker directly
====== ================================================= ==================================

2.2 Protocol check counterexamples
----------------------------------

Each counterexample of the arbitration protocol check is reproduced at full
size by the ``arbitration`` run, whose windows choose the neighbor slots so
that each read falls in a chosen bank (slot ``n`` feeds population ``i`` from
bank ``(5n + i/4) mod 8``). Every result is unloaded and compared with the
bench model. The scenarios are listed below.

================================== ===========================================
 counterexample                     window
================================== ===========================================
 index read overwrites stage 1      8 nodes, all reads of node 0 in bank 0
 age lost as the older slot ends    node 0 with populations 0 to 5 in bank 0
                                    and two reads per bank elsewhere, node 1
                                    with none in bank 0 and three per bank
 write-queue overflow by timing     24 nodes with every read in one bank, for
                                    each of the 8 banks, and 16 nodes each in
                                    its own bank
================================== ===========================================

2.3 Replay count
----------------

Bits 31:16 of STEP_CYCLES hold the replay cycles of the last step
(specification, section 5.6). They are checked wherever bits 15:0 are
checked, and by the checks in the table below. Every STEP_CYCLES read
carries the bytes 3c, a5, 5a and c3 in its data bytes, so a byte that the
engine forwards instead of replacing reads as 50,010 in bits 31:16 and fails
the bound in the first row.

======================== ======================== =====================================
 check                    run                      rule
======================== ======================== =====================================
 bound                    every run                bits 31:16 at most bits 15:0 of the
                                                   same read
 ``replays K`` line       every case run           bits 31:16 of the read made for the
                                                   ``step_figure`` line before it
                                                   equal K
 counts given             ``conflict_free``        every step of both windows carries
                                                   a ``replays K`` line
 no-replay window         ``conflict_free``        bits 31:16 read 0 in both steps,
                                                   and the case gives K = 0
 no growth                ``conflict_free``        bits 31:16 equal in the steps of
                                                   64 and 128 nodes of the
                                                   conflict-free window
 short reads              ``ring``                 reads of 2, 3, 4 and 6 data bytes
                                                   give bits 15:0, 23:0, 31:0 and
                                                   31:0, and none sets STATUS.error
 saturation               ``replay_saturation``    both fields read 65,535 after a
                                                   held step, and the next start
                                                   clears both
======================== ======================== =====================================

The reference model writes a ``replays K`` line after each ``step_figure``
line, K being the replay count of the cycle model. A case without these lines
is accepted and compared for bits 15:0 alone. Each case run prints how many
of its step figures carry a count, and a case that gives a count for only
some of its steps fails. Both workload samples are therefore compared with
the cycle model step by step.

The first form of the ``conflict_free`` check required both steps of the
conflict-free window to read 0. It was run on the RTL of commit eb07119 and
failed with 15 replay cycles in both steps, which is also the cycle model's
count. The window is not conflict-free in the sense of the specification
section 5.2, although no node reads a bank more than three times. While the
collide buffer fills, its first ten nodes enter the window two cycles apart
and lose reads to each other and to writes, all within the first 34 cycles
(specification, section 5.6). The check was therefore replaced by two. In the
conflict-free window each step must read the cycle model's count from its
``replays`` line, and the count must not grow from 64 to 128 nodes, since no
node past the fill loses a read. A second window, in which no read loses its
bank, must read 0.

That window is written to ``no_replay.case`` by the reference model. A node
requests every bank that it reads in its first grant cycle, and while the
collide buffer fills it does so two cycles after the node before it, which
still holds its banks read three or more times. A node that reads no bank
more than four times reads at least five banks, and a search with the cycle
model found no window of more than three such nodes in which no read loses.
Slot 0 of the window therefore reads bank 0 for all 19 populations and
holds one window slot for 19 cycles. Slots 1 to 4 keep out of bank 0 and
enter one at a time beside it, and once the buffer is full every later node
enters alone at the moments rate. Every node but slot 0 reads no bank more
than three times. The generator asserts that the cycle model finds no replay
cycle and no node that lost a read in the steps of 64 and 128 nodes, and the
case gives ``replays 0`` for both. The run steps this window first, resets
the core, and then steps the conflict-free window, whose steps give the
run's figures as before.

The four-byte register changed the expectations listed below. No other
expected value of the bench changed.

=========== ================================ ============================ ================================
 run         read                             before                       now
=========== ================================ ============================ ================================
 every run   STEP_CYCLES read frame           two data bytes of zero,      four data bytes of filler,
                                              bytes 2 and 3 replaced       bytes 2 to 5 replaced
 ``ring``    reset value                      0 in two bytes               0 in four bytes
 ``ring``    read cut after 4 or 5 bytes      not sent                     complete, no error
 ``ring``    read while busy and late in      cycles of the last step      both fields of the last step
             the step
 ``errors``  after a refused start            cycles unchanged             both fields unchanged
 ``random``  random STEP_CYCLES read          last cycles read             last value of both fields
 ``resets``  core reset without done          MOMENTUM and cycles kept     replays kept as well
 ``resets``  core reset, done returned        MOMENTUM and cycles of the   replays of that step as well
                                              step
 ``resets``  ring reset, both resets          MOMENTUM and cycles 0        replays 0 as well
 ``resets``  both resets from random state    0 in two bytes               0 in four bytes
 case runs   ``step_figure`` read             bits 15:0 recorded           bits 31:16 recorded as well
=========== ================================ ============================ ================================

No step that the ports can start comes near 65,535 in either field, because
a step of 192 nodes takes at most 5,603 cycles (section 2.4). The
``replay_saturation`` run first steps a window
of 16 nodes, whose 80 words fill rows 0 to 9 of every bank. It then forces
the nets ``wq_full`` high and ``wq_pop`` low between the bank arbiter and the
write-back packer, writes a start and holds both for 65,800 core cycles, so
that every pending read loses its bank to a write in every cycle. While the banks are held, the queue heads left
by the first step are written again into rows 0 to 9 of the copy being
written, and the step overwrites them once the nets are released. The run
checks STATUS.busy and a read while busy halfway, releases the nets, and
then checks both fields at 65,535, MOMENTUM and every result word against
the bench model. A last step of the same window must give the counts of the
first step. The run takes 2.4 s.

A netlist has no ``wq_full`` net to force, so the run is compiled only when
``LBM_BENCH_RTL`` is defined. Without the define it prints ``NOT RUN`` and
``BENCH NOT RUN`` and ends at once, which the make target and the sign-off
command both read as a run that did not pass. The sign-off bench forbids a
reference inside the design and gives no define, so the run is not among
the sign-off runs. Its code is left out by the preprocessor there, and the
design check of the sign-off command found no reference inside the design.

Each check was seen to fail on a bad input, as listed below. The RTL
changes were made in scratch copies, one at a time, and the bench changes
in a scratch copy of the bench.

================================ ============================================ ===========================================
 check                            bad input                                    result
================================ ============================================ ===========================================
 bound, filler                    release 1.2 RTL (two-byte STEP_CYCLES)       every run fails: bits 31:16 read 50,010
                                                                               above the cycle count
 reset value                      release 1.2 RTL                              ``ring`` fails: reset value 00c35a0000
 ``replays K`` line               K plus 1 in step 3 of the open sample,       ``workload`` fails: 172 read,
                                  K minus 1 in step 2 of the tight sample      173 or 218 expected
 ``replays K`` line               line dropped from step 4 of the open         ``workload`` fails: 5 step figures but
                                  sample                                       4 replay counts
 ``replays K`` line, absent       case of release 1.2, no ``replays``          ``workload`` passes, 0 of 5 step
                                  lines                                        figures carry a count
 busy and late reads              ring copy follows the live core count        ``ring`` fails: 50 replays read while
                                                                               busy, 19 expected
 refused start, random reads      expected replay count plus 1                 ``errors`` and ``random`` fail
 core reset                       expected replay count plus 1, before the     ``resets`` fails in the start and in
                                  reset and of the done step                   the done crossing
 ring reset                       replay result not reset by ``ring_rst``      ``resets`` fails: replays 5 after a
                                                                               ring reset
 short reads                      read complete only with four data bytes      ``ring`` fails: reads cut after 4 and 5
                                                                               bytes and short reads set the error
 case count, all cases            losses of window slot 1 not counted          every case run fails (172 expected,
                                                                               90 read)
 no growth                        expected count raised by 1 per step          ``conflict_free`` fails: 15 and 16
 no-replay window, design         no-replay run given the conflict-free case   ``conflict_free`` fails: steps of 64 and
                                  with its ``replays`` lines set to 0          128 nodes read 15 replay cycles
 no-replay window, case           ``replays 1`` in the first step of the       ``conflict_free`` fails: 0 read, 1
                                  no-replay case                               expected, and the case gives 1
 counts given                     ``replays`` lines removed from both cases    ``conflict_free`` fails: 2 steps but 0
                                                                               replay counts, in both windows
 saturation                       replay count that wraps                      ``replay_saturation`` fails: 379
                                                                               replays read
 netlist guard                    bench built without ``LBM_BENCH_RTL`` on     ``NOT RUN``, and with the define the
                                  the routed netlist of release 1.2            build stops on ``dut.wq_full``
================================ ============================================ ===========================================

2.4 Bound of one step
---------------------

Neither field of STEP_CYCLES can saturate in a step that the ports start.
Once the core has accepted a start, the step reads no input of the block.
``s_axis_tready`` is low for the whole step, so a stalled input stream only
delays the next packet. The arbiter owns the banks, and an assertion of the
stream port checks that it issues no request during a step. A sink may hold
``m_axis_tready`` low for any time, since neither AXI4-Stream nor
the interface specification limits the wait, but that only holds an unload
in the stream port and with it the core's acceptance of the start
(interface specification, section 2.3). STEP_CYCLES counts from that
acceptance, so the wait is not counted. The register ring can neither stop
nor lengthen an accepted step. The length of a step is therefore set by its
node count N, at most 192, and its neighbor lists.

A step accepted in cycle ``s`` with done in cycle ``d`` reads ``d - s``.
The cycles in between fall into the classes of the table below, where a
busy cycle is one in which a window slot is busy.

================================ ================ ==========================================
 cycles                           number           reason
================================ ================ ==========================================
 ``s + 1`` to ``s + 3``           3                walk, index read and the first entry
 busy                             at most          each busy slot's head read of a bank
                                  24 N - 5         wins that bank or loses it to a read
                                                   or a write, so some access is granted
                                                   in every busy cycle. A step grants
                                                   19 N reads and 5 N writes, and the
                                                   last node's five writes come after
                                                   the last read.
 not busy, before an entry        at most 5 for    see below
                                  each entry but
                                  the first
 after the last read grant        at most 42       up to five nodes in the collide
                                                   buffer, taken from 4 cycles after the
                                                   grant at one every 4 cycles, then
                                                   22 cycles from the last take to done
================================ ================ ==========================================

A node stays in its slot for at least three cycles, because 19 reads put
at least three in one bank, and the next node reaches the index register
two cycles after an entry. A cycle with no busy slot therefore never waits
for the index register. If the collide buffer has a free entry, the waiting
node enters in that cycle. Otherwise all five entries have every read
granted, so the head entry is complete within three cycles. The moments
unit takes it then at the latest, since its last node was taken before the
gap, and the node enters in the cycle after the take.

The sum is 3 + (24 N - 5) + 5 (N - 1) + 42 = 29 N + 35 cycles, which is
5,603 for 192 nodes. A read can lose its bank only in a busy cycle before
the last read grant, so a step counts at most 24 N - 5 replay cycles, 4,603
for 192 nodes. The first grant comes in cycle ``s + 4`` and done at least
25 cycles after the last grant (the last take at least 4 cycles after it,
and done at least 21 after the take), so at least 29 cycles of every step
of one node or more replay nothing. Both saturations lie more than ten
times above these bounds.

The longest step found has every read but population 0 in bank 0.
Population 0 comes from the node's own slot ``s`` in bank ``5s mod 8``, so
bank 0 serves 18 reads of every node, a 19th for one node in eight and one
write for five nodes in eight, 18.75 accesses a node with the two window
slots in series. It takes 3,626 cycles with 3,411 replay cycles for 192
nodes, in the cycle model and in the RTL alike. A search with the cycle
model that changed the banks of random reads from this window, four runs of
400 steps, found no longer step, and 3,000 random windows of 1 to 192 nodes
(one or two hot banks, a bank for each group of nodes, random banks, solid
links and neighbor numbers of 204 or more) all kept the three bounds.

``step_control`` asserts the bounds one cycle after each done, when both
results have been loaded. ``step_length`` holds STEP_CYCLES to 29 N + 35,
and ``step_replays_bound`` holds the replay count to 24 N - 5 and to 29
below STEP_CYCLES for N of 1 or more. They held in every run of ``make
bench``. The forced queues of the ``replay_saturation`` run grant writes
that never retire, which breaks the busy class of the table, so that run
turns both assertions off for its held step and on again for the step
after it. Each was seen to fail on a bad input, as listed below.

================================ ============================================ ===========================================
 assertion                        bad input                                    result
================================ ============================================ ===========================================
 ``step_length``                  ``replay_saturation`` without the            fails at the held step's done, 65,535
                                  ``$assertoff``                               cycles against 499
 ``step_replays_bound``           replay count never cleared                   ``arbitration`` fails in its second
                                  (``replay_clear`` held at 0)                 window before any check of the bench;
                                                                               ``workload`` fails in step 5, after
                                                                               three bench errors
================================ ============================================ ===========================================

2.5 Results
-----------

The runs were made on the RTL of commit f9db0ac, in which the replay count
is kept as four nibbles that each have their own clear and all-ones flag and
is cleared two cycles after the start, and the loss is registered by bank. ``make bench`` ran every run of section 2, and the
sign-off command ran its design and bench checks (``signoff run
signoff/lbm_engine.toml --only design,bench -j 4``). The results are given
below.

======================= ============== ============== ====================================
 run                     make bench     sign-off       replay figures
======================= ============== ============== ====================================
 ``workload``            pass           pass           172 per step (open), 219 (tight),
                                                       as the cycle model gives
 ``conflict_free``       pass           pass           no-replay window 0 and 0, conflict-
                                                       free window 15 and 15, as the cycle
                                                       model gives
 ``bounce_back``         pass           pass           as the case gives
 ``streams``, seed 1     pass           pass
 ``ring``                pass           pass
 ``resets``, seed 3      pass           pass           3 and 5 in the calibration steps
 ``errors``              pass           pass
 ``random``, seeds 1, 2  pass           pass
 ``arbitration``         pass           pass
 ``replay_saturation``   pass           not a run      41 in the reference step, 65,535
                                                       after the held step
======================= ============== ============== ====================================

No note was printed. The sign-off bench check took 81 s with its build, and
its design check found no reference inside the design.

The ``replay_saturation`` run is built by ``make bench`` with
``LBM_BENCH_RTL`` and runs there. The sign-off configuration gives no define,
so its bench, coverage and mutant checks do not include the run, and a
mutant that only the run would catch survives there.

The step bounds of section 2.4 were added as assertions in commit b66b775.
On that RTL ``make bench`` passed every run of section 2 in 20 s, and
neither assertion fired. The bench check of the metal change's sign-off
configuration (``signoff run signoff/lbm_engine_metal.toml --only bench
-j 4``) passed its ten runs and four other items in 101 s, with the
figures unchanged (node interval 4.15, start-to-start 4.79). No whole
sign-off run and no mutant run was made for the assertions.

2.6 Result registers
--------------------

The ``results`` run was made on the RTL before and after the change that
copies MOMENTUM and STEP_CYCLES at the STATUS read that finds done set
(commit 8aa626d). Before it, every round failed, for example::

    one-node round 0: MOMENTUM fffffff7e0, the step seen done gives ffffffc410, that of the step started since
    round 0 of 192 nodes, read after its end: STEP_CYCLES[15:0] 797, the step seen done took 413 at the ports, as the step started since

and the run stopped after 25 errors. After it, the run passed with 25 pairs
of result reads checked, one-node steps of 31 cycles that ended 2.9 to 3.1
ring cycles before the MOMENTUM read, steps of 797 and 413 cycles with 392
and 188 replay cycles at 192 and 96 nodes, and two polls that found done
clear after the step had ended at the ports. The run takes 1.1 to 1.4 s.
Every other run passed with its figures unchanged.

Mutants of the new copy condition were built by hand and run. The run
catches a copy at every STATUS read whatever done, a copy at any register's
read, a copy by a write frame, a copy by a frame for another hop, a copy at
done as well as at the read, and a copy taken at byte 0. Two survive it:
``~busy`` in place of done, which differs only after a reset or a refused
start and which the ``resets`` run catches, and ``ring_in_frame`` in place
of the frame's own valid, which differs only in a ring reset or a dropped
tail, where done is clear or the byte is not byte 1.

The catch of the one-node loop depends on where the next step ends: steps of
31 cycles end about three ring cycles before the MOMENTUM read and show the
fault every round, while steps of 33 cycles, which end 2.6 to 2.7 ring
cycles before it, did not show it in this loop. The window of 192 nodes
shows it in every round whatever the step length.

3. Running
==========

``make bench`` builds the testbench with the RTL and the SRAM and clock-gate
models, with ``LBM_BENCH_RTL`` defined, and runs every run of section 2,
``replay_saturation`` included, and fails if any run fails. ``make bench
RUN=resets:3`` runs one, with the seed after the colon. ``make sim-x`` runs
the four-state check. Both targets are defined in the simulator's make
include in ``tools/``, which also holds the simulator's options.

The same bench builds with Verilator, as the sign-off command does, from the
project's root::

    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
      --top-module lbm_engine_tb -Mdir build/bench/vobj -o lbm_engine_tb \
      rtl/*.sv tb/models/*.sv tb/lbm_bench_pkg.sv tb/axis_source.sv \
      tb/axis_sink.sv tb/ring_master.sv tb/lbm_engine_tb.sv
    build/bench/vobj/lbm_engine_tb +test=workload +period_ns=0.8333

This command builds the sign-off configuration of the bench. The
``replay_saturation`` run needs ``-DLBM_BENCH_RTL`` added to it, as ``make
bench`` does. The other runs behave the same with or without it.

A run passes when its last line of its own is ``BENCH PASS``. Each error is
printed as ``BENCH ERROR`` with its time, and ``+trace`` prints every stream
beat and the random choices.

4. Figures
==========

The workload run steps two periodic samples, both made by grain growth from a
few seed sites with 12 halo slots holding periodic images. The samples are
listed below.

========= ========= ======= ========== ============= ==========================
 sample    box       fluid   porosity   solid links   case
========= ========= ======= ========== ============= ==========================
 open      6x6x6     192     89%        9%            ``workload.case``
 tight     9x9x9     192     26%        58%           ``workload_tight.case``
========= ========= ======= ========== ============= ==========================

Each sample takes five steps, and every result is checked against the
reference model. The core is reset between the samples, because each case
starts from copy 0. The figures are in core cycles. STEP_CYCLES runs from the
core's acceptance of a start to done. The between-step figure runs from the
done seen by the bench's STATUS poll to the commit of the next CTRL start
write, and holds the halo exchange of specification section 5.5; the ring
reads of the finished step's results follow the start and run while the
next step runs. The
start-to-start figure divides the time between start commits by the nodes of
the steps. The run prints each sample's figures on a line of its own, and its
``FIGURE`` lines give the worse of the two samples. The last figures are
given below.

============================== ======= ======= ==============================
 figure                         open    tight   limit
============================== ======= ======= ==============================
 node_interval                  4.15    4.15    at most 5.0 (target 4.8)
 between_step_cycles            84.0    84.0    none, reported
 start_to_start_interval        4.79    4.79    at most 5.0
============================== ======= ======= ==============================

The start-to-start figure was 4.84 before STEP_CYCLES grew to four bytes.
The host loop reads it while the next step runs, and the two added bytes
move the STATUS polls that follow, so done is now seen about 10 cycles
sooner after each start. The step and between-step figures did not change.

Every step of both samples took 796 cycles for 192 nodes, of which 172 in
the open sample and 219 in the tight one were replay cycles, equal to the
cycle model's counts in every step. The tight sample reads its own slot on
most links, and 104 of its nodes read one bank five to seven times, yet the
moments unit still takes a node every 4 cycles and sets the interval, as the
cycle model predicts. The conflict-free steps took 283
and 539 cycles for 64 and 128 nodes, exactly 4 cycles per added node, with
15 replay cycles in each. The steps of the no-replay window took 299 and 555
cycles with no replay cycle, also 4 cycles per added node. Slot 0 of that
window keeps the no-replay steps 16 cycles longer, all in the fill. All four
figures equal the cycle model's.

5. Coverage
===========

The coverage check of the sign-off command runs every run of the sign-off
configuration on the RTL and counts lines and branches over all runs
together. Its bar is 90% of each. The figures before and after the tests
added for it are given below.

=================== ======================== ========================
 figure              before                   now
=================== ======================== ========================
 lines               1020 of 1024 (99.6%)     1021 of 1021 (100%)
 branches            376 of 380 (98.9%)       380 of 380 (100%)
=================== ======================== ========================

The points that were open, and what closed each, are listed below. The held
start of the ring side was added to the RTL after the first count and was
open in the same way until the start sweep of the ``ring`` run reached it.

====================================== ==============================================
 point                                  closed by
====================================== ==============================================
 ``stream_port``, a neighbor-load        ``streams``: malformed packet 27
 header with ``tlast``
 ``ring_frame``, byte position held      ``ring``: frames of 12 data bytes for NODES,
 at 7 in a long frame                    FORCE and another engine
 ``ring_regs``, start held while the     ``ring``: a second start written 0 to 39 ring
 acknowledge falls, then issued          cycles after the first
 ``stream_port``, default arm of the     exclusion: the state register only holds the
 decoder's state case                    six codes that the arms assign
 ``collide_lane``, lower saturation      exclusion: for every population ``a * W_i``
 of ``eq``                               over 2^18 stays above -4.4e5, far from
                                         -2^19, because ``t2`` is never negative
====================================== ==============================================

Both exclusions stand in the sign-off configuration with their reasons.
The bound on ``eq`` follows from the operand ranges of the specification
section 3. ``a`` is at least -1.31e6 for population 0 (``rho`` and ``t3``
at their floors), -2.88e6 for the faces and -4.46e6 for the edges, where
``3 cu`` reaches -3 * 2^20. The upper saturation is reached by the runs.

6. Mutants
==========

The mutant check draws 30 mutants over all modules and 20 more in control
logic, and its bars are 26 of 30 and 14 of 20 caught. A mutant is caught
when a run fails or hangs. The results of the last two draws are given
below.

======== =========== ================ ======== ========== ================
 seed     draw        caught           hung     survived   replaced
======== =========== ================ ======== ========== ================
 1        all         23               6        1          1 equivalent
 1        control     11               8        1          1 set aside
 2        all         24               6        0          none
 2        control     14               6        0          none
======== =========== ================ ======== ========== ================

Each run takes about 250 s with four threads. Both survivors come from the
first draw, were worked through by hand and are answered below.

* ``stream_port``, the reset of ``return_valid`` removed (seed 1, control).
  ``return_valid`` is a four-stage shift register, and the decoder is held in
  its flush state while ``rst`` is high, so no read issues and the register
  is empty after four cycles of ``rst``. The reset marker outranks a read
  return in the output buffer during those cycles. A reset of the specified
  40 ns holds ``rst`` high for about 48 cycles, so the mutant cannot be seen
  at the ports under any input that the specification allows. The
  ``resets`` run now sweeps a core reset over every cycle of an unload's
  reads and checks that only the marker and then the next response leave.
  A copy of the RTL with the mutant passes that run, and fails it only when
  the reset is shortened to 2.5 ns (three ``clk`` cycles), below the minimum
  of the specification section 6.2, where the RTL's own assertion on read
  returns fires.
* ``ring_regs``, ``queue_ok`` stuck at 1 in the condition that sets the held
  start (seed 1, all). A start accepted with the handshake idle then also
  sets ``start_queued``, and since the acknowledge cannot rise within one
  ``ring_clk`` cycle of a new request, the held start is issued in the next
  cycle onto a request that is already high and clears itself. Busy, the
  request, the configuration hold and the drop on a core reset are the same
  in every cycle, so the mutant is equivalent. The prover of the check did
  not finish within its time and left it as a survivor.

Release 1.2.1's sign-off run (run 28) drew three survivors: the ``ring_regs``
mutant above again (all), the ``stream_port`` mutant above again (control),
and one in the new logic (control): bit 0 of the replay count inverted in
the full test of ``replay_inc``. Below a count of 65,534 the mutant counts
as the design does. From there it stops at 65,534 if a cycle without a
replay follows, and otherwise passes 65,535 and wraps to 0. No step that the
ports can start counts more than 4,603 replay cycles (section 2.4), so the
mutant changes no output under legal stimulus, and it stays a survivor of
the sign-off runs. The prover of the check starts from zeros with no bound
on the step and did not decide it. Applied by hand to a copy of the RTL, it
passes ``workload`` and ``arbitration`` and fails ``replay_saturation``,
which reads 378 replay cycles after the held step (section 10).

Release 1.3's sign-off runs (run 31) drew the same three survivors on both
layouts: the ``ring_regs`` mutant (all), the ``stream_port`` mutant
(control) and the full test of ``replay_inc`` (control), with 29 of 30 and
18 of 20 caught.

7. Scan shift check
===================

The sign-off command does not trace scan chains, so the shift of every chain
is simulated on the stitched netlist. ``tests/scan/scan_shift_tb.sv``
instantiates the netlist with ``scan_en`` high and both clocks at 10 ns,
shifts a pattern into all eight chains (eight ones, eight zeros, then the
bits of a 32-bit LFSR) for twice the longest chain, and compares every
``scan_out`` with the bit that entered its chain as many cycles earlier as
the chain has flops. The lengths come from the chain report of the
placement. Cell models are made from the typical Liberty files of the three
Vt libraries. Flops, buffers, inverters and tie cells keep their function,
and every other logic cell is an empty box whose outputs read 0. Shift uses
none of them, and a chain, scan enable or clock that ran through one would
fail the check, so the boxes can only make it stricter. They bring the
build from about 130 s to about 60 s. Every clock gate of the kit, of any
size and Vt, takes the testbench's clock-gate model, the SRAMs take the
models of ``tb/models`` and the tap, fill and decap cells take the kit's
empty modules. It is run from the project's root as::

    make scan-shift                                           # placed netlist
    make scan-shift SCAN_NETLIST=build/flow/final/lbm_engine.v  # routed
    make scan-shift SCAN_BREAK=3                              # broken copy

``SCAN_BREAK=N`` runs the check on a copy of the netlist in which the second
flop of chain N takes its scan input from ``scan_in[N]``, so the chain skips
its first flop. The chains hold 1,716 or 1,717 flops each in chains 0 to 6
and 230 ring-domain flops in chain 7. The results are given below, with the
time of the whole target.

=========================== ================================ ===========
 netlist                     result                           time
=========================== ================================ ===========
 placed                      pass, 0 of 15,354 bits wrong     66 s
 routed                      pass, 0 of 15,354 bits wrong     60 s
 placed, chain 3 broken      fail, 872 of 1,733 bits wrong    65 s
                             in chain 3, as intended
=========================== ================================ ===========

On release 1.2.1's metal change the check ran on the changed netlist with the
chain report that ``eco/metal_chains.py`` writes from it (``make
scan-shift SCAN_NETLIST=build/metal/lbm_engine.v
SCAN_REPORT=build/metal/scan_chains.rpt``): chains of 1,694, 1,693, 1,686,
1,683, 1,680, 1,679 and 1,680 flops and 246 in the ring chain, 0 wrong bits
on every chain (run 28).

8. Vt check
===========

``flow/check_vt.tcl`` reads a DEF with the technology, cell and SRAM LEFs,
counts the standard cells by threshold flavour from the suffix of their
master (``_SL``, ``_L``, ``_R``) and prints the SLVT, LVT and RVT shares.
Tap, fill and decap cells and the SRAM macros are left out of the count. It
fails when SLVT exceeds ``SLVT_MAX`` (25% by default, the specification's
limit at timing closure), when ``RVT_MIN`` is set and RVT is below it (35%
after the leakage ECO), when a cell has no flavour suffix, and when the DEF
is missing or holds no standard cells. It is run as::

    make check-vt                                   # placed DEF
    make check-vt VT_DEF=build/flow/final/lbm_engine.def RVT_MIN=35

The results of the last runs are given below.

=========================== ========= ========= ========= ==================
 DEF                         SLVT      LVT       RVT       result
=========================== ========= ========= ========= ==================
 placed                      10.84%    20.58%    68.58%    pass
 routed                      11.22%    19.24%    69.53%    pass
 placed, ``SLVT_MAX=5``      10.84%                        fail, as intended
 placed, ``RVT_MIN=70``                          68.58%    fail, as intended
=========================== ========= ========= ========= ==================

The placed DEF holds 58,381 counted cells beside 5,510 taps, and the routed
DEF 66,759 beside 5,510 taps, 34,315 fill and 55,540 decap cells.

9. Lane proof chain
===================

A change of the collide lanes' arithmetic is proved equal to the lane as
released, one step at a time, by the equivalence checker (``make
lane-proof``, in CI). Each step compares two designs kept in
``proof/collide_lane/`` or ``rtl/``. The first design is the lane of
release 1.0, and the last is the lane of ``rtl/`` with the units that it
reads, seen through a harness with the release's ports. The chain of
release 1.1 has one step, ``force_shared``, in which the face and edge
force come from the shared ``force_constants`` unit. Every register keeps
its value in that step, so the proof holds cycle by cycle once power-up has
settled. It takes about two and a half minutes with four threads.

The chain was seen to fail on a wrong lane: with the tie bit of the
equilibrium rounding inverted, the step ended without a proof (exit 2) and
``make lane-proof`` failed. A register that a step recodes, such as a force
held as its ones' complement, also leaves the checker without a proof, so
the steps are written to keep every register's value.


9.1 SRAM path and hold timing checks
------------------------------------

``make sram-paths`` times the SRAM path groups on a layout with sign-off's
SPEF, one session per corner, and fails where a group is under its margin
of the specification's timing budget (section 9) or an SRAM clock pin does
not lead its writers. It refuses a SPEF that leaves drivers partly
annotated. ``make hold-error`` sets a stage's hold timing against sign-off's,
endpoint by endpoint, and fails on an unparsed line or on an endpoint of
sign-off's that the stage's table lacks. The routed hold stage fails on
router or antenna violations, on a setup miss, and when a round after the
last repair still reads hold under its margin. The checks were seen to
fail on bad inputs (run 38, section 5): an input hold of 10 ps written into
a copy of the SS table, a SPEF of release 1.3's layout, a table cut short,
and a judging round on the unrepaired routed database (``hold at -25.3 ps
after the last repair``, exit 1). The hold stage's router, antenna and
setup checks and the clock tree stage's bounds on the SRAM lead have not
been seen to fail.

From release 1.5 the SRAM path check reads the lead at FF, SS and TT, and
it failed on a copy of the SS table with one offset set to +3.0 ps. The
hold buffer trace fails above 500 buffers or 50 that the margin rule takes
out, and it failed on release 1.5's tables with a goal of 100. The clock
tree stage fails above 28 ps of register skew at SS, and it failed on two
trial layouts at 36.8 ps (with a bound of 30 ps then) and 29.9 ps (run 39,
section 2).

9.2 SRAM clock gate check
-------------------------

Each SRAM wrapper (``pop_bank``, ``nbr_bank``) asserts that the gated SRAM
clock rises at exactly the edges of ``clk`` before which the macro's enable
or ``scan_en`` stood high. It is active after the first reset in every run
and never fired in the runs of release 1.5. Copies of the RTL with the
population bank gates held open, and with the neighbor macro gates held
open, each failed the workload run at the assertion of the wrapper
concerned (run 39, section 1). Scan shift through the gates is covered by
the netlist scan shift check of section 7, which the assertion does not
reach.

10. Limits
===========

The points below are not checked at the ports, or are left open by the
specification and therefore not judged.

* The 12-cycle latency from index read to collide buffer is not visible at the
  ports. Only the per-node interval of the conflict-free run is checked.
* Bits 15:0 of STEP_CYCLES are checked for their growth per node and for
  belonging to their own step, not against a cycle model. Bits 31:16 are
  compared with the cycle model's count in every case run, and elsewhere
  only for belonging to their step and for the bound.
* The check that the conflict-free window reads 0 replay cycles failed on
  the RTL of eb07119 with 15 in both steps and was replaced (section 2.3).
  A window in which no read loses its bank and every node reads no bank more
  than four times was not found beyond three nodes, so the window that reads
  0 spaces its first nodes with one node that reads bank 0 nineteen times.
* Neither field of STEP_CYCLES can saturate in a step that the ports start
  (section 2.4), so saturation is checked only by the ``replay_saturation``
  run, which forces nets inside the RTL, in ``make bench`` and outside the
  sign-off runs. The mutant and coverage checks of sign-off do not see it,
  and a replay count that wraps or stops at 65,534 passes every sign-off
  run. The step bounds are RTL assertions and are checked in RTL simulation
  only, not on netlists.
* After a ring reset in the start crossing the core may run a step with part
  of its configuration reset, so the words it writes are not compared.
* STATUS.error after a core reset with no start outstanding, and after a frame
  whose head arrived during a ring reset, is not judged.
* ``m_axis_tdata`` while ``m_axis_tvalid`` is low, ``scan_out``, and the upper
  half of the last response beat of an odd unload are not checked by the
  testbench. The scan shift check covers the shift path only, and no capture
  cycle with ``scan_en`` low is simulated on the netlist.
* A core reset shorter than 40 ns and the latency from a CTRL write to the
  core's acceptance are outside the specification and not judged, so the two
  mutants of section 6 stay survivors.
* In sign-off runs 09 and 10 the gate simulation compiled drafts of the
  testbench that were being edited during the run. With those drafts
  rebuilt from the bench (the ``resets`` wait without its check that the
  unload header was taken, and the ``ring`` start sweep judging a second
  step by a change of MOMENTUM, which repeats for that window), both
  failures repeat exactly on the RTL and on both netlists, so neither comes
  from the design or from gate simulation. Traces of the RTL and of both
  netlists were identical line for line at ten clock periods from 0.825 to
  0.840 ns. The same search found that the ring-reset case of ``resets``
  read STATUS one frame after a refused start, so busy could fall between
  them and a correct refusal counted as an error at periods of 0.835 ns and
  above; it now fails only on a refusal after an idle STATUS. The latency
  assertion of the RTL is checked in RTL simulation only.
* The block is flat, so flat timing across a hierarchy does not apply. The
  skew and insertion delay of the port registers are measured by the
  sign-off command (clocks check), not by a script of the project's own.
  Utilization is measured by both: the floorplan check reads it at the first
  placement, reports it against the 53.45% of the freeze and fails above
  53.5%, and sign-off's placement check reads it on the routed layout.
* The hand-off views of release 1.2 differ from the block's own setup
  timing by up to 7.8 ps, against the Liberty check's tolerance of 5 ps.
  Run 23 traced the difference to the model writer. The check is kept, and
  the miss stands in the pending list as a 'tool:' row.
* The spares of release 1.2 are checked for their tied clocks and their
  absence from the chains by the floorplan check, which was seen to fail on
  an untied and on a clocked spare flop (run 25). No fix that uses them has
  been simulated.
* Sign-off's DRC judges 72 of the die's 360 windows per run. Further seeds
  judged 271 and 267 windows of release 1.0's two layouts (run 21),
  release 1.1's layouts only their default draw, and release 1.2's layouts
  the windows of run 26.
* The lane cell goal of release 1.1 (15% below release 1.0) is missed at
  7.2% and stands in the pending list; ``make check-lane-cells`` fails on
  it.
