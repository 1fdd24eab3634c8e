include = ["signoff/lbm_engine_compact.limits.toml", "signoff/lbm_engine.common.toml"]
design  = "design.json"

# The layout folders, which -D moves to other copies
[vars]
flow = "build/compact/flow"
eco  = "build/compact/eco"

# The threshold swaps change no function, so the final netlist is still
# proved against the synthesized one.
[files]
synth = "$flow/synth/lbm_engine.v"
def   = "$eco/lbm_engine.def"
gds   = "$eco/lbm_engine.gds"

# The ECO starts from the closed routed derivative and may change only cell
# masters, as the engine's ECO does.
[frozen]
start  = "$flow/final/lbm_engine.def"
keep   = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the leakage ECO swaps threshold flavours of the same footprint on the routed database"

[[goal]]
figure = "ir_drop_pct"
max    = 1.8

# The engine's ECO goals: TT leakage of release 1.2's signed-off ECO and the
# closed layout's setup goal.
[[goal]]
figure = "leakage_power_mw"
max    = 1.340

[[goal]]
figure = "setup_slack_ns"
min    = 0.0262
