# lbm_engine

`lbm_engine` is the collide-and-stream engine of a lattice-Boltzmann
accelerator for digital-rock permeability. Each engine advances a window of up
to 192 fluid nodes of a D3Q19 lattice by one time step per start command, with
pull streaming, in-place bounce-back and incompressible BGK collision under a
body force. It is a flat ASAP7 hard macro at 1.2 GHz with eight 256x64
population banks and two 256x128 neighbor macros, fed by 128-bit AXI4-Stream
ports and configured over a daisy-chained register ring. The chip holds 64 of
them.

![placed layout](doc/images/placed.png)

The picture shows the first placement (run 02): the neighbor macros in the
west centre, the population banks in a north and a south row, the collide
lanes in the east half and the keep-out in the north-east corner.

## Status

The design is **not signed off**. The RTL, the reference model, the testbench
and the flow through placement are complete and pass their checks. The clock
tree, routing, GDS and the full sign-off run are open, and so are coverage,
the scan shift check on the routed netlist and the leakage ECO.

## Targets and results

The table gives each target of the specification against the measured figure,
with the run and the commit that produced it. Figures from placement use
ideal clocks, and every figure that rests on the abstract SRAM models is an
estimate.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with OCV | 833.3 ps, slack >= 0 | +16.45 ps at placement (estimate) | run 02, 61c4a1d |
| hold at FF | slack >= 0 | not yet measured | |
| sustained node interval, porous workload | <= 5.0 cycles per node | 4.15 | bench `workload`, a11f691 |
| conflict-free node interval | 4 cycles | 4 (283 to 539 cycles from 64 to 128 nodes) | bench `conflict_free`, a11f691 |
| index read to last population, conflict-free | <= 12 cycles | RTL assertion, never fired in ten runs | bench, a11f691 |
| between-step work (reported) | none | 186 cycles; 5.47 cycles per node start to start | bench `workload`, a11f691 |
| cells (estimate) | about 50,000 | 57,267 synthesized, 58,736 placed | runs 01 and 02, 61c4a1d |
| outline | 1.6:1 at 53% | 231.2 x 144.7 um core, 53.4% | run 02, 61c4a1d |
| SLVT share at closure | <= 25% | 10.4% at placement | run 02, 61c4a1d |
| RVT share after recovery | >= 35% | 68.8% at placement, ECO not run | run 02, 61c4a1d |
| static IR drop | <= 2% per rail | not yet measured | |
| keep-out, pin sides, macro orientation, chains | as specified | floorplan check passes (23 items) | run 02, 61c4a1d |
| equivalence, placed netlist to RTL | proved | equivalent | run 02, 61c4a1d |

## Closed and open

Closed: the specification and interface specification, the protocol check of
the bank arbitration (two faults found and fixed in the specification), the
reference and cycle models, the full-size RTL with `LANES` = 5, the testbench
(ten runs, mutants pass), constraints for both modes and the flow through
placement with equivalence.

Open: clock tree, routing, GDS and the full sign-off run in both modes;
coverage; the scan shift simulation of the routed netlist; power and IR drop;
the leakage ECO; and the start-to-start throughput (5.47 cycles per node when
the halo exchange and ring loop are counted), which is reported but not
improved, because overlapping the stream with a step is not built.

## Use

The test command is `make check`, which CI calls through `.ci/run`. It runs
the model self-test, the generated-case check, the function checks of the
sign-off command (lock, design, bench, mutants), the four-state reset check,
the flow through placement, the floorplan check, equivalence and the early
sign-off, and prints the number passed and failed.

| command | result |
|---|---|
| `make bench` | the ten testbench runs |
| `make place` | synthesis, floorplan, scan and placement under `build/flow/` |
| `make model` | the Murphi protocol models (not in CI) |
| `make signoff` | the full sign-off run |

The project needs the installed `signoff` command, which is its sign-off, the
ASAP7 platform of the open flow under `$FLOW_HOME`, OpenROAD, KLayout,
Verilator and Python 3. The synthesis, layout, simulation and equivalence
tools, their versions and the step each runs are listed in
[tools/README.rst](tools/README.rst). `build/` may be a link to a cache folder.

## Documents

- [doc/specification.rst](doc/specification.rst): function, formats, memory
  map, pipeline, clocks, resets, floorplan and timing budget.
- [doc/interface.rst](doc/interface.rst): ports, packets, ring frames,
  registers and outcomes where requests meet.
- [doc/design_review.rst](doc/design_review.rst): review findings and fixes.
- [doc/protocol_check.rst](doc/protocol_check.rst): the Murphi models.
- [doc/verification.rst](doc/verification.rst): the testbench runs.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
