# Power of the routed lane with its clock running and no tile, in the idle
# testbench after the lane's reset. Run with -D lane_design=designs/fbc8lp_lane_idle.json
# and --only power.
include = "signoff/fbc8lp_lane.toml"
name = "fbc8lp_lane_idle"

[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
