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

The picture shows the routed leakage ECO layout of release 1.2 (run 27,
`flow/picture.tcl` with `WIDTH=800` on the ECO DEF): the neighbor macros
in the west centre, the population banks in a north and a south row with
their pin channels, the collide lanes in the east half and the keep-out in
the north-east corner. The floorplan is the same in every release. The
spare-cell islands of release 1.2 are drawn below in red, with their tie
cells in blue (`make picture-spares` on the ECO DEF).

![spare islands](doc/images/spares.png)

Release 1.2.1 makes the replay count in the metal layers of that base. The
picture below marks in yellow the 523 spares that it uses, in 45 of the 56
islands, with the spares left in red (`make picture-metal`, run 28).

![spares of the metal change](doc/images/metal.png)

## Status

Three releases stand, each buildable from its commit, and a fourth is made
but not signed off.

- Release 1.0 is commit c93c267. A `make signoff` from a clean clone of it
  gave **SIGNOFF PASS** from the installed `signoff` command, with the
  release bars, for the closed layout (`signoff/lbm_engine.toml`) and its Vt
  leakage ECO (`signoff/lbm_engine_vt.toml`) (run 16).
- Release 1.1 is commit b94022a. It forms the lanes' force constants once
  in a shared unit, bounds the clock tree at 30 ps and repairs setup to a
  15 ps margin. It gave **SIGNOFF PASS** for both layouts from a clean
  clone with the release bars (run 20).
- Release 1.2 is commit e70c337. It adds 56 islands of spare cells (1,176
  spares and 112 tie cells) for fixes in the metal layers alone, and
  doubles the power rails on M2, which brings the static drop from 1.99% to
  0.85%. A `make signoff` with the release bars from a clean clone of it
  gives **SIGNOFF PASS** for the closed layout and for the Vt ECO, in both
  modes at every corner (run 27).
- Release 1.2.1 adds the replay count to STEP_CYCLES: bits 31:16 count the
  step's cycles in which the bank arbiter replayed a read after a conflict
  (specification section 5.6, interface specification section 3.2). The
  change is made in the metal and via layers of release 1.2's Vt ECO
  layout alone, which `make metal` rebuilds from commit e70c337, from 523
  of its spares; no cell is added, removed, moved or given another master
  (`signoff/lbm_engine_metal.toml`, `[frozen]`). Its sign-off (run 28,
  commit 37153e3) gives **SIGNOFF OPEN**: 27 checks pass, among them setup
  and hold in both modes at every corner, equivalence with the new RTL,
  crossings, DRC on the default draw, LVS and the frozen base, and two stay
  open (below). Release 1.2.1 is therefore not signed off.

Four items stand on the pending list:

- `lbm_engine_metal:electrical`: the metal change misses the 0.32 ns slew
  limit on 168 pins at SS and 35 at TT (FF passes). Every spare has the
  smallest drive, and the new flops, two to an island, spread the change
  over 45 islands (run 28 says what the next base's spare plan must change).
- `lbm_engine_metal:clocks`: one new ring-clock flop's clock pin slews
  60.9 ps at TT against 60.
- `lane_cells`: the lanes and their shared force unit take 21,381 cells in
  the unit build of release 1.2 and 21,493 in that of release 1.2.1, 7.2%
  and 6.7% below release 1.0, against a goal of 15% (runs 18, 24 and 28).
- `liberty_views` (a `tool:` row): the model writer makes four ring-input
  setup arcs at SS and three at TT up to 7.8 ps pessimistic, beyond the
  5 ps tolerance of `make check-liberty`, which stands in as the check. The
  integration notes, section 5.4, give the bounds by corner (run 23).

## Targets and results

The table gives each target of the specification against the measured
figure of release 1.2 (run 27, commit e70c337) and of release 1.2.1's metal
change (run 28, commit 37153e3). Release 1.1's figures are in run 20 and
release 1.0's in run 16. "closed" and "ECO" name release 1.2's two
configurations. Power, leakage, IR drop and the paths through
the SRAMs rest on the abstract, typical-only SRAM models and are estimates.

| target | limit or goal | 1.2 closed | 1.2 ECO | 1.2.1 metal change |
|---|---|---|---|---|
| setup, func, SS 0.63 V 100 C, 5% OCV | slack >= 0 at 833.3 ps; goal >= +26.2 ps | +47.2 ps | +35.4 ps | +34.9 ps |
| hold, func, FF | slack >= 0 | +6.7 ps | +7.8 ps | +7.8 ps |
| setup and hold, shift at 10 ns | slack >= 0 | +459.6 ps, +6.7 ps | +459.4 ps, +7.8 ps | +243.0 ps, +7.8 ps |
| sustained node interval, per step, worse of two porous samples | <= 5.0 cycles; goal 4.15 | 4.15 | 4.15 | 4.15 |
| sustained node interval, start to start | <= 5.0 cycles; goal 4.84 | 4.84 | 4.84 | 4.79 |
| conflict-free node interval | 4 cycles | 4 | same RTL | 4 |
| index read to last population, conflict-free | <= 12 cycles | RTL assertion, never fired | same RTL | RTL assertion, never fired |
| cells (estimate), synthesized and placed without taps | about 50,000 | 55,862, 62,185 with 1,288 spare and tie cells | same | 55,764 synthesized; the 1.2 base's 62,185 placed |
| collide-lane cells, unit build | goal <= 19,588 | 21,381 (open) | same | 21,493 (open) |
| die area goal | 34,400 to 35,100 um2 | 35,027 um2 | 35,027 um2 | 35,027 um2 |
| utilization, first placement; routed | check fails above 53.5% | 53.31%; 55.33% | same | base's; 55.33% |
| TT leakage | reported; ECO goal <= 1.346 mW | 1.436 mW | 1.340 mW | 1.340 mW |
| static IR drop, worse rail | <= 2% per rail; goal <= 1.8% | 0.85% | 0.85% | 0.85% |
| power on the workload | goal < 90.94 mW | 90.69 mW | 90.14 mW | 90.44 mW |
| power: sequential, combinational, clock, SRAM | reported | 10.78, 7.31, 4.70, 67.91 mW | 10.56, 6.97, 4.69, 67.91 mW | 10.68, 7.09, 4.77, 67.91 mW |
| clock skew over all registers; port registers to mean | port limit 30 ps | 32.2 ps; 16.3 ps | 32.2 ps; 16.3 ps | 38.0 ps; 16.4 ps |
| wire length | reported | 535 mm | 535 mm | 558.5 mm |
| SLVT share at closure; RVT share after recovery | <= 25%; >= 35% | 15.92% | 83.38% RVT | 3.14% SLVT, 83.38% RVT |
| spare cells | about 2% of placed cells | 1,176 in 56 islands, 112 tie cells, 147.8 um2 | same | 523 used in 45 islands, 653 left |
| DRC windows judged, no violation | 90% aimed at | 251 of 360 over ten seeds | 251 of 360 | 72 of 360 (default draw) |
| keep-out, pin sides, macro tracks, chains, spares, layers | as specified | passes | passes | passes |
| coverage, lines and branches | >= 90% | 100%, 100% | same | 100%, 100% |
| mutants caught | 26/30, 14/20 | 29/30, 19/20 | same | 29/30, 18/20 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | -- | built; Liberty setup off by up to 7.8 ps (tool, open) | built and checked from the metal change |
| slew, SS / TT / FF | at most 0.32 ns | passes | passes | 168 / 35 / 0 pins over (open) |
| clock slew at register pins, TT | at most 60 ps | passes | passes | 60.9 ps at one pin (open) |

`LANES` is 5. Both 5 and 6 lanes give 4 cycles per node, and 5 comes nearer
the planned 50,000 cells. The difference from the estimate comes from the
pipelined lanes and what the layout adds, as the specification's section
8.1 shows; nothing was padded or cut. The power of release 1.2 is 0.69 mW
above release 1.1's on the closed layout. The spares themselves draw well
under 0.01 mW, and the rest follows from the repair after global routing,
which sized more cells on this layout (run 25). The metal change of
release 1.2.1 draws 0.30 mW more than its base, with the same leakage;
its 55 new registers and the cones, buffers and repeaters on spares add
23.5 mm of wire (run 28).

## Closed and open

Closed: the specification and interface specification, the protocol check of
the bank arbitration, the reference and cycle models, the full-size RTL, the
testbench with full coverage and two porous workload samples, the
constraints for both modes, the flow from synthesis to GDS with its
content-stamped stages and the routed hold repair, the frozen 1.6:1
outline, the Vt leakage ECO with its own sign-off configuration, the
hand-off views with their checks, the integration notes, releases 1.0 and
1.1, the shared force unit of the lanes with its proof chain (`make
lane-proof`), the comparison of the Liberty views with the block's timing
(`make check-liberty`) and the split of its offsets (run 23), the spare-cell
plan and islands (specification section 8.2), the M2 rails with the IR
goal, and the review findings of release 1.1 (design review section 6).
For release 1.2.1: the replay count's definition, RTL, models and bench
checks, the review of its plan (design review section 7) and the
metal-only change stage (`make metal`), whose result meets setup and hold
in both modes at every corner, proves equal to the new RTL, keeps the base
layers, ports, pins and outline of release 1.2, and passes the scan-shift,
floorplan, Vt and hand-off checks.

Open:

- Release 1.2.1's slew misses (168 pins at SS, 35 at TT) and one ring
  clock pin at 60.9 ps against 60, listed in `signoff/pending`; run 28
  gives the cause and what the next base's spare plan must change.
- The lane cell goal and the Liberty setup offsets, both listed in
  `signoff/pending`; the second is the model writer's (a `tool:` row).
- Sign-off's DRC judged 251 of the 360 windows of each release 1.2 layout
  over ten seeds, with no violation (run 26), not the 90% aimed at. The
  draw favours windows with dense wiring, and 90% would take 29 more seeds
  a layout; 27 windows, mostly over macros, in the keep-out or holding fill
  alone, were never drawn by 105 seeds.
- Two mutant survivors (one visible only under a core reset shorter than
  the specified 40 ns, one equivalent), listed in the verification record,
  and in release 1.2.1 a third in the count's full test, which only the
  forced saturation run of the RTL bench reaches; sign-off's bench may not
  reach inside the design.
- DRC of release 1.2.1 was judged on the default draw (72 of 360 windows)
  only, not on every window that holds a changed net; the router reported
  no violation on the change.
- The release run of release 1.2.1 (`make signoff SIGNOFF_ARGS=--release`
  from a clean clone of 297b469) rebuilt the base and the change byte for
  byte and gave SIGNOFF FAIL with 28 checks passed, failing only on the two
  open slew items, which the release bars refuse (run 28).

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
| `make final` | synthesis to GDS of the current RTL under `build/flow/`, about three minutes (a full layout, not the metal change) |
| `make scan-shift`, `make check-vt` | the project's own scan and Vt checks |
| `make handoff`, `make check-handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of the metal change under `build/handoff/`, and their checks |
| `make cell-table`, `make synth-units` | placed cells by origin, synthesized cells by unit |
| `make picture-spares`, `make spare-plan` | the spare islands drawn on a DEF, and their places written again from a first placement |
| `make lane-forms`, `make lane-forms-sim` | the lane sketches of run 24, by unit synthesis and against the release lane in simulation |
| `make model` | the Murphi protocol models (not in CI) |
| `make eco` | the Vt leakage ECO under `build/eco/` and its leakage report |
| `make metal-base`, `make metal` | release 1.2's base rebuilt from commit e70c337 under `build/base-1.2/`, and the metal-only change of release 1.2.1 under `build/metal/` |
| `make check-floorplan-metal`, `make metal-check-vt`, `make picture-metal` | the floorplan and Vt checks of the changed layout, and its spares drawn |
| `make lane-proof`, `make check-lane-cells` | the lane proof chain, and the lane cells against their goal |
| `make check-liberty` | the Liberty views against the block's own port timing |
| `make signoff` | release 1.2.1: the base and the metal change, their sign-off run, the project's checks and the hand-off views; it fails unless sign-off says SIGNOFF PASS |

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
  reviewed and as built.
- [doc/protocol_check.rst](doc/protocol_check.rst): the Murphi models.
- [doc/verification.rst](doc/verification.rst): the testbench runs,
  coverage, mutants and the project's own checks.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
