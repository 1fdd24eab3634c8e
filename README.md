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

## Status

Three releases stand, each buildable from its commit.

- Release 1.0 is commit c93c267. A `make signoff` from a clean clone of it
  gave **SIGNOFF PASS** from the installed `signoff` command, with the
  release bars, for the closed layout (`signoff/lbm_engine.toml`) and its Vt
  leakage ECO (`signoff/lbm_engine_vt.toml`) (run 16).
- Release 1.1 is commit b94022a. It forms the lanes' force constants once
  in a shared unit, bounds the clock tree at 30 ps and repairs setup to a
  15 ps margin. It gave **SIGNOFF PASS** for both layouts from a clean
  clone with the release bars (run 20).
- Release 1.2 is commit e70c337. It has the same RTL, model and testbench
  as release 1.1 (no file under `rtl/`, `model/`, `tb/` or `tests/`
  changed since 6c0c526). It adds 56 islands of spare cells (1,176 spares
  and 112 tie cells) for fixes in the metal layers alone, and doubles the
  power rails on M2, which brings the static drop from 1.99% to 0.85%.
  A `make signoff` with the release bars from a clean clone of it gives
  **SIGNOFF PASS** for the closed layout and for the Vt ECO, in both modes
  at every corner, and the project's own and hand-off checks pass or fail
  only as listed (run 27).

Two items stand on the pending list, so release 1.2 is not fully closed:

- `lane_cells`: the lanes and their shared force unit take 21,381 cells in
  the unit build, 7.2% below release 1.0, against a goal of 15% (runs 18
  and 24). Per-node squares and a late population read were measured as
  sketches and do not reach it.
- `liberty_views` (a `tool:` row): the model writer makes four ring-input
  setup arcs at SS and three at TT up to 7.8 ps pessimistic, beyond the
  5 ps tolerance of `make check-liberty`, which stands in as the check. The
  integration notes, section 5.4, give the bounds by corner (run 23).

## Targets and results

The table gives each target of the specification against the measured
figure of release 1.2 (run 27, commit e70c337) beside release 1.1 (run 20,
commit b94022a). Release 1.0's figures are in run 16. "closed" and "ECO"
name the two configurations. Power, leakage, IR drop and the paths through
the SRAMs rest on the abstract, typical-only SRAM models and are estimates.

| target | limit or goal | 1.1 closed | 1.1 ECO | 1.2 closed | 1.2 ECO |
|---|---|---|---|---|---|
| setup, func, SS 0.63 V 100 C, 5% OCV | slack >= 0 at 833.3 ps; goal >= +26.2 ps | +31.1 ps | +26.6 ps | +47.2 ps | +35.4 ps |
| hold, func, FF | slack >= 0 | +6.8 ps | +6.8 ps | +6.7 ps | +7.8 ps |
| setup and hold, shift at 10 ns | slack >= 0 | +408.5 ps, +6.8 ps | +408.2 ps, +6.8 ps | +459.6 ps, +6.7 ps | +459.4 ps, +7.8 ps |
| sustained node interval, per step, worse of two porous samples | <= 5.0 cycles; goal 4.15 | 4.15 | 4.15 | 4.15 | 4.15 |
| sustained node interval, start to start | <= 5.0 cycles; goal 4.84 | 4.84 | 4.84 | 4.84 | 4.84 |
| conflict-free node interval | 4 cycles | 4 | same RTL | 4 | same RTL |
| index read to last population, conflict-free | <= 12 cycles | RTL assertion, never fired | same RTL | RTL assertion, never fired | same RTL |
| cells (estimate), synthesized and placed without taps | about 50,000 | 55,862, 60,992 | 55,862, 60,992 | 55,862, 62,185 with 1,288 spare and tie cells | same |
| collide-lane cells, unit build | goal <= 19,588 | 21,381 with the force unit (open) | same | 21,381 (open) | same |
| die area goal | 34,400 to 35,100 um2 | 35,027 um2 | 35,027 um2 | 35,027 um2 | 35,027 um2 |
| utilization, first placement; routed | check fails above 53.5% | 52.87%; 54.63% | same | 53.31%; 55.33% | same |
| TT leakage | reported; ECO goal <= 1.346 mW | 1.402 mW | 1.340 mW | 1.436 mW | 1.340 mW |
| static IR drop, worse rail | <= 2% per rail; goal <= 1.8% | 1.99% | 1.99% | 0.85% | 0.85% |
| power on the workload | goal < 90.94 mW | 90.00 mW | 89.66 mW | 90.69 mW | 90.14 mW |
| power: sequential, combinational, clock, SRAM | reported | 10.35, 7.08, 4.69, 67.89 mW | 10.22, 6.87, 4.68, 67.89 mW | 10.78, 7.31, 4.70, 67.91 mW | 10.56, 6.97, 4.69, 67.91 mW |
| clock skew over all registers; port registers to mean | port limit 30 ps | 26.2 ps; 11.7 ps | 26.2 ps; 11.7 ps | 32.2 ps; 16.3 ps | 32.2 ps; 16.3 ps |
| wire length | reported | 531 mm | 531 mm | 535 mm | 535 mm |
| SLVT share at closure; RVT share after recovery | <= 25%; >= 35% | 12.08% | 81.86% RVT | 15.92% | 83.38% RVT |
| spare cells | about 2% of placed cells | none | none | 1,176 in 56 islands, 112 tie cells, 147.8 um2 | same |
| DRC windows judged, no violation | 90% aimed at | 72 of 360 | 72 of 360 | 251 of 360 over ten seeds | 251 of 360 |
| keep-out, pin sides, macro tracks, chains, spares, layers | as specified | floorplan check passes | passes | passes | passes |
| coverage, lines and branches | >= 90% | 100%, 100% | same | 100%, 100% | same |
| mutants caught | 26/30, 14/20 | 29/30, 19/20 | same | 29/30, 19/20 | same |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | -- | built; Liberty setup off by up to 7.5 ps (open) | -- | built; Liberty setup off by up to 7.8 ps (tool, open) |

