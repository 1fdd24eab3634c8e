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

The picture shows the routed block (run 14): the neighbor macros in the west
centre, the population banks in a north and a south row with their pin
channels, the collide lanes in the east half and the keep-out in the
north-east corner.

## Status

The routed block gives **SIGNOFF PASS** from the installed `signoff`
command on the 1.6:1 outline (run 14, flow of commit 0056ec1, record in
commit ba07aee), in both modes and at every corner, and the project's own
checks pass on it. The leakage ECO and the release are open.

## Targets and results

The table gives each target of the specification against the measured
figure. Unless a row says otherwise the figure comes from the whole sign-off
run 14 (commit 0056ec1). Power, IR drop and the paths through the SRAMs rest
on the abstract, typical-only SRAM models and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| setup, func, SS 0.63 V 100 C, 5% OCV | slack >= 0 at 833.3 ps | +26.2 ps | run 14 |
| hold, func, FF | slack >= 0 | +7.9 ps | run 14 |
| setup and hold, shift at 10 ns | slack >= 0 | +396.9 ps, +7.9 ps | run 14 |
| sustained node interval, per step, worse of two porous samples | <= 5.0 cycles | 4.15 (89% and 26% porosity) | bench `workload`, run 14 |
| sustained node interval, start to start | <= 5.0 cycles | 4.84 | bench `workload`, run 14 |
| conflict-free node interval | 4 cycles | 4 (283 to 539 cycles from 64 to 128 nodes) | bench `conflict_free`, 8908a93 |
| index read to last population, conflict-free | <= 12 cycles | RTL assertion, never fired | bench, run 14 |
| cells (estimate) | about 50,000 | 56,883 synthesized, 62,390 placed and 5,484 taps | run 14; split in the specification, section 8.1 |
| outline | 1.6:1 at 53% | die 236.736 x 147.96 um (1.6000), 53.45% at first placement | `make check-floorplan-routed`, run 14 |
| die area goal | 34,400 to 35,100 um2 | 35,027 um2 | run 14 |
| SLVT share at closure | <= 25% | 11.4% | `make check-vt`, run 14 |
| RVT share after recovery | >= 35% | 68.7% before the ECO | `make check-vt`, run 14 |
| static IR drop | <= 2% per rail | 1.54%, estimate | run 14 |
| power on the workload | reported | 90.9 mW (1.40 mW leakage at TT), estimate | run 14 |
| port registers to mean clock arrival | 30 ps | 9.2 ps (skew over all registers 41.8 ps) | run 14 |
| keep-out, pin sides, macro tracks, chains, layers | as specified | floorplan check passes | `make check-floorplan-routed`, run 14 |
| scan shift through eight chains | intact | 0 of 15,354 bits wrong | `make scan-shift`, run 14 |
| coverage, lines and branches | >= 90% | 100%, 100% | run 14 |
| mutants caught | 26/30, 14/20 | 29/30, 19/20 | run 14 |

`LANES` is 5. Both 5 and 6 lanes give 4 cycles per node, and 5 comes nearer
the planned 50,000 cells (57,267 against 59,877 at the first synthesis).
The difference from the estimate comes from the pipelined lanes and what
the layout adds, as the specification's section 8.1 shows; nothing was
padded or cut.

## Closed and open

Closed: the specification and interface specification, the protocol check of
the bank arbitration, the reference and cycle models, the full-size RTL, the
testbench with full coverage and a second, 26% porous workload sample, the
constraints for both modes, the flow from synthesis to GDS with its
content-stamped stages and the routed hold repair, the whole sign-off in
both modes, the scan shift, Vt and floorplan checks, the frozen 1.6:1
outline, and the hand-off views with their checks (`make handoff
check-handoff`).

Open: the Vt-swap leakage ECO and its TT leakage report, the release, and
two mutant survivors and two unexplained gate-simulation failures of earlier
runs, all listed in the verification record and in `signoff/pending`.

## Use

The test command is `make check`, which CI calls through `.ci/run`. It runs
the tool check, the model self-test, the generated-case check, the function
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
| `make signoff` | the whole sign-off run, about 20 minutes |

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
