include = ["signoff/lbm_engine.limits.toml", "signoff/lbm_engine.common.toml"]
design  = "design.json"

# The layout folders, which -D moves to other copies
[vars]
flow = "build/flow"
eco  = "build/eco"

# The threshold swaps change no function, so the final netlist is still
# proved against the synthesized one.
[files]
synth = "$flow/synth/lbm_engine.v"
def   = "$eco/lbm_engine.def"
gds   = "$eco/lbm_engine.gds"

# The ECO starts from the closed routed layout and may change only cell
# masters: every cell keeps its place and every wire, via and pin stays.
# The netlist is held by logic, which allows new masters of the same cells,
# and not by netlist, which counts every swap as a change.
[frozen]
start  = "$flow/final/lbm_engine.def"
keep   = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the leakage ECO swaps threshold flavours of the same footprint on the routed database"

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

# The ECO leaks no more at TT than release 1.2's signed-off ECO, 1.340 mW
# (run 27), which release 1.3.1 replaces. Release 1.3's closed layout leaks
# 1.389 mW (run 31). The replay count's own cells leak 0.03 uW at their ECO
# threshold by sign-off's per-instance figures, under 1 uW, so the bound
# takes nothing for them. The RVT floor of 35% and the SLVT cap of 25% are
# held by the project's threshold check on the ECO layout.
[[goal]]
figure = "leakage_power_mw"
max    = 1.340

# The ECO keeps the closed layout's setup goal.
[[goal]]
figure = "setup_slack_ns"
min    = 0.0262
