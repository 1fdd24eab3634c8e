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
reaches nothing inside the design, uses no DPI and writes no files.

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
file. A copy of the workload case with one MOMENTUM bit and one response bit
inverted made the workload run print two errors and ``BENCH FAIL``. The
four-state check fails with ``+bad_input``, which drives ``ring_in_frame``
unknown.

2. Runs
=======

Each run is one process, selected by ``+test=NAME``, with ``+seed=N`` where
the run draws random choices. The runs and what each covers are listed below.

=================== ================================================================
 run                 content
=================== ================================================================
 ``workload``        the porous sample of 192 fluid nodes, five steps with halo
                     exchange, streams kept busy. Prints the figures of section 4.
 ``conflict_free``   steps of 64 and 128 nodes. STEP_CYCLES must grow by exactly 4
                     per node.
 ``bounce_back``     a wall-heavy window that fills the write queue of every bank
 ``streams``         the streams case under random idle cycles and backpressure,
                     then every malformed packet of the interface table followed
                     by a packet that must decode from its header, one to four
                     error events in consecutive cycles, reserved header bits, a start during a load (the step waits), a start during
                     an unload held by backpressure, a packet during a step (it
                     waits), an unload cut by a core reset
 ``ring``            every register written and read back, frames cut after each
                     byte, unknown addresses, bytes past the width, hop counts 1,
                     2, 100, 254 and 255, results read while busy, start and
                     configuration written during a step, error clear with a
                     refused start, an error event swept across a clear
 ``resets``          each reset alone and both together, 40 ns long, at every core
                     cycle of a start crossing and of a done crossing, in mid-step,
                     in mid-packet (input and unload), from random traffic, a ring
                     reset in mid-frame, an access in the first cycle after each
                     reset
 ``errors``          NODES 0, 193 and 255 (refused, error set, nothing else
                     changed), a later start, one fluid node, two neighbor numbers
                     of 204 or more in adjacent nodes, then the errors case
 ``random``          the random case with its loads cut into packets of random size
                     in random order, no-operation packets added, random ring reads
                     and random stream timing, then 150 random operations (loads,
                     unloads, malformed packets, steps with extreme OMEGA and FORCE,
                     packets during steps) checked against the bench model
 ``arbitration``     windows that reproduce the counterexamples of the protocol check
=================== ================================================================

The runs of the sign-off configuration are ``+test=workload``,
``+test=conflict_free``, ``+test=bounce_back``, ``+test=streams +seed=1``,
``+test=ring``, ``+test=resets +seed=3``, ``+test=errors``,
``+test=random +seed=1``, ``+test=random +seed=2`` and ``+test=arbitration``.
Together they take about 15 s on RTL, of which the ``resets`` run takes 7 s.
In the last run on the current RTL every run passed, with no note.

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

3. Running
==========

``make bench`` builds the testbench with the RTL and the SRAM and clock-gate
models and runs every run, and fails if any run fails. ``make bench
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

A run passes when its last line of its own is ``BENCH PASS``. Each error is
printed as ``BENCH ERROR`` with its time, and ``+trace`` prints every stream
beat and the random choices.

4. Figures
==========

The workload run prints the figures below, in core cycles. STEP_CYCLES runs
from the core's acceptance of a start to done. The between-step figure runs
from the done seen by the bench's STATUS poll to the commit of the next CTRL
start write, and holds the halo exchange and the ring reads of the results.
The start-to-start figure divides the time between start commits by the nodes
of the steps.

============================== ======== ==============================
 figure                         value    limit
============================== ======== ==============================
 node_interval                  4.15     at most 5.0 (target 4.8)
 between_step_cycles            186.0    none, reported
 start_to_start_interval        5.47     none, reported
============================== ======== ==============================

Every step of the workload took 796 cycles for 192 nodes. The conflict-free
steps took 283 and 539 cycles for 64 and 128 nodes, exactly 4 cycles per
added node.

5. Limits
=========

The points below are not checked at the ports, or are left open by the
specification and therefore not judged.

* The 12-cycle latency from index read to collide buffer is not visible at the
  ports. Only the per-node interval of the conflict-free run is checked.
* STEP_CYCLES is checked for its growth per node and for belonging to its own
  step, not against a cycle model.
* After a ring reset in the start crossing the core may run a step with part
  of its configuration reset, so the words it writes are not compared.
* STATUS.error after a core reset with no start outstanding, and after a frame
  whose head arrived during a ring reset, is not judged.
* ``m_axis_tdata`` while ``m_axis_tvalid`` is low, ``scan_out``, and the upper
  half of the last response beat of an odd unload are not checked.
