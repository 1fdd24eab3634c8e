==============================================================
Run 44: release 1.5.2, result registers held for the host
==============================================================

.. ---------------------------------------------------------------------------
.. 44_result_registers_1_5_2.rst : result copy, coverage exclusion, layout
.. ---------------------------------------------------------------------------

1. Result registers
===================

The ring register file loaded MOMENTUM and STEP_CYCLES from the core's
result registers at the done of every step. A start written at done is
accepted at once, so with the host loop of specification section 5.5 the
next step's done could replace the results before their read frames
arrived: a one-node step of 31 cycles ends about three ring cycles after
its start is committed, before the MOMENTUM frame that follows the start,
and a step of 96 or 192 nodes ends before result frames that a shared ring
delays. STATUS gave no sign of it.

From commit 8aa626d the ring side copies both registers from the core's
result registers at each STATUS read addressed to the engine that finds
done set, at byte 1 of that frame, and keeps them until the next such read
(interface, section 3.2). While done is set no start has been accepted
since the results were taken, so the core's result registers and replay
count are held; the two qualified crossings of the sign-off configuration
give this as their reason. The change adds one output of the frame decoder
(``read_take``) and changes the load enable of the 72 result flops; it adds
no register.

The ``results`` run (2299883) steps a one-node window through eight rounds
of the section 5.5 loop and a 192-node window at 192 and 96 nodes through
eight rounds whose reads come after the next step has ended. On the RTL of
14430aa it fails every round and stops after 25 errors; on the mended RTL
it passes, and the other runs keep their figures (``make bench`` and the
sign-off bench check, node interval 4.15 and start-to-start 4.79 cycles a
node). The run, its checks and the hand-built mutants it catches are given
in the verification record, section 2.6. The sign-off function checks at
2299883 (``signoff run signoff/lbm_engine.toml --only
lock,design,bench,coverage,mutants -j 4``) passed: 15 bench items, 100% of
lines and branches, 29 of 30 mutants and 18 of 20 control mutants caught.

2. Coverage exclusion of the stream port
========================================

The exclusion of the stream port matched every uncovered line that holds
``default: begin``, which the opcode decode's default arm (opcodes 4 to 15)
also holds. From 8aa626d the state case's default arm is written as
``default: state_next = ST_IDLE;`` and the exclusion matches that text,
which no other line of the module holds.

A probe in a copy of the tree at 6c44d23 took every malformed-opcode packet
out of the testbench, by the change below, so that no run reaches the
opcode decode's default arm and every run still passes:

.. code-block:: text

    -      u_source.push(1, header(9, 0, 0, 0));            (twice)
    +      u_source.push(1, header(1, 0, 1000, 0));
    -    for (int kind = 0; kind < 28; kind++) begin        (malformed kinds 0 to 11 are opcodes 4 to 15)
    +    for (int kind = 12; kind < 28; kind++) begin
    -      for (int k = 0; k < count; k++) u_source.push(1, header(5 + k, 0, 0, 0));
    +      for (int k = 0; k < count; k++) u_source.push(1, header(1, 0, 1000, 0));
    -          choice = random_range(0, 26);
    +          choice = random_range(12, 26);

``signoff run signoff/lbm_engine.toml --only coverage -j 4`` on that copy
then reported the arm as uncovered, with the exclusion matching only the
state case's default:

.. code-block:: text

    exclude/stream_port/default:_state_next_=_ST_IDLE; | this exclusion matches 1 points
    lines | 99.635 % (at least 90), 1091 of 1095 covered; not rtl/stream_port.sv:327, rtl/stream_port.sv:328, rtl/stream_port.sv:329, rtl/stream_port.sv:330
    branches | 99.259 % (at least 90), 402 of 405 covered; not rtl/stream_port.sv:327 (case), rtl/stream_port.sv:330 (cond_else), rtl/stream_port.sv:330 (cond_then)
    rtl/stream_port.sv:327	stream_port	case	default: begin

