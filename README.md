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

The picture shows the routed leakage ECO layout of release 1.0 (run 16): the
neighbor macros in the west centre, the population banks in a north and a
south row with their pin channels, the collide lanes in the east half and
the keep-out in the north-east corner.

## Status

Release 1.0 is commit c93c267. A `make signoff` from a clean clone of it
(run 16) gives **SIGNOFF PASS** from the installed `signoff` command, with
the release bars, for both the closed layout (`signoff/lbm_engine.toml`)
and its Vt leakage ECO (`signoff/lbm_engine_vt.toml`), in both modes and at
every corner. The project's own checks pass on both layouts, and the
hand-off views of the ECO database are built and checked. Nothing stands on
the pending list.

## Targets and results

The table gives each target of the specification against the measured
figure. Every figure comes from run 16 on commit c93c267 unless a row says
otherwise; "closed" and "ECO" name the two configurations. Power, leakage,
IR drop and the paths through the SRAMs rest on the abstract, typical-only
SRAM models and are estimates.

| target | limit | closed | ECO |
|---|---|---|---|
| setup, func, SS 0.63 V 100 C, 5% OCV | slack >= 0 at 833.3 ps | +26.2 ps | +20.1 ps |
| hold, func, FF | slack >= 0 | +7.9 ps | +8.5 ps |
| setup and hold, shift at 10 ns | slack >= 0 | +396.9 ps, +7.9 ps | +396.9 ps, +8.5 ps |
| slew, capacitance, fanout | no violation | none | none |
| sustained node interval, per step, worse of two porous samples (89% and 26%) | <= 5.0 cycles | 4.15 | 4.15 |
| sustained node interval, start to start | <= 5.0 cycles | 4.84 | 4.84 |
| conflict-free node interval | 4 cycles | 4 (bench `conflict_free`) | same RTL |
| index read to last population, conflict-free | <= 12 cycles | RTL assertion, never fired | same RTL |
| cells (estimate) | about 50,000 | 56,883 synthesized, 62,390 placed and 5,484 taps | same cells |
| outline | 1.6:1 at 53% | 236.736 x 147.96 um (1.6000), 53.45% at first placement | unchanged |
| die area goal | 34,400 to 35,100 um2 | 35,027 um2 | 35,027 um2 |
| SLVT share | <= 25% at closure | 11.36% | 3.89% |
| RVT share after recovery | >= 35% | 68.69% | 81.45% |
| TT leakage, before and after | reported, ECO goal <= 1.36 mW | 1.400 mW | 1.348 mW |
| SS leakage (flow report) | reported | 2.013 mW | 1.711 mW |
| static IR drop | <= 2% per rail | 1.54% | 1.54% |
| power on the workload | reported | 90.94 mW | 90.64 mW |
| port registers to mean clock arrival | 30 ps | 9.2 ps (skew over all registers 41.8 ps) | 9.3 ps |
| keep-out, pin sides, macro tracks, chains, layers | as specified | floorplan check passes | passes |
| scan shift through eight chains | intact | 0 of 15,354 bits wrong | 0 of 15,354 |
| coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% |
| mutants caught | 26/30, 14/20 | 29/30, 19/20 | 29/30, 19/20 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | -- | built and checked (`make check-handoff`) |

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
content-stamped stages and the routed hold repair, the frozen 1.6:1
outline, the Vt leakage ECO with its own sign-off configuration, the
hand-off views with their checks, the integration notes and release 1.0.

Open: two mutant survivors (one visible only under a core reset shorter
than the specified 40 ns, one equivalent), listed in the verification
record. The Liberty views are checked for ports and arcs but not compared
with sign-off timing.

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
| `make eco` | the Vt leakage ECO under `build/eco/` and its leakage report |
| `make signoff` | both layouts, both sign-off runs, the project's checks and the hand-off views, about 46 minutes |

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
