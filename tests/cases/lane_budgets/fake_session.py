import os
import sys
from pathlib import Path

# Stands in for the layout tool: writes what one session of the lane budget
# script would, as FAKE_SESSION asks (meet, miss, pathless, cut, crash,
# unreferenced, stray_port, unannotated or no_reference), with the lanes that
# FAKE_LANES names (u_lane_0 and u_lane_1 unless set). FAKE_BUDGETS=derivative
# gives the station link 62% and the other outputs 70%, and uneven also
# out_ready 68%.
outcome = os.environ["FAKE_SESSION"]
level = os.environ["LEVEL"]
mode = os.environ["MODE"]
corner = os.environ["CORNER"]
out = Path(os.environ["BUDGET_DIR"])
out.mkdir(parents=True, exist_ok=True)
if outcome == "crash":
    sys.exit(3)

period = 909.0 if mode == "func" else 10000.0
budgets = os.environ.get("FAKE_BUDGETS", "")
shares = {}
if budgets:
    shares = {"out_data[0]": 0.62}
if budgets == "uneven":
    shares["out_ready"] = 0.68
reference = "u_packer.queue_data[6][38]$_DFFE_PP_/CLK"
inputs = ["in_valid", "in_data[0]", "out_credit", "rst_core_n", "scan_in[0]"]
outputs = ["in_credit", "out_ready", "out_data[0]", "scan_out[0]"]
if budgets:
    outputs.append("out_size[0]")
if outcome == "stray_port" and level == "lane":
    outputs.append("debug_out")
lines = [f"level {level}", f"corner {corner}", f"mode {mode}", f"period {period:.6f}"]

if level == "lane":
    sdc = []
    for port in inputs + ["scan_en"]:
        for side, value in (("min", 0.0), ("max", 0.6 * period)):
            where = "" if outcome == "unreferenced" and port == "rst_core_n" else \
                f" -reference_pin [get_pins {{{reference}}}]"
            sdc.append(f"set_input_delay {value:.4f} -clock [get_clocks {{clk_core}}] -{side} -add_delay{where} "
                       f"[get_ports {{{port}}}]")
    for port in outputs:
        for side, value in (("min", 0.0), ("max", shares.get(port, 0.7) * period)):
            sdc.append(f"set_output_delay {value:.4f} -clock [get_clocks {{clk_core}}] -{side} -add_delay "
                       f"-reference_pin [get_pins {{{reference}}}] [get_ports {{{port}}}]")
    (out / "constraints.sdc").write_text("\n".join(sdc) + "\n")
    lines.append("port input clk_core 18.2 36.4")
    lines.append("port input scan_en INF INF")
    lines += [f"port input {port} 120.5 19.2" for port in inputs]
    lines += [f"port output {port} 18.2 37.5" for port in outputs]
    if outcome != "no_reference":
        lines.append(f"reference {reference} 208.4 246.6")
else:
    names = os.environ.get("FAKE_LANES", "u_lane_0 u_lane_1").split()
    lanes = {name: (416.0 + 14.0 * (index % 2), 488.0 + 16.0 * (index % 2)) for index, name in enumerate(names)}
    lines.append(f"lanes {len(names)} {' '.join(names)}")
    for lane, (early, late) in lanes.items():
        lines.append(f"reference {lane} {lane}/{reference} {early} {late}")
    common = 12.5
    for lane, (early, late) in lanes.items():
        for port in inputs:
            if outcome == "pathless" and lane == "u_lane_1" and port == "out_credit":
                lines.append(f"input {lane} {port} none")
                continue
            setup = early + 0.6 * period + common - (-5.0 if outcome == "miss" and lane == "u_lane_1"
                                                     and port == "in_data[0]" else 50.0)
            hold = late - common + 20.0
            for check, time in (("setup", setup), ("hold", hold)):
                lines.append(f"input {lane} {port} {lane}/input1/A {check} {time:.6f} u_distributor.flit_q[0] "
                             f"u_distributor.flit_q[0]/CLK 456.8 530.3 {common} 245.6")
        for port in outputs:
            setup = late + period - shares.get(port, 0.7) * period - common + 30.0
            hold = early + common - 10.0
            for check, time in (("setup", setup), ("hold", hold)):
                lines.append(f"output {lane} {port} rebuffer1/A {check} {time:.6f} u_station_0.down_data[0] "
                             f"u_station_0.down_data[0]/CLK 447.1 519.1 {common} 451.5")
    if outcome == "unannotated":
        lines.append("unannotated u_lane_0 in_data[0] rebuffer15645/Y")
lines.append("end of results")
if outcome == "cut" and level == "flat":
    lines = lines[:-3]
(out / "results.txt").write_text("\n".join(lines) + "\n")
(out / "sdc.log").write_text("")
