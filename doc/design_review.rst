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

3. Closure reading
==================

A reading of the signed-off design at its freeze found the cases below.
Each was checked against the design before it was fixed, and the table
gives what held and how it is covered now.

===== ============================================ ======== =========================================== ==========================================
 id    failing case                                 severity fix                                         covered by
===== ============================================ ======== =========================================== ==========================================
 C1    the die was 1.579:1, because the aspect      medium   die made 1.6:1 on the site and row grid,     floorplan check (die aspect 1.6000,
       was applied to the core before the margins            236.736 x 147.96 um                          first-placement utilization 53.45%)
 C2    any RTL fix after the freeze moved the die   medium   die and core frozen as numbers in the        floorplan check (die and core equal
       with the new synthesis                                floorplan settings, utilization reported     the frozen outline)
 C3    equivalence ran with x as a don't-care       low      the RTL guard already stood, so no RTL       ``make equiv`` in CI, with
       while the stream port read past an array              change; the proof now keeps x free           ``golden_x: free``
 C4    the sustained figure rested on an 89% open   high     second sample of 26% porosity (9 x 9 x 9,    ``workload`` (4.15 per step and 4.84
       sample                                                58% solid links) in the workload run         start to start on both samples)
 C5    the planned size of 50,000 cells did not     low      cells by unit and placed cells by origin     specification section 8.1,
       match the design                                      in the specification                         ``make synth-units``, ``make cell-table``
 C6    5,905 hold buffers, 1,635 of them on shift   medium   chains ordered by clock arrival after the    sign-off run 14 (hold +7.9 ps at FF),
       paths, padded to a 15 ps margin                       tree, hold repaired to 2 ps on extracted     ``make check-floorplan-routed``,
                                                             wires after routing                          ``make scan-shift``
 C7    two gate simulations failed in runs 09     medium   none in the design: both repeat with the     ``resets`` and ``ring`` on both netlists,
       and 10 with no cause found                            bench drafts that those runs compiled; a     verification section 10
                                                             STATUS race in ``resets`` found on the way
                                                             is fixed in the bench
 C8    the cell area of the first synthesis was     low      both documents corrected                     specification section 8, verification
       given as the macro area, and utilization                                                           section 10
       was said to be measured by sign-off only
===== ============================================ ======== =========================================== ==========================================


4. Release reading
==================

A reading of release 1.0 (commit c93c267) and of its clean sign-off run
found the cases below. Each was checked against the design and its records
before it was fixed.

===== ============================================ ======== =========================================== ==========================================
 id    failing case                                 severity fix                                         covered by
===== ============================================ ======== =========================================== ==========================================
 D1    the handed Liberty views were not compared   high     views compared with the block's own port     ``make check-liberty`` in ``make
       with the block's timing, and their                    timing at SS, TT and FF within 5 ps; the     signoff`` (worst 4.5 ps), integration
       clock-to-output arcs lacked the 5% derates            hand-off scales the clock-to-output          section 5.3
       (24 ps at SS)                                         tables by the derates
 D2    the run records showed no paths              medium   worst setup and hold paths by mode and       ``flow/worst_paths.py``, run records 16
                                                             corner in each record that decides timing    and later
 D3    the clock skew rose from 25.8 to 41.8 ps     low      cause found in the tree built on the 1.6:1   run 17 (rebuilds of four commits); it
       with no cause given                                   outline; it costs no slack, so the flow      gains the worst setup path 12.2 ps
                                                             was not changed for it
 D4    the figure table held the first ECO          low      the ECO rows carry the release run's         ``runs/signoff.csv``
       sign-off's figures, not the release run's             figures
 D5    the release record gave a wrong reason for   low      the record states that no locked files       run 16
       the lock check being N/A                              stood beside the clone, so the lock was
                                                             not checked in that run
 D6    sign-off's DRC judges 72 of the die's 360    medium   further seeds judged on both release         DRC coverage record, run 21
       windows, drawn by its seed                            layouts; the draw favours dense windows,
                                                             so 90% was not reached
===== ============================================ ======== =========================================== ==========================================

5. Review of the shared force unit
==================================

The change of release 1.1, which forms the face and edge force once in
``force_constants`` and drives the five lanes from its registers, was
reviewed from the requirements and the specification alone, and the RTL was
read afterwards only to confirm a case. No high or medium fault was found.
FORCE at both extremes against every width (all 65,536 values of the unit
simulated against exact products), a start that changes FORCE during a step,
the register latency from a start to stage 8 (17 cycles to spare), resets
in mid-step, the wire to the lanes and the scan and clock-gating rules all
held.

===== ============================================ ======== =========================================== ==========================================
 id    failing case                                 severity fix                                         covered by
===== ============================================ ======== =========================================== ==========================================
 F1    the floorplan regions did not place the new  low      the unit is placed among the lanes in the    specification section 8, floorplan
       unit whose registers drive the lanes                  east half                                    picture of run 20
 F2    the cell counts of section 8.1 came from     low      both tables renewed from one build, the      specification section 8.1, run 20
       different builds                                      release 1.1 run
 F3    a ring reset during a start crossing might   low      does not hold: the hold registers of OMEGA   specification section 6.2, reading of the
       leave OMEGA and FORCE partly reset                    and FORCE have no reset, which the
                                                             specification now states                     ring registers (no test)
 F4    4 lanes, which the specification allowed,    low      the specification states that the RTL takes  ``a_lanes`` assertion
       need a wider issue phase than the RTL has             5 or 6 lanes
===== ============================================ ======== =========================================== ==========================================


6. Reading of release 1.1
=========================

A reading of release 1.1 (commit b94022a, records up to 6c0c526) found the
cases below. Each was checked against the design and its records before it
was fixed. The first one held only in part: on release 1.1 as released the
FF views pass the check (worst setup +3.45 ps), and the FF figure of run 22
came from an earlier layout of 1.1.

===== ============================================ ======== =========================================== ==========================================
 id    failing case                                 severity fix                                         covered by
===== ============================================ ======== =========================================== ==========================================
 E1    the Liberty row neither named the model      medium   the setup offset split into data arrival,    run 23, ``liberty_views`` row,
       writer as the fault nor gave the error's              setup time and clock terms at SS, TT and     integration section 5.4, ``make
       direction                                             FF; three writer choices found, the inputs   check-liberty``
                                                             of the project ruled out; the row starts
                                                             with 'tool:' and gives the bounds by corner
 E2    the static IR drop was 1.99% of a 2% limit   medium   rails doubled on M2 with cuts along them;    ``ir_drop_pct`` goal of both
                                                             1.99% to 0.85% (VDD) on both layouts with    configurations, run 25
                                                             the spares in
 E3    the release 1.1 layouts were judged for DRC  medium   105 seeds drawn (333 windows reached); ten   DRC window record, run 26
       on the default draw only (72 of 360                   seeds judged on both release 1.2 layouts,
       windows)                                              251 windows each (69.7%), 0 violations;
                                                             90% would take 29 more seeds a layout, so
                                                             it holds in part; the 27 windows never
                                                             drawn are listed with what they hold
 E4    the lane cell row did not say why the named  low      per-node squares and a late population       run 24, ``lane_cells`` row
       per-node form was not tried                           read measured by unit synthesis of
                                                             sketches, bit-exact in simulation; neither
                                                             reaches the goal
 E5    the ECO leakage goal's comment gave a closed low      comment and goal set from the closed         ``leakage_power_mw`` goal of the ECO
       figure of an earlier layout                           figure of release 1.2                        configuration, run 27
===== ============================================ ======== =========================================== ==========================================
