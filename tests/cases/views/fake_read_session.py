import os
import sys
from pathlib import Path

# Stands in for the layout tool in the read-back of the views: writes what
# one session of the read-back script would, as FAKE_VIEWS asks (good,
# unresolved, unannotated, drift, cut, crash, no_chip_supply or obstructed),
# with FAKE_LANES lane instances at the top (6 unless set).
outcome = os.environ["FAKE_VIEWS"]
level = os.environ["LEVEL"]
out = Path(os.environ["CHECK_DIR"])
out.mkdir(parents=True, exist_ok=True)
if outcome == "crash":
    sys.exit(3)

PORTS = {"lane": [("clk_core", "input"), ("in_valid", "input"), ("out_valid", "output")],
         "top": [("clk_core", "input"), ("pix_valid", "input"), ("pix_ready", "output")]}

if level == "abstract":
    lines = []
    for name, sizes in (("lane", "139.104 95.040"), ("top", "468.288 230.310")):
        design = f"fbc_{name}"
        lines.append(f"macro {design} BLOCK {sizes}")
        supply = "M8,M9" if name == "top" else "M6"
        if outcome == "no_chip_supply" and name == "top":
            supply = "M9"
        lines += [f"pin {design} VDD INOUT POWER 0 {supply}", f"pin {design} VSS INOUT GROUND 0 {supply}"]
        lines += [f"pin {design} {port} {direction.upper()} SIGNAL 1 M5" for port, direction in PORTS[name]]
        blocked = "M1,M2,M3,M4,M5,M6,M7" if name == "top" else "M1,M2,M3,M4,M5,M6"
        if outcome == "obstructed" and name == "top":
            blocked += ",M8,M9"
        lines.append(f"obstruction {design} {blocked}")
        for corner in ("SS", "TT", "FF"):
            lines += [f"liberty {design} {corner} {port} {direction}" for port, direction in PORTS[name]]
    lines.append("end of abstracts")
    (out / "abstract.txt").write_text("\n".join(lines) + "\n")
    sys.exit(0)

lanes = int(os.environ.get("FAKE_LANES", "6")) if level == "top" else 0
unresolved = 2 if outcome == "unresolved" else 0
unannotated = 5 if outcome == "unannotated" else 0
lines = [f"level {level}", f"corner {os.environ['CORNER']}", f"mode {os.environ['MODE']}",
         f"cells 100 lanes {lanes} unresolved {unresolved} physical 0",
         f"parasitics unannotated {unannotated} dangling 3 partial 0",
         "constraints messages 0 notes 0 gaps 0",
         "setup worst slack max 18.188", "setup tns max 0.000",
         "hold worst slack min 36.406", "hold tns min 0.000", "end of results"]
if outcome == "cut":
    lines = lines[:5]
(out / "results.txt").write_text("\n".join(lines) + "\n")
(out / "ports.txt").write_text("".join(f"{port} {direction}\n" for port, direction in PORTS[level]))
output_setup = "60.000" if outcome == "drift" else "18.188"
(out / "port_slacks.txt").write_text(f"port {PORTS[level][0][0]} none none\n"
                                     f"port {PORTS[level][1][0]} 120.500 36.406\n"
                                     f"port {PORTS[level][2][0]} {output_setup} 48.000\n"
                                     "end of ports\n")
