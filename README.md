# lbm_engine

`lbm_engine` is the collide-and-stream engine of a lattice-Boltzmann
accelerator for digital-rock permeability. Each engine advances a window of up
to 192 fluid nodes of a D3Q19 lattice by one time step per start command, with
pull streaming, in-place bounce-back and incompressible BGK collision under a
body force. It is a flat ASAP7 hard macro at 1.2 GHz with eight 256x64
population banks and two 256x128 neighbor macros, fed by 128-bit AXI4-Stream
ports and configured over a daisy-chained register ring. The chip holds 64 of
them.

![routed layout](doc/images/routed.png)

The picture shows the routed leakage ECO layout of release 1.4 (run 38,
`flow/picture.tcl` with `WIDTH=800` on the ECO DEF): the neighbor macros
in the west centre, the population banks in a north and a south row with
their pin channels, the collide lanes in the east half and the keep-out in
the north-east corner. The floorplan is the same in every release. Release
1.3's spare cells are drawn below (`make picture-spares` on the ECO DEF):
islands in red with their tie cells in blue, tap buffers in magenta and the
clock spares in cyan.

![spare cells of release 1.3](doc/images/spares_1_3.png)

Release 1.2.1 made the replay count in the metal layers of release 1.2. The
picture below marks in yellow the 523 spares that it uses, in 45 of that
base's 56 islands, with the spares left in red (`make picture-metal`, run 28).

![spares of the metal change](doc/images/metal.png)

## Status

The head is release 1.4. Seven releases stand, each buildable from its
commit; releases 1.0, 1.1, 1.2 and 1.3.1 are signed off. Release 1.3.1 is
commit 9ce2e7c: a `make signoff SIGNOFF_ARGS=--release` from a clean clone
of it gave **SIGNOFF PASS** for both of its layouts (run 37). Release 1.4,
commit 209a0b9, is a new layout of the same RTL, with the SRAM clock pins ahead of the
registers that write them and hold repaired on sign-off's wires; its ECO
is signed off and its closed layout misses its power goal by 25 uW (run
38), so release 1.4 is not signed off as a whole.

- Release 1.0 is commit c93c267. A `make signoff` from a clean clone of it
  gave **SIGNOFF PASS** from the installed `signoff` command, with the
  release bars, for the closed layout (`signoff/lbm_engine.toml`) and its Vt
  leakage ECO (`signoff/lbm_engine_vt.toml`) (run 16).
- Release 1.1 is commit b94022a. It forms the lanes' force constants once
  in a shared unit, bounds the clock tree at 30 ps and repairs setup to a
  15 ps margin. It gave **SIGNOFF PASS** for both layouts from a clean
  clone with the release bars (run 20).
- Release 1.2 is commit e70c337. It adds 56 islands of spare cells and
  doubles the power rails on M2, which brings the static drop from 1.99% to
  0.85%. A `make signoff` with the release bars from a clean clone of it
  gives **SIGNOFF PASS** for the closed layout and for the Vt ECO (run 27).
- Release 1.2.1 (commit 37153e3, `make metal` and `make signoff-metal`)
  adds the replay count to STEP_CYCLES bits 31:16 (specification section
  5.6, interface specification section 3.2) in the metal and via layers of
  release 1.2 alone. It meets setup, hold, equivalence, crossings and the
  frozen base, but three attempts left it over the slew limit: 168 pins at
  SS and 35 at TT and one ring clock pin at 60.9 ps (run 28), and 67 and 17
  pins by the layout tool after the third attempt's spare repair, whose
  setup fell to +3.3 ps (run 29). It is not signed off.
- Release 1.3 is the head's RTL, the replay count included, laid out afresh
  with the spare plan of specification section 8.2: 44 general and 16
  control islands, 28 tap buffers and two clock spares, 1,503 cells (run
  30). Its closed layout gives **SIGNOFF PASS** (run 31). Its Vt ECO passes
  every check but one goal: the leakage goal of 1.299 mW, set as in release
  1.2 from the closed layout's 1.389 mW less 90 uW, lies below what any
  threshold ECO of this layout can reach (about 1.304 mW with every cell in
  RVT), and the ECO reaches 1.343 mW. The ECO therefore reads **SIGNOFF
  OPEN** and release 1.3 is not signed off as a whole.
  A `make signoff SIGNOFF_ARGS=--release` from a clean clone of commit
  26f7cbb beside the locked files rebuilt both layouts byte for byte and
  gave SIGNOFF PASS for the closed layout (29 passed) and SIGNOFF FAIL for
  the ECO on that goal alone, which the release bars refuse (29 passed);
  every own and hand-off check passed but the listed lane cell count (run
  31, section 6).

