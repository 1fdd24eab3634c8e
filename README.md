# lbm_engine

`lbm_engine` is the collide-and-stream engine of a lattice-Boltzmann accelerator for digital-rock permeability. Each engine advances a window of up to 192 fluid nodes of a D3Q19 lattice by one time step per start command, with pull streaming, in-place bounce-back and incompressible BGK collision under a body force. It is a flat ASAP7 hard macro at 1.2 GHz with eight 256x64 population banks and two 256x128 neighbor macros, fed by 128-bit AXI4-Stream ports and configured over a daisy-chained register ring. The chip holds 64 of them.

![routed layout](doc/images/routed.png)

The picture shows the routed leakage ECO layout of release 1.5.2 (run 44, `flow/picture.tcl` with `WIDTH=800` on the ECO DEF): the neighbor macros in the west centre, the population banks in a north and a south row with their pin channels, the collide lanes in the east half and the keep-out in the north-east corner. The floorplan is the same in every release.

## Targets and results

The table sets each target against release 1.5.2, the head's release, and release 1.5.1, the last one signed off before it. Release 1.5.2's figures are those of run 44 (record runs at commit c6eb162, release commit ba11823), and release 1.5.1's those of run 41, whose DEFs its release run (run 42) rebuilt byte for byte. Release 1.5.1's coverage and mutant figures are those of its RTL (run 39). Power, leakage, IR drop and the SRAM paths rest on the abstract, typical-only SRAM models and are estimates.

| target | limit or goal | 1.5.1 closed (run 41) | 1.5.1 ECO (run 41) | 1.5.2 closed (run 44) | 1.5.2 ECO (run 44) |
|---|---|---|---|---|---|
| core clock period | 833.3 ps (1.2 GHz) | 833.3 ps | 833.3 ps | 833.3 ps | 833.3 ps |
| setup slack, func, SS 0.63 V 100 C, 5% OCV | >= 0; goal >= +26.2 ps | +38.0 ps | +28.3 ps | +32.2 ps | +28.9 ps |
| hold slack, func, FF | >= 0 | +0.5 ps | +0.6 ps | +1.3 ps | +0.7 ps |
| setup and hold slack, shift at 10 ns | >= 0 | +453.2, +0.5 ps | +434.7, +0.6 ps | +411.7, +1.3 ps | +411.6, +0.7 ps |
| slew, worst at SS, TT, FF | at most 0.32 ns | 0.268, 0.173, 0.125 ns | 0.268, 0.173, 0.125 ns | 0.237, 0.165, 0.153 ns | 0.242, 0.165, 0.153 ns |
| clock pin slew, TT | at most 60 ps | 34.1 ps | 34.1 ps | 36.8 ps | 36.3 ps |
| clock skew over all registers; port registers to mean | port limit 30 ps; stage bound 28 ps at SS | 30.0; 9.4 ps (18.3 ps at the stage) | 30.0; 9.4 ps | 34.8; 11.9 ps (24.0 ps at the stage) | 34.8; 11.9 ps |
| power on the workload (estimate) | goal <= 73.69 mW | 72.246 mW | 71.890 mW | 72.355 mW | 72.048 mW |
| power: sequential, combinational, clock, SRAM (estimate) | reported | 10.52, 6.82, 4.67, 50.24 mW | 10.39, 6.59, 4.66, 50.24 mW | 10.56, 6.83, 4.75, 50.21 mW | 10.44, 6.65, 4.75, 50.21 mW |
| TT leakage (estimate) | reported; ECO goal <= 1.340 mW | 1.396 mW | 1.3365 mW | 1.385 mW | 1.3360 mW |
| static IR drop, worse rail (estimate) | <= 2% per rail; goal <= 1.8% | 0.65% | 0.65% | 0.66% | 0.66% |
| SRAM clock lead at sign-off, FF; input setup at SS (estimate) | leads at FF, SS, TT; margin 50.2 ps | 8.8 to 44.3 ps; 238.5 ps | 8.8 to 44.3 ps; 93.3 ps | 11.3 to 54.6 ps; 196.8 ps | 11.3 to 54.6 ps; 84.0 ps |
| cell area | goal <= 9,808 um2 | 9,541.47 um2 | same | 9,557.70 um2 | same |
| die area | 34,400 to 35,100 um2 | 35,027 um2 | 35,027 um2 | 35,027 um2 | 35,027 um2 |
| utilization, first placement; routed | check fails above 53.5% | 52.91%; 54.30% | same | 52.98%; 54.35% | same |
| cells (estimate), synthesized | about 50,000 | 52,819 | same | 53,078 | same |
| collide-lane cells, unit build | goal <= 19,588 | 21,479 (open) | same RTL | 20,027 (open) | same RTL |
| SLVT share at closure; RVT share after recovery | <= 25%; >= 35% | 12.88% SLVT | 3.68% SLVT, 81.88% RVT | 11.06% SLVT | 3.58% SLVT, 82.40% RVT |
| sustained node interval, per step, worse of two porous samples | <= 5.0 cycles; goal 4.15 | 4.15 | 4.15 | 4.15 | 4.15 |
| sustained node interval, start to start | <= 5.0 cycles; goal 4.84 | 4.79 | 4.79 | 4.79 | 4.79 |
| conflict-free node interval | 4 cycles | 4 | same RTL | 4 | same RTL |
| index read to last population, conflict-free | <= 12 cycles | RTL assertion, never fired | same RTL | as 1.5.1 | same RTL |
| SRAM clock edges | exactly the enabled cycles | RTL assertion, never fired | same RTL | as 1.5.1 | same RTL |
| cycles and replays of one step | at most 65,535 each | at most 29N + 35 and 24N - 5 for N nodes | same RTL | as 1.5.1 | same RTL |
| results of the step last seen done, read after the next start | every read (interface section 3.2) | not held: the next step's results could be read | same RTL | `results` run passes | same RTL |
| hold buffers; of them not needed at sign-off | goal <= 500; <= 50 | 206; 8 | as closed | 240; 9 | as closed |
| spares: tap spares within 5 um; flops within 40 um of the control registers | all; at least 64 | 23 of 23; 76 | same | 21 of 21; 82 | same |
| DRC windows judged, no violation | 90% aimed at | default draw | 239 of 360 over ten seeds (run 42) | default draw | 238 of 360 over ten seeds (run 45) |
| keep-out, pin sides, macro tracks, chains, layers | as specified | passes | passes | passes | passes |
| coverage, lines and branches | >= 90% | 100%, 100% | same RTL | 100%, 100% (run 44) | same RTL |
| mutants caught, all; control | 26/30, 14/20 | 29/30, 18/20 | same RTL | 29/30, 18/20 (run 44) | same RTL |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | -- | built and checked; Liberty within 3.40 ps | -- | built and checked; Liberty within 3.71 ps |
| wire length | reported | 531 mm | 531 mm | 532 mm | 532 mm |
| routing congestion, centre band; any gcell over capacity | reported | 40.3% of tracks; none (map: doc/images/congestion_1_5_1.png) | -- | 39.0% of tracks; none (map: doc/images/congestion_1_5_2.png) | -- |

