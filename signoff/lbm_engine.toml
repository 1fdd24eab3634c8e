include = ["signoff/lbm_engine.limits.toml", "signoff/lbm_engine.common.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/lbm_engine.v"
def   = "build/flow/final/lbm_engine.def"
gds   = "build/flow/final/lbm_engine.gds"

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

# Release 1.1 against release 1.0 (run 16): setup at SS no worse, and the
# throughput of 1.0, which later releases keep. Release 1.4 recovered hold
# buffers at their causes, with cell area at most 9,808 um2 against release
# 1.3's 9,908.83 um2 (run 31). Release 1.5 gates each SRAM clock with its
# enable: power on the workload at most the lower of 80.0 mW and the
# specification's estimate of 72.69 mW (section 7.1) plus 1.0 mW.
[[goal]]
figure = "power_mw"
max    = 73.69

[[goal]]
figure = "cell_area_um2"
max    = 9808.0

[[goal]]
figure = "setup_slack_ns"
min    = 0.0262

[[goal]]
figure = "bench_node_interval"
max    = 4.15

[[goal]]
figure = "bench_start_to_start_interval"
max    = 4.84