- Release 1.3.1 keeps release 1.3's closed layout and replaces its Vt ECO.
  The ECO's goal is release 1.2's signed-off 1.340 mW at TT, and its
  margins and guards are derived in run 35, section 2: a setup margin of
  27.0 ps that keeps sign-off at or above the +26.2 ps goal, the port
  registers on the margins alone, and the SRAM registers with the corner
  spread that the typical SRAM model leaves out. It times on OpenROAD's
  extraction of the closed layout, which reads within 0.53 ps of sign-off,
  where the layout tool's own read up to 27 ps low (run 33). Sign-off reads
  1.3377 mW and setup +26.8 ps (run 35). Its first record run failed only on
  release 1.3's pending row, which the run read before the row was taken
  off; a second record run gave **SIGNOFF PASS** (29 passed). Sign-off's
  DRC judged the ECO layout over the ten seeds of run 32 with no violation,
  on the same 243 windows (run 36). A `make signoff THREADS=8
  SIGNOFF_ARGS=--release` from a clean clone of commit 9ce2e7c beside the
  locked files rebuilt both DEFs as runs 31 and 35 recorded them and gave
  **SIGNOFF PASS** for the closed layout (29 passed) and for the ECO (30
  passed); every own and hand-off check passed but the listed lane cell
  count (run 37). Every hold buffer of the closed layout is traced by
  group and cause in run 34 (`make hold-trace`).

- Release 1.4 (run 38) lays the head's RTL out again. Each SRAM clock pin
  now leads the registers that write it by at least 10 ps at FF
  (specification, section 6.1), so that no SRAM input needs a hold buffer,
  and hold is repaired after routing on OpenROAD's extraction, which reads
  within 1.4 ps of sign-off, instead of on placement estimates
  (specification, section 9). The hold buffers fell from 2,936 to 322, of
  which 21 are not needed at sign-off's figures (`make hold-trace`), and
  the cell area from 9,908.83 to 9,751.44 um2. The closed layout's record
  run gave SIGNOFF FAIL on its power goal alone, 90.325 mW against 90.30,
  which three attempts did not close; the goal is on the pending list with
  its best figure and cause. The Vt ECO's margins were measured again on
  the new layout (setup 26.75 ps, hold 6.9 ps), and its record run gave
  **SIGNOFF PASS** (29 passed) with 1.3383 mW of TT leakage and +26.5 ps of
  setup. The plan was reviewed before the release (design review, section
  11). Sign-off's DRC judged the ECO over the ten seeds with no violation,
  on 240 of the 360 windows. A `make signoff THREADS=8
  SIGNOFF_ARGS=--release` from a clean clone of commit 209a0b9 beside the
  locked files rebuilt both DEFs as the record runs had them and gave
  SIGNOFF FAIL for the closed layout on the listed power goal alone (28
  passed) and **SIGNOFF PASS** for the ECO (30 passed); every own and
  hand-off check passed but the listed lane cell count (run 38, section 8).

Four items stand on the pending list:

- `lbm_engine:goals:power_mw`: release 1.4's closed layout draws 90.325 mW
  on the workload against its goal of 90.30 mW (run 38, section 6).
- `lbm_engine_metal:electrical` and `lbm_engine_metal:clocks`: release
  1.2.1's slew misses, with the best figure of its three attempts (runs 28
  and 29).
- `lane_cells`: the lanes and their shared force unit take 21,493 cells in
  the unit build of the head's RTL, 6.7% below release 1.0, against a goal
  of 15% (runs 18, 24 and 28).

The Liberty views of release 1.3 pass `make check-liberty` at every corner
(worst setup offset +4.00 ps at SS against a 5 ps tolerance), so the
`liberty_views` row of releases 1.1 and 1.2, a fault of the model writer
(run 23), is off the list.

## Targets and results

The table gives each target of the specification against the measured
figure of release 1.4's two layouts (run 38, record runs at commits
cfd06a3 and 86fe3c8, with the same figures in the release run on commit
209a0b9), of release 1.2's ECO (run 27, commit e70c337) and of release 1.3's
two layouts (run 31, release run on commit 26f7cbb), and of release 1.3.1's
ECO (run 35, record run at commit b54aa70; release run on commit 9ce2e7c,
run 37, with the same figures; DRC windows run 36). Release 1.2's closed layout, 1.1 and
1.0 are in runs 27, 20 and 16, and release 1.2.1 in runs 28 and 29. Power,
leakage, IR drop and the paths through the SRAMs rest on the abstract,
typical-only SRAM models and are estimates.

