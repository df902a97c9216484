include = ["signoff/fbc8lp_top.limits.toml", "signoff/fbc8_top_rules.toml"]
design = "$derivative_src/design.json"

[vars]
derivative_src = "build/fbc8lp/src"
lane_views = "build/flow/fbc8lp_lane/routed"
lane_flow = "build/flow/fbc8lp_lane"
lane_run = "build/signoff/fbc8lp_lane"

[files]
synth = "build/flow/fbc8lp_top/1_synth.v"
def = "build/flow/fbc8lp_top/6_final.def"
gds = "build/flow/fbc8lp_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_top.shift.sdc"]

# Release 2.1's power goal, with its eight gated lanes.
[[goal]]
figure = "power_mw"
max = 295