With the testbench as committed the same check gives 100% of lines and
branches, the exclusion matching one point. A first probe that turned the
malformed opcodes into opcode 0 instead made the ``streams`` run fail
(``malformed packet 0 raised no error``), and the coverage check then
stopped on the failed run without a figure.

3. Crossing latencies
=====================

The latency column of specification section 6.3 was read in a simulation
of the RTL at 8aa626d at the rated clocks (``clk`` 833.3 ps, ``ring_clk``
5 ns), with the design's own signals probed in a harness that was not kept:

* a start committed in a ring cycle reached the core's start 4 ``clk``
  edges later in every step, and 10 and 16 edges later when its frame was
  sent 0 and 1 ring cycles after the end of the last step, so that it was
  held behind the returning handshake;
* STATUS.done was visible to a register copy from the fourth ``ring_clk``
  edge after ``s_axis_tready`` rose, in twelve steps of one to six nodes
  whose ends fell at different phases of the two clocks;
* STATUS.error was visible from the fourth edge after a malformed one-beat
  header was taken in eight of twelve phases and from the fifth in four;
* STATUS.busy was visible from the third ``ring_clk`` edge after ``rst_n``
  fell, and an idle core read idle from the fifth edge after ``rst_n`` rose,
  with ``rst_n`` moved early and late in the ring cycle.

The cycle model gives 31 cycles for a one-node conflict-free window, 32 for
one node that reads one bank four times, 4N + 27 for the conflict-free
window at 64 to 192 nodes, and 412 and 796 cycles for windows of 96 and 192
nodes whose nodes read only their own five words
(``model/cycle_model.py``, ``step_timing``).

4. Synthesis and spare places
=============================

Synthesis at high effort of the mended RTL gave 53,088 cells, 12,041 of
them registers, and 16,305.5 um2 with the macros, against 52,829 cells and
16,281.2 um2 for release 1.5.1, with its estimate meeting the clock by 2 ps.
The change itself is a few gates in the ring node; the rest is the draw of
a new synthesis. The first placement with release 1.5.1's spare places
failed ``make check-spares``:

.. code-block:: text

    FAIL  23 tap buffers within 5 um of their register groups (18 beyond, first spare_t00_BUFx4_0 71.2 um from g_lane[0].u_collide_lane.a_floor, farthest 71.2 um)
    FAIL  2 clock spares within 5 um of the ring registers (BUFx12_ASAP7_75t_L 8.3 um, BUFx8_ASAP7_75t_L 8.3 um)

By the rule of specification section 8.2 the places were planned again on
this first placement (``make spare-plan``, 2de9e0c): 15 control, 44 general
and 21 tap islands. With them the first placement gave:

.. code-block:: text

    PASS  82 spare flops within 40 um of the step control, arbiter slots and ring registers, at least 64
    PASS  1462 spare and tie cells, 2.59% of 56365 placed cells without taps and fill, within 1.5% to 3%
    PASS  21 tap buffers within 5 um of their register groups
    PASS  2 clock spares within 5 um of the ring registers (BUFx12_ASAP7_75t_L 0.6 um, BUFx8_ASAP7_75t_L 0.9 um)

The first placement fills 52.98% of the core (53.45% at the freeze, check
at most 53.5%), and the routed layout 54.35%. The check passes on the
routed closed layout and on the ECO (2.52% of 58,071 placed cells).

The compact derivative's early checks (``make compact-early``) failed the
same way on the mended netlist, with 15 of its 24 tap spares up to 105.4
um from their groups. Its places were planned again on its own first
placement (c6eb162), and ``make compact-early`` then passed every item in
172 s. The derivative's layouts of run 43 keep the RTL and spare places of
14430aa.

5. Record runs
==============

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at c6eb162 built both
layouts (closed DEF 4a034751, ECO DEF 08380bdc, MD5) and ran both sign-off
configurations and the project's own checks in 50 min 50 s:

.. code-block:: text

    SIGNOFF PASS lbm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    goals power_mw | 72.355 (at most 73.69)
    goals cell_area_um2 | 9557.7 (at most 9808)
    goals setup_slack_ns | 0.03215 (at least 0.0262)
    SIGNOFF PASS lbm_engine_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    goals leakage_power_mw | 1.336 (at most 1.34)
    goals setup_slack_ns | 0.028927 (at least 0.0262)