| target | limit or goal | 1.2 ECO | 1.3 closed | 1.3 ECO | 1.3.1 ECO (runs 35 to 37) | 1.4 closed (run 38) | 1.4 ECO (run 38) |
|---|---|---|---|---|---|---|---|
| setup, func, SS 0.63 V 100 C, 5% OCV | slack >= 0 at 833.3 ps; goal >= +26.2 ps | +35.4 ps | +33.2 ps | +30.5 ps | +26.8 ps | +33.5 ps | +26.5 ps |
| hold, func, FF | slack >= 0 | +7.8 ps | +7.1 ps | +7.1 ps | +7.1 ps | +1.8 ps | +2.1 ps |
| setup and hold, shift at 10 ns | slack >= 0 | +459.4 ps, +7.8 ps | +436.2 ps, +7.1 ps | +436.1 ps, +7.1 ps | +436.1 ps, +7.1 ps | +439.1 ps, +1.8 ps | +439.1 ps, +2.1 ps |
| sustained node interval, per step, worse of two porous samples | <= 5.0 cycles; goal 4.15 | 4.15 | 4.15 | 4.15 | as 1.3 | 4.15 | 4.15 |
| sustained node interval, start to start | <= 5.0 cycles; goal 4.84 | 4.84 | 4.79 | 4.79 | as 1.3 | 4.79 | 4.79 |
| conflict-free node interval | 4 cycles | 4 | 4 | same RTL | as 1.3 | same RTL | same RTL |
| index read to last population, conflict-free | <= 12 cycles | RTL assertion, never fired | RTL assertion, never fired | same RTL | as 1.3 | same RTL | same RTL |
| cycles and replays of one step | at most 65,535 each | -- | at most 29N + 35 and 24N - 5 for N nodes, by argument and RTL assertion | same RTL | as 1.3 | same RTL | same RTL |
| cells (estimate), synthesized and placed without taps | about 50,000 | 55,862, 62,185 | 55,764, 63,162 with 1,503 spare and tie cells | same | as 1.3 | 55,764, 61,108 with the spare and tie cells | same |
| collide-lane cells, unit build | goal <= 19,588 | 21,381 (open) | 21,493 (open) | same | as 1.3 | 21,493 (open) | same |
| die area goal | 34,400 to 35,100 um2 | 35,027 um2 | 35,027 um2 | 35,027 um2 | as 1.3 | 35,027 um2 | 35,027 um2 |
| utilization, first placement; routed | check fails above 53.5% | 53.31%; 55.33% | 53.42%; 55.40% | same | as 1.3 | 53.42%; 54.93% | same |
| TT leakage | reported; ECO goal <= 1.299 mW (1.3), 1.340 mW (1.3.1) | 1.340 mW | 1.389 mW | 1.343 mW (open) | 1.3377 mW (goal <= 1.340) | 1.391 mW | 1.3383 mW (goal <= 1.340) |
| static IR drop, worse rail | <= 2% per rail; goal <= 1.8% | 0.85% | 0.86% | 0.86% | 0.86% | 0.85% | 0.84% |
| power on the workload | goal <= 91.19 mW (1.3), 90.30 mW (1.4) | 90.14 mW | 90.41 mW, of which the count 0.075 mW | 90.13 mW | 90.10 mW | 90.325 mW (open) | 89.99 mW |
| power: sequential, combinational, clock, SRAM | reported | 10.56, 6.97, 4.69, 67.91 mW | 10.58, 7.11, 4.85, 67.88 mW | 10.47, 6.93, 4.84, 67.88 mW | 10.46, 6.92, 4.84, 67.88 mW | 10.58, 7.00, 4.86, 67.88 mW | 10.45, 6.80, 4.86, 67.88 mW |
| clock skew over all registers; port registers to mean | port limit 30 ps | 32.2 ps; 16.3 ps | 38.8 ps; 14.1 ps | 38.8 ps; 14.1 ps | as 1.3 | 44.9 ps; 11.5 ps | 44.9 ps; 11.6 ps |
| slew at SS, TT, FF; clock slew at register pins, TT | at most 0.32 ns; 60 ps | passes | passes; 31.4 ps | passes; 31.4 ps | passes | passes; 31.4 ps | passes; 31.4 ps |
| wire length | reported | 535 mm | 545 mm | 545 mm | as 1.3 | 544 mm | 544 mm |
| SLVT share at closure; RVT share after recovery | <= 25%; >= 35% | 83.38% RVT | 10.23% SLVT | 3.76% SLVT, 82.66% RVT | 3.10% SLVT, 83.17% RVT | 10.83% SLVT | 3.09% SLVT, 82.16% RVT |
| spare flops within 40 um of the control registers | at least 64 (1.3) | 51 | 80 | 80 | as 1.3 | as 1.3 | as 1.3 |
| DRC windows judged, no violation | 90% aimed at | 251 of 360 over ten seeds | 243 of 360 over ten seeds (run 32) | 243 of 360, the same windows | 243 of 360, the same windows (run 36) | 72 on the default draw | 240 of 360 over ten seeds, 0 violations (run 38) |
| keep-out, pin sides, macro tracks, chains, spares, layers | as specified | passes | passes | passes | passes | passes | passes |
| coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | as 1.3 | same RTL | same RTL |
| mutants caught | 26/30, 14/20 | 29/30, 19/20 | 29/30, 18/20 | 29/30, 18/20 | as 1.3 | 29/30, 18/20 | 29/30, 18/20 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built; Liberty setup off by up to 7.8 ps (tool, open) | -- | built and checked; Liberty within 4.0 ps of the block's timing | built and checked; Liberty within 4.0 ps | -- | built and checked; Liberty within 4.66 ps |
| hold buffers; of them not needed at sign-off | goal <= 1,500; <= 250 (1.4) | -- | 2,936; 1,769 (run 34) | as closed | as 1.3 | 322; 21 | as closed |
| cell area | goal <= 9,808 um2 (1.4) | -- | 9,908.83 um2 | same | same | 9,751.44 um2 | same |

