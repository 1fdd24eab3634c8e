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


7. Release 1.2.1 change plan
============================

The change plan of release 1.2.1, which adds the replay count to STEP_CYCLES
in the metal layers of release 1.2, was read against the requirements, the
specification (sections 5.1 to 5.3, 5.6, 6, 7 and 8.2) and the interface
specification (sections 3.1 and 3.2). It was then worked against the RTL that
it changes, the committed cycle model and its record, the timing constraints,
the floorplan check and the Vt ECO layout of release 1.2 as rebuilt in the
build folder.

Cases were worked by reading the RTL cycle by cycle. The committed cycle
model was run with a replay flag added to its arbitration and with lane
latencies of 12 to 16 cycles. Spare cells and clock leaves were measured on
the layout, and the arbiter's registers were timed on it with wires estimated
from placement. The new cones were mapped to generic gates to count them. No
RTL was changed or simulated, the spare-only synthesis and the ECO itself were
not tried, and no sign-off run was made, so the timing figures below rank
paths and give no slack of the change. The integration notes, the
verification plan and the RTL of the other units were not read.

===== ============================================ ======== =========================================== ==========================================
 id    case worked                                 severity  fix                                         covered by
===== ============================================ ======== =========================================== ==========================================
 G1    Spare flops by place. The 48 new flops (16   high     Drop the result copy, which leaves 32 new   a spare assignment on the base with the
       for the core count, 16 for the result copy            flops. The ring side can take the core      distance of every flop, kept as a run
       and 16 for the ring copy) all belong within           count itself on result_take, because the    record, and ``resets`` with a core reset
       about 30 um of the step control and ring              count does not change from done until the   between acknowledge and take
       registers, near (76, 37) um. The 112 spare            next accepted start, and that start comes
       flops sit two to an island, 9 of them lie             after the take. The count is then cleared
       within 40 um of that point and the 48th               by start alone and not by rst, so that a
       nearest is 92 um away. Taken one group                core reset after the acknowledge leaves it
       after another, the last group lands far               as it was. Assign the spares on the base
       out. With both copies placed first the core           before the change is made, and give the
       count lies 70 um (median) to 107 um from              next base more flops in the ring and
       the arbiter, and with the core count first            control region, which has a single island
       the ring copy lies 36 um (median) to 48 um            (s47).
       from the nearest ring_clk leaf. The plan
       counts flops in total (48 of 112) and not
       by place. Fails as planned.
 G2    Spare logic by master and place. Mapped to   high     Patch only the nets that change (one read   the ECO stage's table of spares used by
       generic gates, the new cones come to about            multiplexer term for each of bits 16 to 31  master and island, and equivalence with
       100 gates for the core count and its replay           and the replace length of address 6) and    the new RTL
       flag and about 75 for the ring copy and the           keep every existing cell connected as it
       read multiplexer, before the enable and               is. Map the new logic with a limit per
       clear of the new flops, which the kit flop            master and region, and map again with
       lacks (about two gates a bit). The core               exhausted masters barred. Record the
       count alone needs 15 exclusive-or gates.              counts against the island table of
       The 15 islands of the arbiter, control and            specification section 8.2 before routing.
       ring region (x 20 to 105 um, y below 60 um)
       hold 165 logic gates, 45 inverters and 30
       buffers, with 15 each of XOR2, XNOR2, AO22
       and AOI22. The plan also cuts the whole
       cones of snapshot bits 16 to 31 and of
       ring_out_data back to registers, so the hop
       decrement and the shift and forwarding
       logic are rebuilt from spares although only
       one read multiplexer term per bit and the
       replace length change. The spare-only
       synthesis takes no count per master and can
       ask for more of a master than the islands
       hold. Fails as planned.
 G3    Core clock timing at 833 ps. The replay      high     Register the flag in one flop beside the    sign-off timing of the ECO in both modes
       flag reads busy, older, the 16 any_read               arbiter (replay and step_active) and count  at SS and FF, and the bench's replay
       bits and the 16 write-queue count bits,               it a cycle later. The count does not        counts against the model
       which start the arbitration loop that the             change, because the last read of a step is
       requirements name as critical. Timed on the           granted more than 20 cycles before done,
       base with wires estimated from placement,             and it settles before result_load. Tap the
       paths from busy[0] reach -10.0 ps (the                loop nets through the nearest spare
       enable of the write-data gate of bank 2),             buffer, split the count into two bytes as
       from older -4.2 ps and from the queue                 the cycle count is, and give the plan a
       counters +4.3 ps, where the worst                     budget for each new core path.
       register-to-register path of the same
       estimate is +1.8 ps. Sign-off gives the
       layout +35.4 ps at SS (run 27), so only the
       order of these paths is taken from the
       estimate. A spare gate pin and tens of um
       of wire on these nets slow the paths that
       set the clock, so the claim that every
       other cone stays holds for logic but not
       for timing. The new path then runs through
       a 16-input OR and a 16-bit saturating
       increment in x1 RVT spares, while the cycle
       count of the same unit was split into two
       bytes to avoid a 16-bit carry chain. The
       plan gives no budget for either. Fails as
       planned.
 G4    Clock connection and hold. A new flop takes  medium   Bound the distance from a new flop to its   sign-off hold at FF in both modes, and
       its clock from the nearest leaf net. The              leaf, report the added leaf latency of      the clocks check of the ECO configuration
       result gate drives seven leaves whose sinks           every flop and of the sinks it shares a
       lie in two groups (x 76 to 81 um and x 98             leaf with, lift the bar on HB1xp67 for the
       to 102 um), and the nine ring_clk leaves              ECO repair alone, and list the changed
       span x 43 to 137 um below y 49 um. A flop             leaves in the clock tree entry of the
       30 to 50 um from its leaf (G1) hangs                  ECO's frozen table.
       unbuffered wire on the leaf and moves the
       clock of the leaf's other sinks, where the
       base has 7.9 ps (clk) and 12.8 ps
       (ring_clk) of hold slack at FF. Hold repair
       may use only spare buffers and HB1xp67, of
       which there are 56 in all and 15 in the
       region, and the flow settings bar every xp
       cell, HB1xp67 included, from repair. The
       plan sets no bound on the distance to a
       leaf and no hold budget. Open as planned.
 G5    Scan. The spare flops have their scan        medium   Connect the scan enable of every used flop  ``make scan-shift`` on the ECO netlist
       enable tied low (specification section                to the scan enable tree, insert the flops   and ``make check-floorplan-eco``
       8.2), and step 5 of the plan joins only the           in the chain order of section 7, and give
       scan input and the clock, so the 48 flops             the floorplan check the list of spares
       would not shift. They are also placed                 that the ECO uses, in a commit of its own
       between the nearest chain neighbours, while           that is seen to fail once on a used spare
       section 7 orders each chain by clock                  left off the list.
       arrival so that no shift link meets a later
       capture clock, the rule taken up at closure
       against shift hold buffers (C6). The
       floorplan check that make signoff runs on
       the ECO layout fails twice. It counts every
       spare flop whose clock is not on a spare
       tie net as a fault, and its chain walk
       looks each flop up among the non-spare
       flops, so it stops with an error at the
       first stitched spare. The result gate opens
       in shift through scan_en and the core count
       is on the free clock, which holds. Fails as
       planned.
 G6    Count against the cycle model. The model's   medium   Make the model cycle-exact against the RTL  a bench comparison of both fields in
       arbitrate takes one head read per slot and            first (lane latency, the delay to done,     every case, and the cycle model record
       bank in the RTL's order of priority and               index and entry timing) and check both
       marks a read that loses to a read or to a             fields of STEP_CYCLES in every bench step
       write, as section 5.6 says. The cycle model           against it. Only then should section 5.6
       record (section 7) states that the model              name the model as the reference for the
       was never compared with the RTL cycle by              count, and until then the record should
       cycle, and that the lane latency of 12                carry no replay figure.
       cycles and the two cycles from the last
       write grant to done are assumptions. The
       replay count depends on these where the
       cycle count does not. With lane latencies
       of 12, 13, 14 and 16 the steps take 793 to
       797 cycles on both samples, while the
       porous sample gives 153, 168, 172 and 166
       replay cycles and the tight one 224, 259,
       219 and 183. The claim that the model gives
       the same count fails until the model is
       exact.
 G7    A conflict-free window reads 0. The          medium   State that a window whose nodes read no     ``conflict_free``
       committed model on the window of the                  bank more than four times reads a fill
       ``conflict_free`` run, in which no node               count that does not grow with the number
       reads a bank more than three times, gives             of nodes, and check in ``conflict_free``
       16 replay cycles at 64 nodes and at 128               that the count is the same at 64 and 128
       nodes, because the first nodes lose reads             nodes and equal to the model's.
       to each other while the pipeline fills
       (cycle model record, section 3). Section
       5.6 says that such a window reads 0, which
       holds only by its own definition that no
       read loses. A bench check written from the
       sentence, expecting 0 in that run, fails if
       the RTL follows the model.
 G8    Meaning of the count. Section 5.6 opens by   medium   Describe bits 31:16 in both documents as    specification and interface text,
       saying that the count tells how much of a             the cycles in which at least one read lost  ``workload`` printing both figures
       step went to bank conflicts, and the                  its bank, and say that they are not lost
       interface specification calls bits 31:16              time. If lost time is wanted, it needs
       the cycles in which a read was replayed.              another counter, of the cycles in which
       Both samples take 793 cycles, the                     the moments unit may take a node and the
       conflict-free schedule of 192 nodes (792              head entry is not complete.
       from the growth of 4 cycles per node), yet
       the model counts 153 and 224 replay cycles,
       because the collide buffer runs ahead and
       most losses cost no time. A cycle in which
       a lost read is presented again and wins is
       a replay in the interface's words but is
       not counted. Holds as a definition,
       misleads as a figure.
 G9    Read frames of STEP_CYCLES. With 2 data      low      Correct the bit range. Give in section 3.1  ``ring`` with reads of 1 to 5 data bytes
       bytes the frame completes and gives bits              each register's width and the data bytes
       15:0, 3 bytes add bits 23:16, 4 add bits              that complete its frame (4 and 2 for
       31:24, a fifth byte passes unchanged, and 1           STEP_CYCLES, equal for the rest), and
       byte is cut short with STATUS.error as                state the rule there once.
       before. This holds if ring_frame keeps a
       completion length of two data bytes for
       address 6 and takes a replace length of
       four, since one frame_length drives both
       today. The interface text gives bits 23:16
       and 31:16 for the third and fourth bytes,
       where 31:24 is meant. Section 3.1 still
       says that a frame carries as many data
       bytes as the register is wide and that a
       frame cut short sets STATUS.error, which
       makes a 2-byte read of the 4-byte register
       an error.
 G10   Crossing and resets, worked with done in     none     None.                                       ``resets`` with a core reset in D and in
       core cycle D and result_load in D+1. The                                                          D+1 and a ring reset in D+1, each
       flag is low in D and D+1, because done                                                            followed by a 4-byte read
       needs every node retired and the write
       queues empty, so the live count is final
       when it is loaded. No start reaches the
       core before the ring side takes the result.
       core_start needs taken low, taken falls
       only after the synchronized request, and
       the request falls at result_take. A start
       written before the take is refused, and one
       written after it is held until the
       acknowledge has fallen. A core reset in D
       clears both counts and finish, so nothing
       loads. A core reset in D+1 still loads both
       fields together, because result_load comes
       from registers, and clears the acknowledge.
       A ring reset during the step, in D+1 or
       before the take sets both ring fields to 0
       and returns no done. A refused start
       reaches no core register, a read while busy
       gives the ring copy, and a 4-byte read is
       copied whole at byte 1. Holds.
 G11   Definition against the RTL plan. In each     none     None.                                       the bench's bound of bits 31:16 by bits
       bank the older slot loses only to a full                                                          15:0 on every read
       queue, and the newer slot to a full queue,
       a one-word queue or the older slot's head
       read, so every loss has a winner and
       live_read and not read_win is the loss of
       section 5.6. A lone busy slot is always the
       older one (older_now), so it loses only to
       a full queue, as the model's lone slot
       does. An entering node is not yet busy, so
       its reads count from the next cycle, as in
       the model. The flag can be high only in
       cycles S+1 to D of a step accepted in S,
       which are the D-S cycles that bits 15:0
       count, so bits 31:16 never exceed bits
       15:0. Holds.
 G12   Saturation at 65,535. Nothing outside the    low      Derive the longest step in the              a unit run of step_control with a forced
       core stalls a step (a packet waits for the            specification and drop the saturation of    count, if kept
       step, and a step uses no stream), and the             the replay count, or keep it and cover it
       slowest window of the model (wall-heavy, 96           by forcing the count in a unit run.
       nodes) takes 715 cycles. A step of 192
       nodes would need 341 cycles per node to
       reach 65,535, so neither field can saturate
       and no bench run reaches the rule. The
       saturation costs a 16-input AND on the core
       count path (G3). Holds, but cannot be
       tested.
===== ============================================ ======== =========================================== ==========================================

7.1 Disposition of the release 1.2.1 findings
---------------------------------------------

What the plan became after the findings, with the commit that carries it.

===== ==================================================================== ==========
 id    disposition                                                           commit
===== ==================================================================== ==========
 G1    Done. The result copy was dropped; the ring copy takes the core       51d9e62
       count, which start alone clears, so a core reset leaves it.
       The stage assigns spares on the base by cluster and records
       the place of every flop (``build/metal/assign.json``).
 G2    Done in part. The read snapshot bits 16 to 31 and the ring output     1795a3c
       bytes take a laid-over next state (``eco/metal_delta.sv``) on top
       of their release 1.2 logic, checked against the new netlist on
       random values; the spares are matched by master within compact
       groups of islands. 425 of the 1,176 spares in 45 of the 56 islands
       are used (run 28).
 G3    Done. The loss is found a cycle late from the slot and bank           eb07119,
       request registers, registered by bank and joined; the count keeps     f9db0ac
       four nibbles, each with its own clear, all-ones flag and a
       registered carry. Taps on base nets with less than 150 ps of
       slack go through a spare buffer beside the driver. Setup closes
       with +26.6 ps at SS in the layout tool (run 28).
 G4    Done in part. A new flop joins the clock leaf nearest it, two new     1795a3c
       flops a leaf at most; no hold repair was needed (hold +7.9 ps at
       FF in the layout tool). No hold budget was set.
 G5    Done. Each used spare flop takes its neighbour's scan enable and      edca172
       follows a flop of its own leaf in its chain; the used flops take
       the names of their registers, so the floorplan check counts them
       as chain flops, and it passes on the changed layout.
 G6    Done. The cycle model matches the RTL cycle by cycle on every case    57a85b8
       (lane latency 14, done 3 cycles after the last write).
 G7    Done. The conflict-free window counts 15 as the specification now     d4f5cbf
       says; the check of 0 was run and failed, and a no-replay window
       reads 0.
 G8    Done. Section 5.6 says that the count is not the cycle count less     51d9e62
       the conflict-free schedule, with the workload figures.
 G9    Done. The bit range reads 31:24 and interface section 3.1 names the   51d9e62
       two- to four-byte frame.
 G10   Holds; kept.                                                          --
 G11   Holds; the bench checks the bound on every read.                      d4f5cbf
 G12   Kept, and covered by a forced run of the RTL bench                    d4f5cbf
       (``replay_saturation``), outside sign-off.
===== ==================================================================== ==========

8. Release 1.2.1, third attempt
===============================

The plan of the third attempt (release 1.2.1 change plan, section 6) repairs
slew on the routed change of run 28 with free spare buffers, judged by the
layout tool's timing. It was read against the requirements, the specification
(sections 5.6, 6, 7 and 8.2), both constraint files, the sign-off
configuration of the change and its pending list, and worked against run 28:
the changed DEF, netlist and spare assignment, the layout tool's reports and
sign-off's timing reports and results.

Spares were counted from the DEF, a spare being free when its output has no
net. Drivers, loads, distances and routed wire of the 21 nets were taken from
the DEF. The layout tool was run on the routed change of run 28 with its own
extraction, at SS, TT and FF in functional mode, for slews at a limit of
0.29 ns, clock pin slews, setup slack at the drivers and hold at the ring
copy flops. The plan was not built, no spare was connected and no sign-off
check was run, so the effect of a buffer on a given net is argued from the
nets of run 28 that a buffer already drives, and no added latency was
measured. Shift mode was not timed in the layout tool.

The findings are listed below.

===== ============================================ ======== =========================================== ==========================================
 id    case worked                                 severity  fix                                         covered by
===== ============================================ ======== =========================================== ==========================================
 H1    Free spares against the 21 nets. Run 28      high     Allow a buffer made from two INVx2 of       a table of free spares by master and
       left 653 spares free, but only 12 BUFx4 and           neighbouring islands, and never a single    island, and the cells planned for each
       13 BUFx2 among them, all in the lane                  inverter. Take back the run 28 repeaters    net, in the run record of the attempt
       islands (s18 to s21, s34 to s39) and the              and tap buffers whose nets keep 0.29 ns
       west stream islands (s50, s54, s55). An               and their setup margin without them, so
       INVx1 and INVx2 pair of one island is free            that BUFx2 and BUFx4 return to the band.
       only there and in s04, s05, s22 and s29.              List before the first round, net by net,
       Within 30 um of its driver only eco_n97_far           the cells that each net will use. A net
       has a buffer (the BUFx2 of s55, 21 um). For           with no cell in reach stays in the pending
       the other 20 nets the nearest free buffer             list with its figure.
       lies 41 to 130 um away and the nearest pair
       38 to 112 um, so steps 2 and 3 can act on
       one net, and step 5 finds no buffer near
       its clock pin (H8). The plan does not say
       what happens when nothing lies within 30
       um. Near every driver there is a free INVx2
       (49 are free, one in nearly every island),
       and the two nearest INVx2 of two islands
       lie within 27 um of every one of the 21
       drivers. Fails as planned.
 H2    Setup floor of step 4. In the layout tool    high     Judge each edit by the slack of the paths   setup at SS in the layout tool after each
       at SS the driver of eco_n245                          that it changes after the edit, in the      round, and sign-off's slack and
       (spare_s47_NAND2x1_1/Y) has +37.0 ps and              layout tool, and keep it if both the base   electrical checks
       the base buffer load_slew11395 of net11395            path and the change's path keep at least 0
       +31.3 ps, both under the 40 ps floor, so              ps with the usual margin. State what is
       neither net may change. eco_n245 is one of            recorded when six rounds end with pins
       the five TT nets (8 pins, 0.359 ns at TT,             still over.
       0.564 at SS) and net11395 carries 23 pins
       at SS (0.447 ns). The floor looks at the
       driver's output, not at the path that the
       edit slows. On net11395 the base path kept
       9 loads on 29 um in the base and now drives
       13 change loads over 230 um, so moving the
       change's loads off speeds the base path up.
       The rounds therefore cannot end with no pin
       over, and the plan says nothing of what
       follows the sixth round. Fails as planned.
 H3    The scan enable net. net13190 is the base    high     Move the two new SE pins to a neighbouring  sign-off's electrical check at SS in both
       INVx1 rebuffer14162 driving 19 SE pins                net of the scan enable tree that has room,  modes
       within 6 um, two of them on new flops                 which needs no spare. Judge slew on nets
       (lost_bank[5] and replay_count[15]).                  under case analysis as well, by a layout
       Sign-off reads 0.322 ns at SS on 20 of its            tool report with the case analysis removed
       pins. The layout tool reads 0 ps at the               or by sign-off's electrical check in an
       driver and 3 to 4 ps at the loads, because            output folder of its own.
       scan_en is held constant by case analysis
       in the functional constraints, and the
       layout tool propagates no slew from it. The
       plan's judge never sees this net, and step
       2 would move none of its loads, since none
       lies more than 8 um from the driver. The
       net is also left out of the plan's classes,
       which treat every net as a weak driver on a
       long wire. Fails as planned.
 H4    Thresholds. Data: on the 35 pins over the    medium   Plan the spares (H1) for the 31 nets that   the layout tool's slew report at 0.29 ns
       limit at TT, SS slew is 1.49 to 1.58 times            the threshold selects, and correct the TT   in each round
       the TT slew, so a pin at 0.29 ns at SS lies           count.
       under 0.20 ns at TT. On the 147 pins that
       both tools report, the layout tool reads
       from 5.3 ps less to 20.2 ps more than
       sign-off, within the 30 ps margin. Clock:
       the layout tool gives step_replays[14]/CLK
       71.85 ps at SS and 60.33 at TT (sign-off
       60.93), step_replays[2] 68.6 and 56.6 ps
       and momentum[20] of the same leaf 55.8 and
       40.8 ps. The SS to TT ratio runs from 1.19
       on the long leaf wire to 1.37 near the
       buffer, so 64 ps at SS stays under 54 ps at
       TT. Both thresholds hold. At 0.29 ns the
       layout tool lists 197 pins on 31 nets, not
       21: 20 of the 21 (H3) and 11 more, among
       them _018926_ (16 pins, 0.315 ns),
       eco_tap_31, eco_n57, eco_n368, _000015_ and
       eco_n141_far. The two tools also disagree
       at the limit itself: _054191_ and
       eco_span_475 are over 0.32 ns in the layout
       tool alone, spare_s22_BUFx2_0/A (0.321 ns)
       and net13190 in sign-off alone. The plan
       counts 36 pins at TT where sign-off reports
       35. Holds for the thresholds, and the count
       of nets is short.
 H5    A buffer at one end of a long wire. Step 2   medium   Size each repair from the wire before it    the layout tool's slew report after each
       puts the buffer within 30 um of the driver,           is made. A net of more than about 100 um    round, with the count of pins over kept
       where the whole wire stays on the buffer.             from an x1 driver gets a buffer beside the  per round
       In run 28 a BUFx2 at the head of a long net           driver and one at the centre of its far
       still slews 0.439 ns at SS (eco_n106_all,             loads in the same round. Undo a round
       15 loads, 325 um routed), 0.373 ns                    whose count of pins over rises, and keep
       (eco_n97_far, 6 loads, 245 um) and 0.447 ns           the best layout.
       (net11395, 22 loads, 230 um). The five TT
       nets run 168 to 215 um, so a BUFx2 or an
       inverter pair at their drivers leaves them
       over 0.29 ns. Step 3 then puts a second
       buffer near the far loads, but its input is
       itself a load at the end of the wire. A
       weak driver reaches over 0.29 ns with a
       single load at that distance: eco_n380
       (OAI21x1, 1 load, 111 um) reads 0.332 ns
       and eco_tap_25 (HB1xp67, 1 load, 94 um)
       0.359 ns. Each net therefore needs both
       steps, in two rounds, with two cells each,
       against a pool that does not hold one (H1).
       A round can also make a net worse, since
       the input of a buffer at the far end of a
       wire driven by an x1 cell is a new pin over
       the limit. Fails as planned.
 H6    Base nets. Step 2 moves only the change's    medium   Place the buffer of a base net within a     setup at SS and hold at FF in the layout
       loads off a base net and says that the base           few um of the driver, and compare each      tool on the paths of the tapped base
       path gains one light pin. The tapped base             repaired base path with its slack in        nets, against release 1.2's slack on the
       nets were short: _033245_ had 2 loads on 27           release 1.2 rather than only with 0.        same paths
       um, net11395 9 on 29 um, _020098_ 5 on 18
       um and _032464_ 2 on 7 um. The change added
       12, 13, 1 and 1 loads, and they now run
       280, 230, 123 and 130 um. On _020098_ and
       _032464_ the only load of the change is the
       input of a ring repeater 110 to 125 um from
       the driver (spare_s33_BUFx4_0 and
       spare_s22_BUFx2_0). A buffer up to 30 um
       from the driver adds a pin and up to 30 um
       of wire, more than the whole base wire of
       these nets. Every touched net also loses
       all its wires, and the router, which in run
       28 rewired 994 nets for 798 touched ones,
       routes the base loads again, so the base
       path does not return to the timing of
       release 1.2. Holds only if the buffer
       stands beside the driver.
 H7    Scan links and the crossing. eco_n175        none     None, beyond barring a single inverter      make scan-shift on the netlist of the
       carries the scan link of                              (H1).                                       attempt, and sign-off's crossings check
       replay_count[11]/SI and eco_n65 that of
       step_replays[1]/SI. A buffer or an inverter
       pair keeps the polarity, so the chain order
       and the shift data stay, and it only adds
       delay to a hold check at the 10 ns shift
       period. The count bits eco_n135 and eco_n79
       are the qualified crossing from
       replay_count into the ring copy. A buffer
       adds no register, so the crossing keeps its
       source and destination registers and no new
       crossing appears. Its bound of 833.3 ps
       ignores clock latency and has +243.0 ps at
       SS, and the drivers have +284.6 and +109.7
       ps. A single inverter on any of these nets
       would invert the chain or the count. Holds.
 H8    Spare buffer on the ring clock leaf.         low      Bound the added latency at FF (for example  sign-off's clocks check and hold at FF in
       step_replays[14] and [2] hang 105 and 67 um           40 ps) and report the hold of every link    both modes
       from clkbuf_leaf_6_ring_clk, whose other 38           into the buffered flops in both modes.
       sinks lie within 8 um of it. No free buffer           Mark the new net as a clock net.
       lies near them. The nearest free pair is in
       s22 (23 um from [14], 62 um from [2]), and
       single INVx2 are free in s16 and s15. Hold
       at FF on the paths into the two flops is
       +63.7 ps (momentum[20] to [14]/SI), +60.6
       ps ([14] to [2]/SI), and +83.7 and +97.1 ps
       at their D pins. Paths out of them launch
       later and gain hold. Neither flop is a port
       register of ring_clk. The chain runs
       momentum[20], [14], [2], momentum[23], so
       the link into [14] meets a later capture
       clock than its launch, against the order of
       specification section 7. The 60 ps of hold
       covers it only while the added latency at
       FF stays well under that figure. The plan
       gives about 20 ps for a buffer and bounds
       nothing, and a pair of RVT inverters with
       up to 62 um of wire was not measured. Holds
       with a bound.
 H9    What the judge reads. The stage reads only   low      Read SS, TT and FF and both modes in each   the round reports kept in the run record,
       SS and FF (the flow's default corners) and            round, with slew, capacitance, setup and    and sign-off's electrical, slack and drc
       only the functional constraints. The plan's           hold. Before sign-off, run the router's     checks
       report at TT therefore needs TT added to              DRC and the DRC windows that hold rerouted
       the stage, and shift mode is first timed by           nets.
       sign-off. The judge names no capacitance,
       although the SS limit of HB1xp67 (23.04 fF)
       is the tightest reported and its output on
       eco_tap_25 already carries 15.43 fF. It
       also names no FF slew, no router DRC, no
       antenna check, and no DRC on the windows of
       the rerouted nets, of which run 28 judged
       72 of 360. Open as planned.
 H10   Frozen layers and cells. Every repair uses   none     None.                                       sign-off's frozen check and the layer
       a spare in place and reroutes on the flow's                                                       report of the change
       signal layers (M2 to M7), with M1 touched
       only at V1 landings. Cells are not added,
       removed, moved or remastered, and V0, V7,
       M8, V8 and M9 keep their shapes. The
       [frozen] table of the sign-off
       configuration keeps ports, base layers,
       pins, pin order and outline, with no clock
       tree entry, so a new clock net is judged by
       the clocks check alone. Holds.
===== ============================================ ======== =========================================== ==========================================

8.1 Disposition of the third-attempt findings
---------------------------------------------

The repair was built after the review as ``make metal-repair`` and read at
the layout tool's report (run 29). It did not close, so release 1.2.1 stays
as run 28 built it and the count goes into release 1.3.

===== =========================================================================
 id    disposition
===== =========================================================================
 H1    Held. The stage takes inverting spares of one island as a buffer (an
       INVx2 driving the loads where the island has one) and tied
       exclusive-ors, which raised the pool to 255 cells. Nine nets in the
       arbiter and control band still found no candidate within 60 um in any
       round. Run 28's repeaters were not taken back (run 29, section 4).
 H2    Held. Both nets were left by the 40 ps rule in every round. A scratch
       run at 25 ps mended them and lost setup (-7.4 ps).
 H3    Held. The layout tool's report does not show ``net13190``, which
       sign-off read at 0.322 ns in run 28. The repair does not touch it,
       so its reports understate sign-off by that net.
 H4    Held. The first round listed 203 pins at SS.
 H5    Held. Split nets came back in later rounds, and the rounds settled at
       73 pins, with one new capacitance miss at FF on an AOI21 used as an
       inverter.
 H6    Held. Not measured on the base paths.
 H7    No fault.
 H8    Not reached. No clock leaf found a free BUFx4 or BUFx2 within 30 um,
       so no clock buffer was added and the latency was not measured.
 H9    Partly mended. The stage reads TT as well and reports capacitance and
       FF slew. Shift mode, router DRC and the DRC windows were not run.
 H10   No fault.
===== =========================================================================

9. Reading of release 1.2.1
===========================

A reading of release 1.2.1 as landed (commit b07a6a7, run 28, the change
plan, the pending list, the specification section 5.6, the verification
record and the pictures) found the cases below. Each was checked against
the design and its records before it was fixed. All three held.

===== ============================================ ========= =========================================== ==========================================
 id    failing case                                 severity fix                                         covered by
===== ============================================ ========= =========================================== ==========================================
 J1    the metal change was judged for DRC on the   medium   the released layouts (release 1.3) judged    DRC window record, run 32, ``make
       default draw only (72 of 360 windows),                on the ten seeds of run 26 side by side,     drc-windows``
       although the plan asked for the windows               with the windows named by grid square and
       that hold changed nets                                the undrawn ones listed; release 1.2.1 is
                                                             not released, so its windows with changed
                                                             nets stay undrawn beyond the default draw
 J2    the count's full-test mutant survived on     medium   the largest cycle and replay counts of one   verification record section 2.4,
       "no step reaches 65,534", with no bound               step bounded from the ports: at most         assertions ``step_length`` and
                                                             29N + 35 cycles and 24N - 5 replays for N    ``step_replays_bound`` in every
                                                             nodes (5,603 and 4,603 at 192), since a      workload run; the survivor listed as
                                                             stalled output stream only delays the        unreachable under legal stimulus
                                                             start's acceptance; neither field can
                                                             saturate, so no port-level case exists
 J3    the skew over all registers rose from 32.2   low      the rise traced to one leaf,                 run 28 section 7, run 31 section 4,
       to 38.0 ps in the metal change with no                ``clknet_leaf_131_clk``, whose new flops     ``make clock-skew``
       cause given                                           ``lost_bank[7]`` and ``replay_count[13]``
                                                             sit 25 to 26 um from its BUFx8 (latest
                                                             sink 280.7 ps); in release 1.3 the ends are
                                                             the lane and write-back packer branches of
                                                             run 17 (38.8 ps); port registers within
                                                             16.4 ps (1.2.1) and 14.1 ps (1.3) of their
                                                             clock's mean, inside 30 ps
===== ============================================ ========= =========================================== ==========================================

10. Release 1.3.1
=================

Release 1.3.1 keeps release 1.3's closed layout and replaces its Vt ECO,
whose leakage goal lay below the layout's all-RVT floor. The table gives
each item of the release with the run that covers it.

===== ============================================ =========================================== ==========================================
 item  subject                                      outcome                                     covered by
===== ============================================ =========================================== ==========================================
 1     ECO goal and the count's share               1.340 mW, release 1.2's signed-off ECO;     ECO configuration's goal comment, run 35
                                                    the count's cells leak 0.030 uW, so the     section 1, ``make power-share
                                                    bound takes nothing                         POWER_COLUMN=leakage_w``
 2     leakage above the floor by cause             45.2 uW above the floor: 15.8 on cells      run 33 section 2, ``make
                                                    that miss setup at RVT, 20.1 under the      eco-leakage-reasons``
                                                    setup margin, 8.3 in the clock tree, 0.5
                                                    under the guards
 3     margins and guards derived                   setup 27.0 ps, hold 6.5 ps, port            run 33 section 3, run 35 section 2,
                                                    registers on the margins, SRAM registers    ``make eco-slack-compare``, ``make
                                                    110 and 46.5 ps, slew share 0.62            corner-ratio``
 4     ECO run, sign-off and own checks             1.3377 mW at sign-off; own checks and       run 35 sections 4 and 5, run 36
                                                    hand-off views pass; DRC on the ten seeds
                                                    of run 26 with 0 violations and the same
                                                    243 windows as run 32
 5     attempts                                     three, recorded with method and figure;     run 35 section 3
                                                    the third met the goal
 6     hold buffers traced                          2,936 by group and cause: 1,769 repair      run 34, ``make hold-trace``
                                                    margin, 820 SRAM input hold, 328 stream
                                                    input, 19 scan shift, none for skew
 rel   release run                                  clean clone of 9ce2e7c with the release     run 37
                                                    bars: SIGNOFF PASS for both layouts; own
                                                    and hand-off checks pass but the listed
                                                    lane cell count
===== ============================================ =========================================== ==========================================

11. Release 1.4
===============

Release 1.4 lays the head's RTL out again with the SRAM clock pins ahead of
their writers (specification, section 6.1) and with hold repaired on
sign-off's wires after routing (specification, section 9). The revised
clocking section and the hold repair plan were read against the
requirements, the flow scripts, runs 33 to 35 and the first layout of the
release, with its SRAM path tables, the hold-error tables and its partial
sign-off run. No flow stage or sign-off check was run for the reading. The
findings are listed below.

===== ======== =================================================================
 id    severity  finding
===== ======== =================================================================
 C1    high      The routed hold margin of 1.2 ps came from a session with the
                 FF corner alone. The routed stage loads SS and FF, and in such
                 a session OpenROAD's extraction read hold up to 5.99 ps above
                 sign-off.
 C2    high      The -12.3 ps margin before routing never acts. The layout
                 tool's setup repair mends every hold miss on the estimate to
                 0 ps first (277 buffers), and the hold repair then finds none.
 C3    medium    The specification cites run 38 before it is written, and the
                 hold-error rows mix corner settings and databases.
 C4    medium    The lead is judged in early arrivals, while the hold check
                 at an SRAM input takes the SRAM's late arrival with the
                 reconvergence credit, and the writers' mean rather than the
                 earliest writer.
 C5    medium    The lead has no upper bound, and on the first layout it
                 reached 22.5 to 64.5 ps at FF against the 20 ps asked.
 C6    medium    The move rule ignores distance and the load that a tap adds,
                 and SRAMs on one net shift each other. The lead is not read
                 again after the stage's repair.
 C7    medium    Clock slew on the long taps (39 to 89 um) is not checked by
                 the flow.
 C8    low       The taps change the register tree's balance, and nothing
                 tracks it.
 C9    medium    The floor of -48 ps is a sign-off figure applied to a global
                 route estimate.
 C10   medium    A routed hold round writes the final views on hold alone,
                 without router, antenna or setup checks.
 C11   medium    The release target runs no SRAM path check, the check reads a
                 SPEF without testing its annotation, and the clock script
                 and the check count the writers differently (75 and 74).
 C12   low       The last of four repairs is never judged.
 C13   low       Some counts are on different bases, and the SRAM figures are
                 not marked as estimates.
===== ======== =================================================================

11.1 Disposition
----------------

===== =========================================================================
 id    disposition
===== =========================================================================
 C1    Mended. The margin is 1.4 ps, the most by which the two-corner session
       read hold above sign-off on the endpoints under 30 ps at sign-off
       (1.12 ps), and 0.25 ps. The 5.99 ps difference lies on endpoints with
       50 ps or more at sign-off. On release 1.4's layout the same session
       reads at most 6.67 ps above sign-off, again on such endpoints (run 38).
 C2    Held and stated. No setting of the setup repair keeps hold out of it:
       a hold margin on the setup call changed nothing. The specification
       now says that the stage leaves hold at about 0 ps on the estimate and
       that the -12.3 ps bound acts only on what the setup repair leaves. Of
       the 278 buffers placed before routing, 19 are not needed at sign-off
       (run 38).
 C3    Mended. Run 38 holds the commands, databases and corner settings, and
       the table in section 9 gives the two-corner session of each stage.
 C4    Mended in the derivation. The lead stays a construction target in
       early arrivals, and the value of 10 ps rests on the first layout's
       measured input hold without buffers, the lead less 7.8 ps to the lead
       plus 9.5 ps, which holds the late arrival and the credit.
 C5    Mended. The stage reads the lead again at its end and fails above
       80 ps. ``make sram-paths`` shows the input setup at SS against its
       margin on the layout (121.5 ps against 50.2).
 C6    Partly mended. The lead is read again at the end of the stage and
       fails below 5 ps (``sram_lead.rpt`` gives each SRAM's tap). A choice
       by distance was not made.
 C7    Covered by sign-off. The clocks check reads 31.4 ps of clock pin slew
       at TT against 60 ps on release 1.4 (run 38).
 C8    Open. The register tree's skew is 44.9 ps at sign-off against 38.8 ps
       in release 1.3, and the port registers keep 11.5 ps of the mean
       against a budget of 41.7 ps.
 C9    Mended. The floor is -48.5 ps, -12.3 ps less the 36.2 ps by which the
       global route estimate read below sign-off. The routed repair mended
       -25.3 ps with 44 buffers.
 C10   Mended. A round fails on router or antenna violations and on a setup
       miss. Limits, the TT corner and the shift mode are judged by sign-off.
 C11   Mended. ``make signoff`` runs the check on both layouts, the check
       refuses a partly annotated SPEF and tests that every SRAM clock pin
       leads, and both scripts use one writer query (74 for a bank).
 C12   Mended. After three repairs one more round only judges.
 C13   Mended. The counts in section 6.1 are restated on one base and the
       SRAM figures are marked as estimates.
===== =========================================================================

11.2 Items of the release
-------------------------

The table gives each item of release 1.4 with the run that covers it.

===== ============================================ =========================================== ==========================================
 item  subject                                      outcome                                     covered by
===== ============================================ =========================================== ==========================================
 1     hold repair plan                             before routing -12.3 ps on the placement    specification section 9, run 38
                                                    estimate, floor -48.5 ps, after routing     sections 1 and 5, ``make hold-error``,
                                                    1.4 ps on OpenROAD's extraction; sign-off   ``make hold-eco``
                                                    hold met at every corner in both modes
 2     SRAM clock arrival                           lead of at least 10 ps at FF, 80 ps at      specification section 6.1, section 11
                                                    most; no SRAM input hold buffer; both       of this review, run 38 sections 1 and
                                                    path groups above their margins             5, ``make sram-paths``
 3     inputs                                       minimum delays kept at 0 ps; savings of     integration notes section 5.5, runs 34
                                                    agreed delays given as estimates            and 38
 4     goals                                        322 hold buffers, 21 not needed, 9,751.44   run 38 sections 3 and 4, the pending
                                                    um2, +33.5 ps; power 90.325 mW against      list
                                                    90.30, open; the ECO at 1.3383 mW and
                                                    +26.5 ps with margins measured again
 5     runs                                         record runs of both layouts, hold trace,    run 38 sections 2 to 7
                                                    DRC over the ten seeds with 0 violations
                                                    on 240 windows, hand-off views and their
                                                    checks
 6     attempts at the missed goal                  three, recorded with method and figure;     run 38 section 6
                                                    best 90.324 mW
 7     records                                      runs table row 35 filled; the README        runs table, README
                                                    picture is release 1.4's ECO layout
 rel   release run                                  clean clone of 209a0b9 with the release     run 38 section 8
                                                    bars: SIGNOFF FAIL for the closed layout on
                                                    the listed power goal alone, SIGNOFF PASS
                                                    for the ECO; own and hand-off checks pass
                                                    but the listed lane cell count
===== ============================================ =========================================== ==========================================

12. Release 1.5
===============

Release 1.5 gates each SRAM clock with the macro's enable (specification,
sections 6.1, 7 and 7.1). The revised sections were read against the
requirements alone, with no flow stage, script or run at hand, and the
reader recomputed their figures. The findings are listed below.

===== ======== =================================================================
 id    severity  finding
===== ======== =================================================================
 G1    high      The gate's delay grows 2.0 to 2.4 times from FF to SS and the
                 tree's 1.65 to 1.78 times, so a lead of 10 ps at FF can fall
                 to 2.8 to 11.9 ps at SS, and a pin at the stage's 5 ps floor
                 can trail its writers at SS. The SS input hold margin of 24
                 ps is then not derived for the gated pin.
 G2    medium    The 80 ps upper bound leaves no margin at the tree's worse
                 SS ratio (1.78) once release 1.3's lag of 26.8 ps is counted,
                 and it is applied to the stage's estimate, which read up to
                 44.5 ps below sign-off in release 1.4.
 G3    medium    The tap search ensures only the 5 ps floor at the stage's
                 end, may leave a gate short where no net lies in its window,
                 and may pick a net off the writers' branch, which shrinks the
                 reconvergence credit that the FF input hold relied on.
 G4    medium    The assertion as described would compare the enable at the
                 falling edge, by when it already holds the next cycle's value,
                 and would fire on every rise and fall of the enable.
 G5    low       The enable pins' power used the neighbor macros' toggle rate
                 (0.38 a cycle) where the population banks' reaches 0.96, and
                 the gate power is taken from other gates of release 1.4.
 G6    low       The 30 ps skew bound was the tree builder's own and not
                 derived from a sign-off figure. At the ratios of releases
                 1.3 and 1.4 it allows 39.5 to 41.7 ps at sign-off, above
                 release 1.3's 38.8 ps.
===== ======== =================================================================

12.1 Disposition
----------------

===== =========================================================================
 id    disposition
===== =========================================================================
 G1    Mended. ``make sram-paths`` reads the lead at FF, SS and TT and fails
       where a pin lags its writers at any of them (2e98363). It failed on a
       table with one SS offset set to +3.0 ps. On release 1.5 the SS
       offsets are -78.8 to -11.9 ps and the SS input hold is 67.6 ps
       against its 24 ps margin (run 39).
 G2    Held and stated. The 80 ps bound acts on the stage's estimate, and
       sign-off's wires are judged by ``make sram-paths``, which holds the
       input setup at SS to the goal and the 24 ps spread: 203.2 ps against
       50.2 ps on release 1.5 (run 39). The stage's leads are 11.1 to 35.5
       ps.
 G3    Mended in part. Every lead is read again after each round of moves,
       a gate never returns to a net that it has left, and the stage fails
       where no net makes up a shortfall or after six rounds. One gate of a
       trial layout swapped between two nets 0.1 ps short of its lead until
       the stage failed, which the second rule mends (2ba214c). The floor
       at the stage's end stays 5 ps and candidates are not limited to the
       writers' branch. Sign-off's input hold is judged by ``make
       sram-paths``: 7.9 ps at FF with no SRAM input hold buffer (run 39).
 G4    Mended in the text. The RTL compares the enable or ``scan_en`` as it
       stood before each rising edge of ``clk`` with the rises of the gated
       clock, and checks at the falling edge. The eleven bench runs pass, and
       the gates held open fail the workload run at the assertion of each
       wrapper (run 39).
 G5    Mended. The specification uses 0.96 toggles a cycle (about 1.5 uW),
       and run 39's power check gives the gates' own figures.
 G6    Mended. The bound is 28 ps, release 1.3's 38.8 ps at sign-off times
       the smaller ratio (0.72). Release 1.5 reads 19.5 ps at the stage and
       27.1 ps at sign-off (run 39).
===== =========================================================================

12.2 Items of the release
-------------------------

The table gives each item of release 1.5 with the run that covers it.

===== ============================================ =========================================== ==========================================
 item  subject                                      outcome                                     covered by
===== ============================================ =========================================== ==========================================
 1     plan and review                              gates, enable timing and lead through the   specification sections 6.1, 7 and 7.1,
                                                    gate specified; six findings, each mended   section 12 of this review, run 39
                                                    or stated with its run
 2     RTL                                          a gate in each wrapper; bench unchanged at  run 39 section 1, verification record
                                                    4.15 and 4.79; equivalence, coverage and    section 9.2
                                                    mutants hold; the wrapper assertion fails
                                                    the gates held open
 3     power estimate                               72.69 mW from run 38's enable fractions     specification section 7.1
 4     goals                                        72.961 mW against 73.69; +29.1 ps; 9,763.12 run 39 sections 2 to 5, the pending list
                                                    um2; 261 hold buffers, 18 not needed; every
                                                    SRAM pin leads at FF, SS and TT; stage skew
                                                    19.5 ps against 28; taps by distance and
                                                    load; the ECO at 1.3304 mW and +26.6 ps
                                                    with margins measured again; first
                                                    placement 53.52% against 53.5%, listed
 5     runs                                         trial layouts judged at the clock tree      runs 39 and 40
                                                    stage, record runs of both layouts, hold
                                                    trace, SRAM paths, DRC over the ten seeds,
                                                    hand-off views and their checks
 6     attempts at the missed ECO leakage goal      three, recorded with method and figure;     run 39 section 4
                                                    the third met it at 1.3304 mW
 7     README and release notes                     the README short, the history moved to the  README, release notes
                                                    release notes
===== ============================================ =========================================== ==========================================

13. Compact derivative
======================

The plan of the compact derivative (specification, section 11) was read
against the requirements alone, with no flow stage, script or run at
hand, and the reader recomputed its figures: the outline rule, the die of
29,982 um2, the core, the expected utilization, the macro places, the band
and lane widths and the IR scaling agree. The findings are listed below.

===== ========= =================================================================
 id    severity  finding
===== ========= =================================================================
 D1    high      The requirements set 53% starting utilization, and the plan
                moves the derivative to 62.0% without saying where its target
                stands, so a check held to 53% would fail it.
 D2    high      The banks keep their x places, so the region east of them
                loses 33.6% of its area and the lanes, moments and packer sit
                at about 1.5 times their engine density, with no limit or
                figure for crowding.
 D3    high      The crossbar estimate scales band averages only, gives no
                peak gcell, leaves out M4 and names no floorplan to try if a
                gcell goes over its capacity.
 D4    medium    The IR estimate gives no VSS figure, misses the denser lanes
                (about 1.1% by the same scaling) and is not marked as resting
                on the SRAM power figures.
 D5    medium    264 pins 0.50 um apart are not on whole M4 tracks, and 11
                tracks apart they would not fit the core height.
 D6    low       84% of the scan pin range lies in front of the south bank
                row, against 61% in the engine.
 D7    medium    A shorter register tree shrinks the SRAM clocks' lead, and the
                plan gives neither a least nor a greatest lead.
 D8    medium    The lower insertion delay moves the port budgets' reference
                and the views' pin timing, and neither is quantified.
 D9    low       The 28 ps skew bound holds at SS and before routing only, and
                the corner of the 30 ps port window is not given.
 D10   medium    Two files are named for the spare places, and the plan does
                not say whether the places are committed or how they are
                planned on a placement that holds them.
 D11   high      No Vt ECO, ECO sign-off configuration, Vt shares or leakage
                report is planned for the derivative.
 D12   medium    The derivative's CI checks, hand-off views and run records
                are not listed, nor the added CI time.
 D13   low       The routed 63.6% assumes the engine's repair, hold and spare
                area.
===== ========= =================================================================

13.1 Disposition
----------------

===== =========================================================================
 id    disposition
===== =========================================================================
 D1    Stated. The size of the outline is the one requirement that the
       derivative changes, and its first-placement utilization follows from
       it. The derivative's floorplan check holds it to its own 62.0% with the
       engine's 0.5% range (specification, section 11), and its first
       placement reads 62.01% (run 43). The engine keeps 53%.
 D2    Judged by run. The first floorplan placed the lanes, moments and
       packer over the whole east part and into the band, at 21.4% use of
       tracks east of the banks, no overflow and +40.1 ps of setup at SS
       (run 43), so no second floorplan was needed.
 D3    Judged by run. The derivative's congestion table gives every signal
       layer, M4 among them, over the band, the channels and the lanes:
       40.1% in the band, no gcell over its capacity, and the route stage
       stops on any overflow (run 43). The plan's scaled 62% was not borne
       out.
 D4    Judged by run. Sign-off reads 0.90% on VDD and 0.58% on VSS, the worst
       at a clock leaf buffer in the west, and marks the figure an estimate
       (run 43).
 D5    Mended in the text. The pin placer sets the pins on M4 tracks, 10 or
       11 tracks apart, and the derivative's 264 west pins lie on tracks at
       0.48 um at the least (run 43).
 D6    Held. The scan pins keep their share of the south edge, routing
       closed with no overflow, and sign-off's checks of the scan mode pass
       on the closed derivative (+488.0 ps of shift setup). The scan shift
       simulation of the derivative's chains is not run yet.
 D7    Judged by run. ``make sram-paths`` holds every SRAM pin ahead of its
       writers at FF, SS and TT, by 13.8 ps at the least on the closed
       derivative, and its input setup at SS at 200.2 ps against 50.2 ps
       (run 43).
 D8    Open in part. Sign-off holds the port registers within 11.9 ps of
       their mean at SS (limit 41.7 ps), and the mean arrival of clk at SS
       is 263.8 ps against the engine's 271.2 ps. The derivative's timing
       views are not built yet.
 D9    Held. Sign-off bounds the port registers' window at every corner, and
       the stage bound of 28 ps holds the register tree (23.3 ps on the
       derivative, 36.6 ps over all registers at sign-off, run 43).
 D10   Mended in the text. One file, ``flow/variants/compact_spares.tcl``,
       holds the places and is committed with its generator, and the first
       plan was made on a placement without spares.
 D11   Mended in the plan and run. Section 11.8 plans the engine's ECO on
       the derivative, its own configuration with a [frozen] table on the
       closed derivative, and the Vt shares and leakage of both layouts. The
       derivative's ECO, built with the margins measured on the derivative
       (26.8 and 5.2 ps), passes sign-off at 1.3345 mW and +26.7 ps, with RVT
       at 82.02% (run 43).
 D12   Mended in the text and CI. Section 11.8 lists the derivative's checks
       and hand-off views, and CI runs ``make compact-early`` and prints its
       time against 20 minutes.
 D13   Judged by run. The routed derivative fills 63.74% of its core (run
       43).
===== =========================================================================
