==========================================================
LBM collide-and-stream engine: design review
==========================================================

.. ---------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and coverage
.. ---------------------------------------------------------------------------

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below gives the failing case, its severity, the fix
that the specification now carries, and the bench run, assertion or flow run
that covers it. Runs are named as in the verification plan.

===== ============================================ ======== =========================================== ==========================================
 id    failing case                                 severity fix                                         covered by
===== ============================================ ======== =========================================== ==========================================
 R1    three collide-buffer entries held 14 to 16   high     five entries, node register copied from      ``conflict_free`` (4 cycles per node from
       cycles give 4.33 to 5.0 cycles per node               the head entry, moments in two stages        STEP_CYCLES), latency assertion in the
                                                                                                          collide buffer, cycle model occupancy
 R2    halo load, unload, drain and the start       high     sustained figure defined per step, between   ``workload`` prints node_interval,
       crossing add 47 to 126 cycles per step                step work reported as its own figure         between_step_cycles and
                                                                                                          start_to_start_interval
 R3    a start while busy loses MOMENTUM and        high     start refused while busy, configuration      ``ring`` (start and config during a step)
       reconfigures the running step                         held from acceptance, MOMENTUM is a result
                                                             register loaded at done
 R4    a reset of one domain alone fires a          high     four-phase level handshake, each domain's    ``resets`` (each reset alone at every
       phantom start or done                                 end cleared by the other's synchronized      cycle of the start and done crossings)
                                                             reset, start or done in flight dropped
 R5    a frame cut short is executed with zero      medium   frame bit on every byte, commit only when    ``ring`` (cut after each byte),
       data                                                  complete, cut frame sets STATUS.error,       ``resets`` (ring reset in mid-frame)
                                                             frame-low rule after reset
 R6    two writes per cycle starve writes on wall   medium   two-word write queue per bank, a full        ``bounce_back``, write-queue overflow
       nodes                                                 queue outranks reads                         assertion, protocol check
 R7    192 fluid nodes leave only 12 halo slots     medium   capacity rule in the specification, windows  ``errors`` (192 fluid and 12 halo nodes)
                                                             built to fit
 R8    a sixth lane adds area without throughput    low      none, the cell count at 5 and 6 lanes        first synthesis record in runs/
                                                             decides
 R9    the outline rested on a synthesis not yet    low      outline derived again from the first         first floorplan record in runs/
       run                                                   synthesis
===== ============================================ ======== =========================================== ==========================================

2. Second review
================

A second reading of the plan found the cases below. Each one holds for the
plan as it stood, and the table gives the design's answer.

===== ============================================ ======== =========================================== ==========================================
 id    failing case                                 severity fix                                         covered by
===== ============================================ ======== =========================================== ==========================================
 S1    a ring reset during a step clears the        high     start accepted only when the synchronized    ``resets`` (ring reset during a step,
       start flag, so the old step's done                    core busy level, which resets to busy, is    then a new start)
       completes the next start                              low, and a done with no start outstanding
                                                             is ignored
 S2    after a core reset in mid-packet the rest    high     the stream port drops input through the      ``resets`` (core reset in mid-packet)
       of the packet is decoded as a header                  first ``tlast`` after reset and sends a
                                                             reset marker, and the fabric sends a
                                                             one-beat no-operation packet first
 S3    a start refused for a bad NODES value        medium   NODES checked on the ring side before the    ``errors`` (NODES 0 and 193, then a valid
       blocks every later start                              start flag is set                            start)
 S4    the per-step figure leaves out the halo      medium   start-to-start held to 5.0 too: done is      ``workload`` prints both figures (4.15
       exchange and ring loop that every step                reported when the results are taken, a       per step, 4.84 start to start)
       needs                                                 start written meanwhile is held, and the
                                                             host reads results during the next step
===== ============================================ ======== =========================================== ==========================================