`LANES` is 5. Both 5 and 6 lanes give 4 cycles per node, and 5 comes nearer the planned 50,000 cells. The cell count exceeds the estimate because of the pipelined lanes and what the layout adds, as the specification's section 8.1 shows.

## Status

The head is release 1.5.2, a full-layer revision of release 1.5.1 for one RTL fix: MOMENTUM and STEP_CYCLES are copied from the core at each STATUS read that finds done set and hold the results of the step that the host last saw done, so that the host loop of specification section 5.5 reads every step's results however soon the next step ends (interface section 3.2). The testbench's `results` run fails on the RTL before the fix and passes on it, and both layouts were built anew from the mended netlist with the spare places planned again (run 44). Releases 1.0, 1.1, 1.2, 1.3.1, 1.5, 1.5.1 and 1.5.2 are signed off. Each release below is rebuilt from its commit. Each release's changes, sign-off and figures are given in the [release notes](doc/release_notes.rst).

| release | commit | status |
|---|---|---|
| 1.0 | c93c267 | **SIGNOFF PASS** for both layouts (run 16) |
| 1.1 | b94022a | **SIGNOFF PASS** for both layouts (run 20) |
| 1.2 | e70c337 | **SIGNOFF PASS** for both layouts (run 27) |
| 1.2.1 | 37153e3 | not signed off, slew limit missed after three attempts (runs 28 and 29) |
| 1.3 | 26f7cbb | not signed off as a whole, closed layout passes, ECO misses a leakage goal below the all-RVT floor (run 31) |
| 1.3.1 | 9ce2e7c | **SIGNOFF PASS** for both layouts (run 37) |
| 1.4 | 209a0b9 | not signed off as a whole, ECO passes, closed layout 25 uW over its power goal (run 38) |
| 1.5 | 2d09ebf | **SIGNOFF PASS** for both layouts with the release bars (run 40); the first-placement utilization and tap spare misses are listed |
| 1.5.1 | a936ecc | **SIGNOFF PASS** for both layouts with the release bars (run 42) |
| 1.5.2 | ba11823 | **SIGNOFF PASS** for both layouts with the release bars (run 45) |

