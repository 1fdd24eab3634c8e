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

The picture shows the routed leakage ECO layout of release 1.1 (run 20,
`flow/picture.tcl` with `WIDTH=800` on the ECO DEF): the neighbor macros
in the west centre, the population banks in a north and a south row with
their pin channels, the collide lanes in the east half and the keep-out in
the north-east corner. Release 1.0 has the same floorplan.

## Status

Two releases stand. Release 1.0 is commit c93c267: a `make signoff` from a
clean clone of it (run 16) gave **SIGNOFF PASS** from the installed
`signoff` command, with the release bars, for the closed layout
(`signoff/lbm_engine.toml`) and its Vt leakage ECO
(`signoff/lbm_engine_vt.toml`).

Release 1.1 is commit b94022a. It forms the collide lanes' force constants
once in a shared unit, bounds the clock tree at 30 ps, repairs setup to a
15 ps margin and keeps clock buffers between the supply crossings of their
rows. A `make signoff` with the release bars from a clean clone of it
gives **SIGNOFF PASS** for the closed layout and for the Vt ECO, in both
modes at every corner (run 20).
Two items stand on the pending list, so release 1.1 is not fully closed:

- `lane_cells`: the lanes and their shared force unit take 21,381 cells in
  the unit build, 7.2% below release 1.0, against a goal of 15% (run 18).
- `liberty_views`: the setup arcs of the hand-off views differ from the
  block's own timing by up to 7.6 ps against a tolerance of 5 ps, because
  the view writer takes a fixed offset for some capture registers (run 22).

## Targets and results

The table gives each target of the specification against the measured
figure of release 1.1 (run 20, commit b94022a) beside release 1.0 (run 16, commit
c93c267). "closed" and "ECO" name the two configurations. Power, leakage,
IR drop and the paths through the SRAMs rest on the abstract, typical-only
SRAM models and are estimates.

| target | limit | 1.0 closed | 1.0 ECO | 1.1 closed | 1.1 ECO |
|---|---|---|---|---|---|
| setup, func, SS 0.63 V 100 C, 5% OCV | slack >= 0 at 833.3 ps | +26.2 ps | +20.1 ps | +31.1 ps | +26.6 ps |
| hold, func, FF | slack >= 0 | +7.9 ps | +8.5 ps | +6.8 ps | +6.8 ps |
| setup and hold, shift at 10 ns | slack >= 0 | +396.9 ps, +7.9 ps | +396.9 ps, +8.5 ps | +408.5 ps, +6.8 ps | +408.2 ps, +6.8 ps |
| sustained node interval, per step, worse of two porous samples | <= 5.0 cycles | 4.15 | 4.15 | 4.15 | 4.15 |
| sustained node interval, start to start | <= 5.0 cycles | 4.84 | 4.84 | 4.84 | 4.84 |
| conflict-free node interval | 4 cycles | 4 | same RTL | 4 | same RTL |
| index read to last population, conflict-free | <= 12 cycles | RTL assertion, never fired | same RTL | RTL assertion, never fired | same RTL |
| cells (estimate), synthesized and placed without taps | about 50,000 | 56,883, 62,390 | 56,883, 62,390 | 55,862, 60,992 | 55,862, 60,992 |
| collide-lane cells, unit build | 1.1 goal <= 19,588 | 23,045 | same | 21,381 with the force unit (open) | same |
| die area goal | 34,400 to 35,100 um2 | 35,027 um2 | 35,027 um2 | 35,027 um2 | 35,027 um2 |
| utilization, routed (sign-off) | reported | 55.43% | 55.43% | 54.63% | 54.63% |
| TT leakage | reported; ECO goal | 1.400 mW | 1.348 mW | 1.402 mW | 1.340 mW |
| static IR drop | <= 2% per rail | 1.54% | 1.54% | 1.99% | 1.99% |
| power on the workload | 1.1 goal < 90.94 mW | 90.94 mW | 90.64 mW | 90.00 mW | 89.66 mW |
| power: sequential, combinational, clock, SRAM | reported | 10.89, 7.01, 5.17, 67.86 mW | 10.78, 6.83, 5.17, 67.86 mW | 10.35, 7.08, 4.69, 67.89 mW | 10.22, 6.87, 4.68, 67.89 mW |
| clock skew over all registers; port registers to mean | port limit 30 ps | 41.8 ps; 9.2 ps | 41.8 ps; 9.3 ps | 26.2 ps; 11.7 ps | 26.2 ps; 11.7 ps |
| wire length | reported | 549 mm | 549 mm | 531 mm | 531 mm |
| SLVT share at closure; RVT share after recovery | <= 25%; >= 35% | 11.36% | 81.45% RVT | 12.08% | 81.86% RVT |
| outline | 1.6:1 at 53% | 236.736 x 147.96 um, 53.45% at first placement | same | same die, 52.87% at first placement | same |
| keep-out, pin sides, macro tracks, chains, layers | as specified | floorplan check passes | passes | passes | passes |
| coverage, lines and branches | >= 90% | 100%, 100% | same | 100%, 100% | same |
| mutants caught | 26/30, 14/20 | 29/30, 19/20 | same | 29/30, 19/20 | same |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | -- | built and checked | -- | built; Liberty setup off by up to 7.6 ps (open) |

`LANES` is 5. Both 5 and 6 lanes give 4 cycles per node, and 5 comes nearer
the planned 50,000 cells. The difference from the estimate comes from the
pipelined lanes and what the layout adds, as the specification's section
8.1 shows; nothing was padded or cut.

## Closed and open

Closed: the specification and interface specification, the protocol check of
the bank arbitration, the reference and cycle models, the full-size RTL, the
testbench with full coverage and two porous workload samples, the
constraints for both modes, the flow from synthesis to GDS with its
content-stamped stages and the routed hold repair, the frozen 1.6:1
outline, the Vt leakage ECO with its own sign-off configuration, the
hand-off views with their checks, the integration notes, release 1.0, the
shared force unit of the lanes with its proof chain (`make lane-proof`),
the comparison of the Liberty views with the block's timing (`make
check-liberty`), the worst paths in each timing record, and the cause of
the clock-skew rise of release 1.0 (run 17, no slack cost).

Open:

- The lane cell goal of release 1.1 (7.2% of 15%) and the Liberty setup
  offsets of its views, both listed in `signoff/pending`.
- Sign-off's DRC has judged 271 and 267 of the 360 windows of release 1.0's
  closed and ECO layouts over further seeds, not the 90% aimed at (run 21);
  release 1.1's layouts were judged on their default draw only.
- Two mutant survivors (one visible only under a core reset shorter than
  the specified 40 ns, one equivalent), listed in the verification record.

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