`LANES` is 5. Both 5 and 6 lanes give 4 cycles per node, and 5 comes nearer
the planned 50,000 cells. The difference from the estimate comes from the
pipelined lanes and what the layout adds, as the specification's section
8.1 shows; nothing was padded or cut. Release 1.3's closed layout draws
0.28 mW less than release 1.2's, with the replay count's registers and
their own cones at 0.075 mW (`make power-share`) and the spares at 0.2 uW.
The skew's ends are the collide-lane and write-back packer branches that
run 17 found in release 1.0 (run 31, `make clock-skew`); release 1.2.1's
rise to 38.0 ps came from one clock leaf whose two new flops sat 25 um from
its buffer (run 28, section 7).

## Closed and open

Closed: the specification and interface specification, the protocol check of
the bank arbitration, the reference and cycle models, the full-size RTL, the
testbench with full coverage and two porous workload samples, the
constraints for both modes, the flow from synthesis to GDS with its
content-stamped stages and the routed hold repair, the frozen 1.6:1
outline, the Vt leakage ECO with its own sign-off configuration, the
hand-off views with their checks, the integration notes, releases 1.0, 1.1
and 1.2, release 1.3.1 (runs 35 to 37), the shared force unit of the lanes with its proof chain (`make
lane-proof`), the comparison of the Liberty views with the block's timing
(`make check-liberty`), the M2 rails with the IR goal, the Liberty views within the check's tolerance on release 1.3, and the review
findings up to section 8 of the design review, the ECO's margins derived
from measured differences to sign-off (runs 33 and 35), and the hold
buffer trace (run 34). For the replay count: its
definition, RTL, models and bench checks, the bound on one step's cycles
and replays (verification record, section 2.4), the metal-only change of
release 1.2.1 with its three attempts (runs 28 and 29, design review
sections 7 and 8), and release 1.3 with its spare plan (specification
section 8.2, `make check-spares`), whose closed layout is signed off.
For release 1.4: the SRAM clock lead and the hold repair plan in the
specification (sections 6.1 and 9) with their review (design review,
section 11), the hold buffer goals (322 buffers, 21 of them not needed),
the cell area goal and the Vt ECO with its margins measured again (run 38).

Open:

- Release 1.4's power goal of 90.30 mW: the closed layout draws 90.325 mW
  after three attempts (run 38, section 6), so release 1.4 is not signed
  off as a whole. The register tree's skew rose from 38.8 to 44.9 ps and
  is not bounded by the flow (design review, finding C8).
- Release 1.3's ECO leakage goal of 1.299 mW lay below the all-RVT floor of
  the layout (run 31), so release 1.3 is not signed off as a whole; release
  1.3.1 replaces that goal by release 1.2's 1.340 mW and is signed off.
