include = ["signoff/fbc8lp_lane.limits.toml", "signoff/fbc8_lane_budgets.toml"]
design = "$lane_design"

# The idle power run takes the idle testbench's design file with
# -D lane_design (signoff/*_idle.toml).
[vars]
lane_design = "designs/fbc8lp_lane.json"

[files]
synth = "build/flow/fbc8lp_lane/1_synth.v"
def = "build/flow/fbc8lp_lane/6_final.def"
gds = "build/flow/fbc8lp_lane/6_final.gds"

# Release 2.1's lane keeps release 2.0's pins, budgets and constraints.
[[mode]]
name = "func"
sdc = ["constraints/fbc8_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc8_lane.shift.sdc"]

# Release 2.1's power goal: a cut of 5.5 mW of release 2.0's logic and clock
# power on the same workload.
[[goal]]
figure = "power_mw"
max = 33.0
