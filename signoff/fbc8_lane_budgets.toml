# Port budgets, group by group, as the budgets note derives them for the
# eight-lane floorplan. The first entry that matches a port binds it.

[[timing.port]]
name = "out_credit"
modes = ["func"]
input_ns = [0.0, 0.68175]
output_ns = [0.0, 0.68175]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.68175]
output_ns = [-0.04, 0.6363]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "out_size*"
modes = ["func"]
input_ns = [0.0, 0.68175]
output_ns = [-0.04, 0.6363]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "out_raw"
modes = ["func"]
input_ns = [0.0, 0.68175]
output_ns = [-0.04, 0.6363]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [-0.025, 0.6363]
output_ns = [-0.01, 0.6363]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.5454]
output_ns = [-0.04, 0.56358]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.035, 0.5454]
output_ns = [-0.05, 0.59994]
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
name = "out_credit"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "out_ready"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [-0.04, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "out_size*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [-0.04, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "out_raw"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [-0.04, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [-0.025, 7.0]
output_ns = [-0.01, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [-0.04, 6.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.035, 6.0]
output_ns = [-0.05, 6.6]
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