- Release 1.2.1's slew misses, which three attempts did not close (runs 28
  and 29); the count is in release 1.3 instead.
- The lane cell goal, listed in `signoff/pending`.
- DRC: sign-off's deck judged 243 of the 360 windows of each release 1.3
  layout and of release 1.3.1's ECO, and 240 of release 1.4's ECO, over the
  ten seeds of run 26, with no violation (runs 32, 36 and 38), not the
  90% aimed at; the 117 windows not drawn lie mostly over macros, in the
  keep-out or at the die's edges and hold 2.3% of the cells. Release
  1.2.1's windows with changed nets were judged only on the default draw,
  and that release is not released.
- Two mutant survivors of release 1.2 (one visible only under a core reset
  shorter than the specified 40 ns, one equivalent), and the count's
  full-test mutant, which no legal stimulus reaches (verification record,
  section 2.4).

## Use

The test command is `make check`, which CI calls through `.ci/run`. It runs
the tool check, the model self-test, the generated-case check, the lane
proof chain, the function
checks of the sign-off command (lock, design, bench, coverage, mutants), the
four-state reset check, the flow through placement, the floorplan check,
equivalence and the early sign-off, and prints the number passed and failed.

| command | result |
|---|---|
| `make bench` | the eleven testbench runs, the RTL-only saturation run among them |
| `make final` | synthesis to GDS of the current RTL under `build/flow/`, about three minutes |
| `make scan-shift`, `make check-vt` | the project's own scan and Vt checks |
| `make handoff`, `make check-handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of the Vt ECO under `build/handoff/`, and their checks |
| `make cell-table`, `make synth-units` | placed cells by origin, synthesized cells by unit |
| `make picture-spares`, `make spare-plan`, `make check-spares` | the spare cells drawn on a DEF, their places written again from a first placement, and the plan's figures checked on a layout |
| `make lane-forms`, `make lane-forms-sim` | the lane sketches of run 24, by unit synthesis and against the release lane in simulation |
| `make model` | the Murphi protocol models (not in CI) |
| `make eco`, `make eco-leakage-floor` | the Vt leakage ECO under `build/eco/` and its leakage report, and the leakage of that layout with every cell in RVT |
| `make metal-base`, `make metal`, `make metal-repair` | release 1.2's base rebuilt from commit e70c337 under `build/base-1.2/`, the metal-only change of release 1.2.1 under `build/metal/`, and its third attempt's spare repair (run 29) |
| `make check-floorplan-metal`, `make metal-check-vt`, `make picture-metal` | the floorplan and Vt checks of the changed layout, and its spares drawn |
| `make lane-proof`, `make check-lane-cells` | the lane proof chain, and the lane cells against their goal |
| `make check-liberty` | the Liberty views against the block's own port timing |
| `make signoff` | release 1.4: both layouts, their sign-off runs, the project's checks (the SRAM path groups among them) and the hand-off views; it fails unless both say SIGNOFF PASS |
| `make hold-eco`, `make hold-error`, `make sram-paths`, `make hold-trace` | the routed hold repair on OpenROAD's extraction, each stage's hold timing against sign-off's, the SRAM clock offsets and path groups against their margins, and every hold buffer by cause |
| `make signoff-metal` | release 1.2.1's sign-off run and own checks, for the record |
| `make clock-skew`, `make power-share`, `make drc-windows` | the clock sinks and skew by clock, the replay count's power, and the DRC windows that sign-off runs judged |

The project needs the installed `signoff` command, which is its sign-off, the
ASAP7 platform of the open flow under `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, Yosys and Python 3. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are listed in
[tools/README.rst](tools/README.rst). `build/` may be a link to a cache
folder.

## Documents

- [doc/specification.rst](doc/specification.rst): function, formats, memory
  map, pipeline, clocks, resets, floorplan, timing budget and the RTL freeze.
- [doc/interface.rst](doc/interface.rst): ports, packets, ring frames,
  registers and outcomes where requests meet.
- [doc/integration.rst](doc/integration.rst): what the chip needs to place
  and connect the block.
- [doc/design_review.rst](doc/design_review.rst): review findings and fixes.
- [doc/eco_plan.rst](doc/eco_plan.rst): release 1.2.1's change plan as
  reviewed and as built, and its third attempt.
- [doc/protocol_check.rst](doc/protocol_check.rst): the Murphi models.
- [doc/verification.rst](doc/verification.rst): the testbench runs,
  coverage, mutants and the project's own checks.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
