include = ["signoff/fbc8_top.limits.toml", "signoff/fbc8_top_rules.toml"]
design = "build/fbc8_eco/src/design.json"

[vars]
lane_views = "build/flow/fbc8_lane/routed"
lane_flow = "build/flow/fbc8_lane"
lane_run = "build/signoff/fbc8_lane"

[files]
synth = "build/flow/fbc8_top_eco/1_synth.v"
def = "build/flow/fbc8_top_eco/6_final.def"
gds = "build/flow/fbc8_top_eco/6_final.gds"

# The ECO changes only the read data of STATUS, so the rest of the signed-off
# top of release 2.0 must come through it unchanged.
[frozen]
start = "build/flow/fbc8_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/fbc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_top.shift.sdc"]

# ECO TARGETS
# STATUS takes 26 gates: one in front of each of the 24 count bits of the
# read data register and two that decode a STATUS read with CORE_READY low.
# The rest leaves room for a repair of a few paths, which the first ECO run
# did not need.
[[goal]]
figure = "cells_added"
max = 36

# Every start cell keeps its place and master, fill included, because new
# cells go only into free sites.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The 26 gates' own nets, the 29 nets that they take over (24 old D nets,
# the outputs of data_index[3:0] and that of the ready synchronizer) and the
# neighbours that the router moves: 64 in all in the first ECO run.
[[goal]]
figure = "nets_rerouted"
max = 80