`LANES` is 5. Both 5 and 6 lanes give 4 cycles per node, and 5 comes nearer
the planned 50,000 cells. The difference from the estimate comes from the
pipelined lanes and what the layout adds, as the specification's section
8.1 shows; nothing was padded or cut. The power of release 1.2 is 0.69 mW
above release 1.1's on the closed layout. The spares themselves draw well
under 0.01 mW, and the rest follows from the repair after global routing,
which sized more cells on this layout (run 25).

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

Open:

- The lane cell goal and the Liberty setup offsets, both listed in
  `signoff/pending`; the second is the model writer's (a `tool:` row).
- Sign-off's DRC judged 251 of the 360 windows of each release 1.2 layout
  over ten seeds, with no violation (run 26), not the 90% aimed at. The
  draw favours windows with dense wiring, and 90% would take 29 more seeds
  a layout; 27 windows, mostly over macros, in the keep-out or holding fill
  alone, were never drawn by 105 seeds.
- Two mutant survivors (one visible only under a core reset shorter than
  the specified 40 ns, one equivalent), listed in the verification record.
- No metal-only fix has used the spares yet, so their reach is known only
  from the plan.

## Use

The test command is `make check`, which CI calls through `.ci/run`. It runs
the tool check, the model self-test, the generated-case check, the lane
proof chain, the function
checks of the sign-off command (lock, design, bench, coverage, mutants), the
four-state reset check, the flow through placement, the floorplan check,
equivalence and the early sign-off, and prints the number passed and failed.

| command | result |
|---|---|
| `make bench` | the ten testbench runs |
| `make final` | synthesis to GDS under `build/flow/`, about three minutes |
| `make scan-shift`, `make check-vt` | the project's own scan and Vt checks |
| `make handoff`, `make check-handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC under `build/handoff/`, and their checks |
| `make cell-table`, `make synth-units` | placed cells by origin, synthesized cells by unit |
| `make picture-spares`, `make spare-plan` | the spare islands drawn on a DEF, and their places written again from a first placement |
| `make lane-forms`, `make lane-forms-sim` | the lane sketches of run 24, by unit synthesis and against the release lane in simulation |
| `make model` | the Murphi protocol models (not in CI) |
| `make eco` | the Vt leakage ECO under `build/eco/` and its leakage report |
| `make lane-proof`, `make check-lane-cells` | the lane proof chain, and the lane cells against their goal |
| `make check-liberty` | the Liberty views against the block's own port timing |
| `make signoff` | both layouts, both sign-off runs, the project's checks and the hand-off views, about 50 minutes |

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
- [doc/protocol_check.rst](doc/protocol_check.rst): the Murphi models.
- [doc/verification.rst](doc/verification.rst): the testbench runs,
  coverage, mutants and the project's own checks.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