## Closed and open

Closed: the specification and interface specification, the protocol check of the bank arbitration, the reference and cycle models, the full-size RTL with the replay count and the SRAM clock gates, the testbench with full coverage and two porous workload samples, the constraints for both modes, the flow from synthesis to GDS with its content-stamped stages, the SRAM clock lead through the gates, the register skew bound and the routed hold repair, the frozen 1.6:1 outline, the spare plan, the M2 rails with the IR goal, the Vt leakage ECO with its own sign-off configuration and margins derived from measured differences to sign-off (runs 33, 35, 38 and 39), the hand-off views with their checks, the Liberty views within the check's tolerance, the lane proof chain, the bound on one step's cycles and replays (verification record, section 2.4), the hold buffer trace with its goals, the routing congestion map, the integration notes, the design review findings, the result registers held for the host with the `results` run, the stream port's coverage exclusion narrowed to the state case's default arm (run 44), the port rules and a latency bound for every crossing (interface sections 2 and 3, specification sections 5.5, 5.6, 6.2 and 6.3), and releases 1.0, 1.1, 1.2, 1.3.1, 1.5, 1.5.1 and 1.5.2. Release 1.5 meets its power goal (72.961 mW against 73.69), the setup, cell area, interval and IR goals, the hold buffer goals (261 and 18 against 500 and 50), the SRAM lead at every corner, the skew bound (19.5 ps against 28 at the clock tree stage) and the ECO's leakage goal (1.3304 mW against 1.340) (run 39). Release 1.4's power goal and the unbounded skew of finding C8 are closed by it. Release 1.5.1 closes release 1.5's two floorplan misses: the first placement fills 52.91% against 53.5%, and all 23 tap spares stand within 5 um of their groups, with every goal of release 1.5 met (run 41). Release 1.5.2 meets every goal of release 1.5.1 on the mended netlist: 72.355 mW, +32.2 ps closed and +28.9 ps on the ECO, 9,557.70 um2, 240 hold buffers with 9 not needed, 21 of 21 tap spares within 5 um, and an ECO TT leakage of 1.3360 mW (run 44).

Open:

- Release 1.6, the compact derivative `lbm_engine_compact` (`VARIANT=compact`, specification section 11). Its layouts carry the RTL from before the result-register fix: they were built at commit 14430aa, where its first floorplan, a 219.024 x 136.890 um die of 29,982 um2, closes with no overflow, and both of its layouts pass sign-off at 72.878 and 72.496 mW, +40.1 and +26.7 ps, with the ECO at 1.3345 mW on margins measured on the derivative (run 43). At the head only its early checks take the mended netlist, with its spare places planned again (`make compact-early`, 172 s, run 44). Its layouts on the mended netlist, hold trace, hand-off views, scan shift run, DRC seeds and release run are still to come.

- Release 1.3's ECO leakage goal of 1.299 mW, below the all-RVT floor of the layout (run 31). Release 1.3.1 replaces it by release 1.2's 1.340 mW.
- Release 1.2.1's slew misses (runs 28 and 29). The replay count is in release 1.3 instead.
- The lane cell goal.
- Sign-off's DRC deck judges only part of the 360 windows over ten seeds, not the 90% aimed at (runs 32, 36, 38, 40, 42 and 45). The windows not drawn lie mostly over macros, in the keep-out or at the die's edges.
- Two mutant survivors of release 1.2 (one visible only under a core reset shorter than the specified 40 ns, one equivalent), and the count's full-test mutant, which no legal stimulus reaches (verification record, section 2.4).
- The ECO's hold margin of 4.3 ps is below the largest difference of its own timing against sign-off on release 1.5.2, 7.20 ps, found on an endpoint with 58.55 ps of slack; on the endpoints under 30 ps at sign-off it holds (run 44).
- The `results` run's one-node loop shows the fault that it guards against only for steps that end about three ring cycles before the MOMENTUM read; its 192-node window shows it in every round (verification record, section 2.6).
- The SRAM clock gating saving rests on the abstract SRAM model, which charges its full clock energy on every edge (integration notes, section 4).

The pending list (`signoff/pending`) holds three rows:

- `lbm_engine_metal:electrical:slew/*`: release 1.2.1 has 168 pins over 0.32 ns at SS and 35 at TT (run 28), and 67 and 17 after its third attempt (run 29).
- `lbm_engine_metal:clocks:slew/*`: one new ring-clock flop of release 1.2.1 slews 60.9 ps at TT against 60 ps (run 28), and 61.4 ps after the third attempt (run 29).
- `lane_cells`: the lanes and their shared force unit take 20,027 cells in the unit build of release 1.5.2 (run 44), 13.1% below release 1.0, against a goal of 15% (19,588 cells); the same lane text took 21,479 in releases 1.5 and 1.5.1 (runs 40 and 41), 21,493 in releases 1.2.1 to 1.4 and 21,381 in releases 1.1 and 1.2 (runs 18, 24 and 28).

## How to use

The test command is `make check`, which CI calls through `.ci/run`. It runs the tool check, the model self-test, the generated-case check, the lane proof chain, the function checks of the sign-off command (lock, design, bench, coverage, mutants), the four-state reset check, the flow through placement, the floorplan and spare checks, equivalence and the early sign-off, and prints the number passed and failed.

| command | result |
|---|---|
| `make bench` | the twelve testbench runs, the RTL-only saturation run among them |
| `make final` | synthesis to GDS of the current RTL under `build/flow/`, about three minutes |
| `make eco`, `make eco-leakage-floor` | the Vt leakage ECO under `build/eco/` and its leakage report, and the leakage of that layout with every cell in RVT |
| `make signoff` | both layouts, their sign-off runs, the project's own checks (the SRAM path groups among them) and the hand-off views; it fails unless both say SIGNOFF PASS |
| `make signoff SIGNOFF_ARGS=--release` | the same with the release bars, run from a clean clone beside the locked files; `--record` renews `runs/signoff.csv` |
| `make handoff`, `make check-handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of the Vt ECO under `build/handoff/`, and their checks |
| `make check-liberty` | the Liberty views against the block's own port timing |
| `make scan-shift`, `make check-vt`, `make check-spares` | the project's own scan, Vt and spare checks |
| `make spare-plan`, `make picture-spares` | the spare places written again from a first placement, and the spares drawn on a DEF |
| `make lane-proof`, `make check-lane-cells` | the lane proof chain, and the lane cells against their goal |
| `make lane-forms`, `make lane-forms-sim` | the lane sketches of run 24, by unit synthesis and against the release lane in simulation |
| `make model` | the Murphi protocol models (not in CI) |
| `make hold-eco`, `make hold-error`, `make sram-paths`, `make hold-trace` | the routed hold repair, each stage's hold timing against sign-off's, the SRAM path groups against their margins, and every hold buffer by cause |
| `make cell-table`, `make synth-units`, `make clock-skew`, `make power-share`, `make drc-windows` | cells by origin and by unit, skew by clock, the replay count's power, and the DRC windows that sign-off runs judged |
| `make congestion` | the routing congestion map of the closed layout and its use of tracks by layer and region |

Release 1.2.1's metal-only change (`make metal-base`, `make metal`, `make signoff-metal` and their checks, `eco/metal.mk`) stays in the tree outside the build and CI; it rebuilds release 1.2's base from commit e70c337 and runs at commit 37153e3, as the [release notes](doc/release_notes.rst) give. Release 1.5.2 needs no ECO or metal change beyond the Vt ECO of every release. `make help` lists every target.

The project needs the installed `signoff` command, which is its sign-off. A layout is signed off only when that command prints SIGNOFF PASS for it. The project also needs the ASAP7 platform of the open flow under `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Yosys and Python 3. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in [tools/README.rst](tools/README.rst). `build/` may be a link to a cache folder.

## Documents

- [doc/specification.rst](doc/specification.rst): function, formats, memory map, pipeline, clocks, resets, floorplan, timing budget and the RTL freeze.
- [doc/interface.rst](doc/interface.rst): ports, packets, ring frames, registers and outcomes where requests meet.
- [doc/integration.rst](doc/integration.rst): what the chip needs to place and connect the block.
- [doc/release_notes.rst](doc/release_notes.rst): each release's changes, sign-off and figures.
- [doc/design_review.rst](doc/design_review.rst), [doc/eco_plan.rst](doc/eco_plan.rst), [doc/protocol_check.rst](doc/protocol_check.rst), [doc/verification.rst](doc/verification.rst): review findings, release 1.2.1's change plan, the Murphi models, and the testbench runs with the project's own checks.
- [runs/](runs/): the table of runs and a record of each run that decided something.