================================ ========================= ========================= =========================
 figure                           1.5.1 closed (run 41)     1.5.2 closed              1.5.2 ECO
================================ ========================= ========================= =========================
 setup, func, SS / TT / FF        +38.0 / +180.7 / +244.3   +32.2 / +180.7 / +244.4   +28.9 / +166.9 / +234.7
 hold, func, SS / TT / FF         +11.3 / +6.7 / +0.5       +12.7 / +6.5 / +1.3       +15.7 / +8.7 / +0.7
 setup and hold, shift            +453.2, +0.5              +411.7, +1.3              +411.6, +0.7
 slew, worst SS / TT / FF (ns)    0.268 / 0.173 / 0.125     0.237 / 0.165 / 0.153     0.242 / 0.165 / 0.153
 clock pin slew, TT               34.1 ps                   36.8 ps                   36.3 ps
 clock skew; port registers       30.0; 9.4 ps              34.8; 11.9 ps             34.8; 11.9 ps
 register skew, clock tree stage  18.3 ps                   24.0 ps                   as closed
 synthesized cells (sign-off)     52,819                    53,078                    same
 cell area                        9,541.47 um2              9,557.70 um2              9,557.70 um2
 wire length                      531 mm                    532 mm                    532 mm
 power on the workload            72.246 mW                 72.355 mW                 72.048 mW
 sequential, combinational        10.52, 6.82 mW            10.56, 6.83 mW            10.44, 6.65 mW
 clock, SRAM                      4.67, 50.24 mW            4.75, 50.21 mW            4.75, 50.21 mW
 TT leakage                       1.396 mW                  1.385 mW                  1.3360 mW
 static IR drop, worse rail       0.65%                     0.66%                     0.66%
 SLVT share; RVT share            12.88%; --                11.06%; --                3.58%; 82.40%
================================ ========================= ========================= =========================

Power, leakage, IR drop and the SRAM paths rest on the typical-only SRAM
models and are estimates. The register tree skew of 24.0 ps at the clock
tree stage is within its bound of 28 ps; over all registers at sign-off
the skew is 34.8 ps, and the port registers lie within 11.9 ps of their
mean against 30.

``make sram-paths`` on the closed layout and the ECO:

======= ================ ================ ============== ========= ============ ===========
 corner  write offset     read offset      in setup       in hold   read setup   read hold
======= ================ ================ ============== ========= ============ ===========
 FF      -54.6 to -11.3   -51.7 to -10.7   454.6 / 417.5  14.7      528.1        111.9
 SS      -90.5 to -18.1   -92.7 to -19.0   196.8 / 84.0   89.5      512.2        48.8
 TT      -68.4 to -13.7   -67.2 to -13.7   360.0 / 296.8  41.7      522.5        89.9
======= ================ ================ ============== ========= ============ ===========

The input setup is given for the closed layout and the ECO; the other
columns are the same in both. Every SRAM clock pin leads its writers at
FF, SS and TT, and every group meets its margin.

The own and hand-off checks on both layouts passed: ``sim-x``, scan shift
on both netlists (every chain, 0 wrong bits), the Vt shares, the floorplan
check on the routed closed layout and the ECO, the spare check on the ECO,
``make sram-paths`` on both, ``make handoff check-handoff`` and ``make
check-liberty`` (worst setup +3.71, +2.72 and -2.44 ps at SS, TT and FF,
worst hold -3.23, -2.49 and +2.12 ps, within 5 ps). ``make
check-lane-cells`` fails, as listed:

.. code-block:: text

    FAIL  collide lanes 19550 cells (3584 flops) and shared lane units 477: 20027 against release 1.0's 23045 (13.1% fewer), goal at most 19588

The unit build of the mended RTL was drawn anew: the lanes and their
shared force unit take 20,027 cells against 21,479 in releases 1.5 and
1.5.1, whose lane text is the same.

