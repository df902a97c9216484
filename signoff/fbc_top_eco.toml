include = "signoff/fbc_top.limits.toml"
design = "build/eco/src/design.json"

[vars]
lane_views = "build/flow/fbc_lane/routed"
lane_run = "build/signoff/fbc_lane"

[files]
synth = "build/flow/fbc_top_eco/1_synth.v"
def = "build/flow/fbc_top_eco/6_final.def"
gds = "build/flow/fbc_top_eco/6_final.gds"

# The ECO changes the logic of the AHB slave's data phase and its STATUS read
# data only, so the rest of the signed-off top of release 1.1 must come
# through it unchanged.
[frozen]
start = "build/flow/fbc_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/fbc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_top.shift.sdc"]

# Budgets of the ports that the specification's limits leave to the project.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0909]
output_ns = [0.0, 0.0909]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the top's own chains are stitched by place after global placement"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "every burst starts on a 32-byte slot or header beat, so the low five address bits are zero"

[[allow]]
what = "constant_output"
names = ["axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "a burst has 1 to 16 beats, so the upper four bits of the length are zero"

[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_awburst", "axi_awid"]
reason = "fixed by the interface: 32-byte beats, INCR bursts and ID 0 on every burst"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]"]
reason = "EXOKAY cannot occur, so bit 1 of the response alone tells SLVERR and DECERR"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ have bit 1 set and IDLE and BUSY have it clear, so bit 0 decides nothing"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config_send.state[2]"]
reason = "request level of the settings handshake, the state bit that drives it, synchronized by two flops on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config_receive.acknowledge"]
reason = "acknowledge level of the settings handshake, synchronized by two flops on clk_fabric"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config_receive.cfg_ready"]
reason = "CORE_READY level, synchronized by two flops on clk_fabric"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_status_cross.error_gray", "u_control.u_status_cross.frame_gray"]
reason = "Gray-coded error and frame counts, one bit changes at each step, synchronized by two flops a bit on clk_fabric; the constraints bound each bit's wire below one core period"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_config_send.hold_enable", "u_control.u_config_send.hold_frame_base",
    "u_control.u_config_send.hold_header_base", "u_control.u_config_send.hold_tiles"]
to = ["u_control.u_config_receive.cfg_enable", "u_control.u_config_receive.cfg_frame_base",
    "u_control.u_config_receive.cfg_header_base", "u_control.u_config_receive.cfg_tiles"]
reason = "holding register, loaded only while request and acknowledge are both low and still until the handshake ends; the core loads it into the applied settings when the synchronized request rises"

# The routed lane's views. Early runs, which come before the lane is routed,
# take the placed lane's with -D lane_views=build/flow/fbc_lane.
[[macro]]
name = "fbc_lane"
lef = "$lane_views/fbc_lane.lef"
gds = "build/flow/fbc_lane/6_final.gds"
report = "$lane_run/report.json"
lib = { slow = "$lane_views/fbc_lane_SS.lib", typical = "$lane_views/fbc_lane_TT.lib", fast = "$lane_views/fbc_lane_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# ECO TARGETS
# The patches need 39 gates. The reset takes one in front of each of the ten
# data-phase registers and three that the loaded registers share, and STATUS
# takes one in front of each of the 24 count bits of the read data register
# and two that decode a STATUS read with CORE_READY low. The rest leaves room
# for a repair of a few paths, which no ECO run has needed yet.
[[goal]]
figure = "cells_added"
max = 50

# Every start cell keeps its place and master, fill included, because new
# cells go only into free sites.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The 39 gates' own nets, the 42 nets that they take over and the
# neighbours that the router moves: 101 in all, with 20 neighbours around
# the read data registers. The reset's gates take ten old D nets, the reset,
# the address phase and error_first's output, and the STATUS gates take 24
# old D nets, the outputs of data_index[3:0] and that of the ready
# synchronizer.
[[goal]]
figure = "nets_rerouted"
max = 120
