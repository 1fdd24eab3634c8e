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
