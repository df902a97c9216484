import os
import sys
from pathlib import Path

# Stands in for the layout tool: writes what one session of the timing
# script would, as FAKE_SESSION asks (meet, miss, crash or cut).
outcome = os.environ["FAKE_SESSION"]
level = os.environ["LEVEL"]
out = Path(os.environ["FLAT_DIR"])
out.mkdir(parents=True, exist_ok=True)
if outcome == "crash":
    sys.exit(3)

lanes = "lanes 2 u_lane_0 u_lane_1" if level == "flat" else "lanes 0"
setup_end = "u_lane_1/u_context.total[3]$_DFF_P_/D" if level == "flat" else "u_context.total[3]$_DFF_P_/D"
missed = outcome == "miss" and level == "flat"
lines = [f"level {level}", f"corner {os.environ['CORNER']}", f"mode {os.environ['MODE']}", lanes,
         "parasitics unannotated 0 dangling 3 partial 0",
         f"setup worst slack max {'-7.160' if missed else '31.636'}",
         f"setup tns max {'-7.160' if missed else '0.000'}",
         "hold worst slack min 16.313", "hold tns min 0.000",
         f"setup failing {1 if missed else 0}"]
if missed:
    lines.append(f"setup end -7.160 {setup_end} u_lane_1/u_fetch.history[0][15]$_DFFE_PP_/QN")
lines += ["hold failing 0", "end of results"]
if outcome == "cut":
    lines = lines[:4]
(out / "results.txt").write_text("\n".join(lines) + "\n")
(out / "sdc.log").write_text("")
if level != "flat":
    (out / "endpoints.txt").write_text(f"setup 31.636 {setup_end} u_fetch.history[0][15]$_DFFE_PP_/QN\n"
                                       "end of endpoints\n")
