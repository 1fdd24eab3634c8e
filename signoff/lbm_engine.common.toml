# =============================================================================
# lbm_engine.common.toml : modes, macros, ports and crossings of every layout
# =============================================================================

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
reason = "MOMENTUM and STEP_CYCLES result copies, loaded before the acknowledge rises and copied by the ring side only while STATUS.done is set, which the synchronized acknowledge sets and the next accepted start clears before any new request goes out"

[[crossing]]
scheme = "qualified"
from   = ["u_step_control.replay_count"]
reason = "STEP_CYCLES replay count, cleared after the accepted start, settled before done and held until the next start; the ring side copies it only while STATUS.done is set, which the synchronized acknowledge sets and the next accepted start clears before any new request goes out"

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
text   = ["default: state_next = ST_IDLE;"]
reason = "the decoder state only ever holds the six codes that its own arms assign, so the default arm of the state case, the only line of the module with this text, is never taken"

[[coverage.exclude]]
module = "collide_lane"
text   = ["eq_floor[25]"]
reason = "t2 is never negative and rho, 3 cu and t3 are bounded, so a is at least -1.31e6 for population 0, -2.88e6 for the faces and -4.46e6 for the edges (Q.18), and a times W_i over 2^18 stays above -4.4e5, well inside the lower saturation of eq at -2^19"
