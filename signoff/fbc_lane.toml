include = "signoff/fbc_lane.limits.toml"
design = "designs/fbc_lane.json"

[files]
synth = "build/flow/fbc_lane/1_synth.v"
def = "build/flow/fbc_lane/6_final.def"
gds = "build/flow/fbc_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_lane.shift.sdc"]

# Port budgets, group by group, as the budgets note derives them.

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [-0.025, 0.5635]
output_ns = [-0.010, 0.6363]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.5454]
output_ns = [-0.040, 0.5999]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.035, 0.5454]
output_ns = [-0.050, 0.5999]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.5454]
output_ns = [0.0, 0.6363]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk_core"
modes = ["func"]
input_ns = [0.0, 0.5454]
output_ns = [0.0, 0.6363]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [-0.025, 6.2]
output_ns = [-0.010, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [-0.040, 6.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.035, 6.0]
output_ns = [-0.050, 6.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_core_n"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk_core"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by place after global placement"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]
