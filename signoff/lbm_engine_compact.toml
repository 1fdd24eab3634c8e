include = ["signoff/lbm_engine_compact.limits.toml", "signoff/lbm_engine.common.toml"]
design  = "design.json"

# The compact derivative: the engine's netlist in a smaller outline
# (specification, section 11), built with VARIANT=compact.
[files]
synth = "build/compact/flow/synth/lbm_engine.v"
def   = "build/compact/flow/final/lbm_engine.def"
gds   = "build/compact/flow/final/lbm_engine.gds"

# The engine's goals stand for the derivative, which is an area job and
# gives no margin away: static IR drop, the workload power and cell area of
# release 1.5, setup at SS and the throughput of release 1.0.
[[goal]]
figure = "ir_drop_pct"
max    = 1.8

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