6. Vt ECO margins
=================

The ECO kept release 1.5.1's margins of 29.1 ps for setup and 4.3 ps for
hold. ``make eco-slack-compare`` on the final ECO (run 35's method) gave,
over the endpoints under 60 ps at sign-off:

.. code-block:: text

    scene check  endpoints    least   median     most  sign-off less the ECO's timing, ps
    ss    setup       1848    -2.21     0.29    29.86
          least at u_stream_port.u_request_gate.u_icg/ENA (sign-off 45.03 ps)
    ss    hold        1554    -2.47    -0.01    30.30
    ff    hold       18262    -7.20     0.00    35.77
          least at u_stream_port.in_count[1]$_DFF_P_/D (sign-off 58.55 ps)

Setup needs 26.2 + 2.21 + 0.25 = 28.7 ps, which 29.1 ps covers. The hold
difference of 7.20 ps lies on an endpoint with 58.55 ps at sign-off; over
the endpoints under 30 ps at sign-off it is at most 0.99 ps at FF and 2.44
ps at SS, which 4.3 ps covers. Sign-off reads the ECO's hold at +0.66 ps at
FF.

7. Hold buffers
===============

``make hold-trace`` on the closed layout with the record run's SPEF:

.. code-block:: text

    hold_trace: 240 hold buffers, stream input minimum delay 207, other input minimum delay 0, SRAM output hold 0,
        SRAM input hold 0, scan shift 21, clock skew 3, short path 0, repair margin 9

=============================== ===================== =====================
 cause                           release 1.5.1         release 1.5.2
=============================== ===================== =====================
 stream input minimum delay      181                   207
 SRAM output hold                0                     0
 SRAM input hold                 0                     0
 scan shift                      15                    21
 clock skew                      2                     3
 repair margin                   8                     9
 all                             206                   240
 area, um2                       17.21                 20.33
 power, uW                       9.6                   11.5
=============================== ===================== =====================

Both goals are met: at most 500 buffers and at most 50 that the margin
rule takes out.

8. Routing congestion and picture
=================================

The congestion map of the closed layout, drawn by the steps of ``make
congestion`` from the route stage's global routing, is
``doc/images/congestion_1_5_2.png``:

========================================= ======= ======= ======= ======= ======= ======= =======
 region, use of tracks                     M2      M3      M4      M5      M6      M7      all
========================================= ======= ======= ======= ======= ======= ======= =======
 die outside macros and keep-out           35.4%   20.0%   23.7%   21.4%   27.8%   19.1%   24.8%
 centre band (crossbar)                    48.9%   31.9%   41.9%   32.8%   47.7%   30.4%   39.0%
 bank channels, four (least, most)         24-45%  8-25%   22-28%  11-31%  22-33%  8-28%   16-30%
 neighbor macro channel                    40.1%   25.9%   25.7%   29.0%   28.8%   29.7%   30.1%
 lane half (east of the banks)             32.1%   13.2%   14.9%   13.8%   18.7%   11.2%   17.8%
========================================= ======= ======= ======= ======= ======= ======= =======

No gcell is over its capacity on any layer. The README's picture is the
routed ECO layout (``flow/picture.tcl``, ``WIDTH=800``).

9. Not run or uncertain
=======================

* The lane cell count of 20,027 stays above its goal of 19,588 and is
  listed.
* The ECO's hold margin of 4.3 ps is below the largest difference that its
  own timing read against sign-off, 7.20 ps, on an endpoint with 58.55 ps
  of slack; it holds on every endpoint under 30 ps. The margins were not
  changed, since both layouts pass.
* The one-node loop of the ``results`` run shows the old fault only for
  steps that end about three ring cycles before the MOMENTUM read;
  33-cycle steps did not show it (verification record, section 2.6).
* The crossing latencies were read in a harness that was not committed;
  the reset rows of that table follow from the synchronizer depth and
  were not simulated on their own.
* Hold at FF is +1.3 ps on the closed layout and +0.7 ps on the ECO.
