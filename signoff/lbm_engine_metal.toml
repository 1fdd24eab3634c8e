include = "signoff/lbm_engine.limits.toml"
design  = "design.json"

# Release 1.2.1: the replay count made in the metal and via layers of the
# release 1.2 Vt ECO layout, which is rebuilt from its own commit.
[vars]
flow  = "build/flow"
base  = "build/base-1.2/src/build/eco"
metal = "build/metal"

# The final netlist is proved against the synthesis of the new RTL.
[files]
synth = "$flow/synth/lbm_engine.v"
def   = "$metal/lbm_engine.def"
gds   = "$metal/lbm_engine.gds"

# Only metal and via layers may change: every cell of the base keeps its
# master and place, fill included, and ports, pins and outline stay. The
# change is routed on M2 to M7 alone, so M8, M9 and the vias V0, V7 and V8
# stay as well; M1 changes only by the landings of new V1 vias on pins. The spare flops that hold new registers take their names.
[frozen]
start  = "$base/lbm_engine.def"
keep   = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V7", "M8", "V8", "M9"]
reason = "the replay count of release 1.2.1 is built from the spare cells of release 1.2 and routed in its metal layers"

[[mode]]
name = "func"
sdc  = ["constraints/lbm_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lbm_engine.shift.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after the first global placement"

# Ports that the specification's limits leave out: the scan ports in
# functional mode, the drivers of clocks and resets, and every port in shift.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name   = "*"
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Crossings between clk and ring_clk, and the two asynchronous resets.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_ring_regs.start_request"]
reason = "start request, a four-phase level into the core through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.ack", "u_ring_node.busy_level", "u_step_control.cur", "u_ring_node.error_toggle"]
reason = "done acknowledge, core busy and cur levels and the error toggle, each into the ring domain through its own sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_ring_regs.hold_nodes", "u_ring_node.u_ring_regs.hold_omega", "u_ring_node.u_ring_regs.hold_force"]
reason = "configuration hold, held by the ring side while the start request is up and copied by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.result_momentum", "u_ring_node.result_cycles"]
reason = "MOMENTUM and STEP_CYCLES result copies, loaded before the acknowledge rises and read by the ring side only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_step_control.replay_count"]
reason = "STEP_CYCLES replay count, cleared after the accepted start, settled before done and held until the next start, which comes only after the ring side has taken it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "core reset pin, into a reset_sync in each domain"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
reason = "ring reset pin, into a reset_sync in each domain"

# Code that no input reaches
[[coverage.exclude]]
module = "stream_port"
text   = ["default: begin"]
reason = "the decoder state only ever holds the six codes that its own arms assign, so the default arm of the state case is never taken"

[[coverage.exclude]]
module = "collide_lane"
text   = ["eq_floor[25]"]
reason = "t2 is never negative and rho, 3 cu and t3 are bounded, so a is at least -1.31e6 for population 0, -2.88e6 for the faces and -4.46e6 for the edges (Q.18), and a times W_i over 2^18 stays above -4.4e5, well inside the lower saturation of eq at -2^19"

# The frozen outline: 236.736 x 147.96 um, 1.6:1.
[[goal]]
figure = "die_area_um2"
min    = 35027.0
max    = 35028.0

# Static IR drop of the worse rail, with room under the 2% limit for the
# estimated cell power (release 1.2).
[[goal]]
figure = "ir_drop_pct"
max    = 1.8

# TT leakage of the closed layout of release 1.2 at its sign-off is
# 1.436 mW, of which the SRAMs take 1.289 mW and the cells 0.147 mW. The
# ECO must recover at least 90 uW of it, 61% of the cells' share. The RVT
# floor of 35% and the SLVT cap of 25% are held by the project's threshold
# check on the ECO layout.
[[goal]]
figure = "leakage_power_mw"
max    = 1.346
