include = ["signoff/fbc8_lane.limits.toml", "signoff/fbc8_lane_budgets.toml"]
design = "$lane_design"

# The idle power run takes the idle testbench's design file with
# -D lane_design (signoff/*_idle.toml).
[vars]
lane_design = "designs/fbc_lane.json"

[files]
synth = "build/flow/fbc8_lane/1_synth.v"
def = "build/flow/fbc8_lane/6_final.def"
gds = "build/flow/fbc8_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbc8_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc8_lane.shift.sdc"]
