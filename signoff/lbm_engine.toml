include = "signoff/lbm_engine.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/lbm_engine.v"
def   = "build/flow/final/lbm_engine.def"
gds   = "build/flow/final/lbm_engine.gds"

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
