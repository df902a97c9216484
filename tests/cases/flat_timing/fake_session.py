import os
import sys
from pathlib import Path

# Stands in for the layout tool: writes what one session of the timing
# script would, as FAKE_SESSION asks (meet, miss, crash or cut, and with
# watched pins also lane_miss, unwatched, pathless or no_budget).
outcome = os.environ["FAKE_SESSION"]
level = os.environ["LEVEL"]
out = Path(os.environ["FLAT_DIR"])
out.mkdir(parents=True, exist_ok=True)
if outcome == "crash":
    sys.exit(3)

watched = os.environ.get("WATCH_PINS", "").split()
names = sorted({pin.split("/")[0] for pin in watched}) or ["u_lane_0", "u_lane_1"]
lanes = f"lanes {len(names)} {' '.join(names)}" if level == "flat" else "lanes 0"
setup_end = "u_lane_1/u_context.total[3]$_DFF_P_/D" if level == "flat" else "u_context.total[3]$_DFF_P_/D"
missed = outcome == "miss" and level == "flat"

# A flat miss on the input link of the last lane, whose budgets both pass.
link_end = "lanes_6_7.u_lane_7/u_receive.data_q[5]$_DFF_P_/D"
link_start = "u_distributor.streams[7].queue[5]$_DFFE_PP_/QN"
lane_missed = outcome == "lane_miss" and level == "flat" and bool(watched)

lines = [f"level {level}", f"corner {os.environ['CORNER']}", f"mode {os.environ['MODE']}", lanes,
         "parasitics unannotated 0 dangling 3 partial 0",
         f"setup worst slack max {'-7.160' if missed else '-4.250' if lane_missed else '31.636'}",
         f"setup tns max {'-7.160' if missed else '-4.250' if lane_missed else '0.000'}",
         "hold worst slack min 16.313", "hold tns min 0.000",
         f"setup failing {1 if missed or lane_missed else 0}"]
if missed:
    lines.append(f"setup end -7.160 {setup_end} u_lane_1/u_fetch.history[0][15]$_DFFE_PP_/QN")
if lane_missed:
    lines.append(f"setup end -4.250 {link_end} {link_start}")
lines += ["hold failing 0", "end of results"]
if outcome == "cut":
    lines = lines[:4]
(out / "results.txt").write_text("\n".join(lines) + "\n")
(out / "sdc.log").write_text("")
if level != "flat":
    (out / "endpoints.txt").write_text(f"setup 31.636 {setup_end} u_fetch.history[0][15]$_DFFE_PP_/QN\n"
                                       "setup 12.500 u_receive.data_q[5]$_DFF_P_/D in_data[5]\n"
                                       "end of endpoints\n")

# WATCHED PINS
if watched and outcome != "unwatched":
    text = []
    for pin in watched:
        for side, slack in (("setup", 40.125), ("hold", 12.5)):
            finish, start = f"{pin.split('/')[0]}/u_send.end$_DFF_P_/D", "u_issuer.q$_DFF_P_/QN"
            if lane_missed and side == "setup" and pin.endswith("/in_data"):
                slack, finish, start = -4.25, link_end, link_start
            if outcome == "pathless" and level == "flat" and pin.endswith("/in_credit"):
                text.append(f"{side} {pin} none")
            elif level == "flat":
                text.append(f"{side} {pin} {slack:.3f} {finish} {start}")
            else:
                text.append(f"{side} {pin} {slack + 20:.3f}")
    (out / "watch.txt").write_text("\n".join(text + ["end of watch"]) + "\n")
    if level == "lane":
        delays = ["create_clock -name clk_core -period 909.0000 [get_ports {clk_core}]"]
        for port, kind, top, low in (("in_data[0]", "input", 636.3, -25.0), ("in_data[1]", "input", 636.3, -25.0),
                                     ("out_credit", "input", 681.75, 0.0), ("in_credit", "output", 636.3, -10.0)):
            if outcome == "no_budget" and port == "in_credit":
                continue
            for side, value in (("min", low), ("max", top)):
                delays.append(f"set_{kind}_delay {value:.4f} -clock [get_clocks {{clk_core}}] -{side} -add_delay "
                              f"-reference_pin [get_pins {{u_packer.q$_DFF_P_/CLK}}] [get_ports {{{port}}}]")
        (out / "constraints.sdc").write_text("\n".join(delays) + "\n")
