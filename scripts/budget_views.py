#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lane_budgets import CLOCK, Unchecked, check_ports, session  # noqa: E402

# The slow view takes the setup shares, the fast view the hold shares.
SHIFTS = {"SS": "setup", "FF": "hold"}
DERATE_LINE = re.compile(r"^set_timing_derate -(early|late) ([\d.]+) -cell_delay$")
PIN_LINE = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TYPE_LINE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
TABLE_LINE = re.compile(r"^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def cell_derates(sdc):
    derates = {}
    for line in sdc.read_text().splitlines():
        match = DERATE_LINE.match(line.strip())
        if match:
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise Unchecked(f"{sdc}: no global cell delay derate of both sides")
    return derates


# How far each table of a port moves, in ps: the lane's own share, plus the
# spread between early and late clock arrival at the reference register. The
# lane's run counts its budgets from one side of that spread and the top's
# share from the other (budgets note, Budgets in the six placements). Where
# the lane misses its own budget, its real arcs stand. A guard band, by
# direction, corrects what the views were measured to read against the share.
def port_shifts(ports, check, derates, spread, guards):
    shifts = {}
    for port, entry in ports.items():
        if port == CLOCK or entry[check] is None or entry[check] <= 0:
            continue
        share = entry[check] + spread + guards[entry["direction"]]
        if entry["direction"] == "output" and check == "setup":
            # clock to output, later by the share, net of the top's derate
            shifts[port] = {"rising_edge": share / derates["late"]}
        elif entry["direction"] == "output":
            shifts[port] = {"rising_edge": -share / derates["early"]}
        elif check == "setup":
            shifts[port] = {"setup_rising": share}
        else:
            shifts[port] = {"hold_rising": share}
    return shifts


def shift_values(line, amount):
    def moved(match):
        return f"{float(match.group(0)) + amount:.3f}"
    head, sep, tail = line.partition("values(")
    if sep:
        return head + sep + NUMBER.sub(moved, tail)
    return NUMBER.sub(moved, line)


def shift_library(text, shifts, corner, source):
    out = []
    pin = None
    timing_type = None
    amount = None
    in_values = False
    moved = {}
    tables = 0
    depth = 0
    named = False
    for number_, line in enumerate(text.splitlines(), 1):
        where = f"{source}:{number_}"
        if re.match(r"^library\s*\(\s*fbc_lane_\w+\s*\)", line):
            line = re.sub(r"fbc_lane_\w+", f"fbc_lane_budget_{corner}", line, count=1)
            named = True
        match = PIN_LINE.match(line)
        if match:
            pin = match.group(1)
            timing_type = None
        match = TYPE_LINE.match(line)
        if match:
            timing_type = match.group(1)
        if TABLE_LINE.match(line):
            amount = shifts.get(pin, {}).get(timing_type)
        if amount is not None and line.lstrip().startswith("values("):
            in_values = True
        elif in_values and not line.lstrip().startswith('"'):
            raise Unchecked(f"{where}: a table of {pin} does not end before this line")
        if in_values:
            line = shift_values(line, amount)
            if line.rstrip().endswith(");"):
                in_values = False
                tables += 1
                moved[(pin, timing_type)] = amount
                amount = None
        depth += line.count("{") - line.count("}")
        if depth < 0:
            raise Unchecked(f"{where}: a brace closes nothing")
        out.append(line)
    if in_values:
        raise Unchecked(f"{source}: a table of {pin} does not end")
    if depth != 0:
        raise Unchecked(f"{source}: {depth} groups do not close; the view is cut short")
    if not named:
        raise Unchecked(f"{source}: no library group named fbc_lane_*")
    missing = [(port, kind) for port, kinds in shifts.items() for kind in kinds if (port, kind) not in moved]
    if missing:
        raise Unchecked(f"{source}: no {missing[0][1]} table for {missing[0][0]}")
    return "\n".join(out) + "\n", moved, tables


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-netlist", type=Path, required=True)
    parser.add_argument("--lane-spef", type=Path, required=True)
    parser.add_argument("--views", type=Path, required=True, help="folder of fbc_lane_SS.lib and fbc_lane_FF.lib")
    parser.add_argument("--top-sdc", type=Path, required=True)
    parser.add_argument("--setup-guard-input", type=float, required=True,
                        help="ps added to every input's setup share")
    parser.add_argument("--setup-guard-output", type=float, required=True,
                        help="ps added to every output's setup share")
    parser.add_argument("--hold-guard-input", type=float, required=True, help="ps added to every input's hold share")
    parser.add_argument("--hold-guard-output", type=float, required=True,
                        help="ps added to every output's hold share")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args(argv)
    command_line = "python3 scripts/budget_views.py " + " ".join(shlex.quote(arg) for arg in (argv or sys.argv[1:]))

    try:
        command = shlex.split(os.environ.get("PNR", ""))
        if not command:
            raise Unchecked("PNR is not set; it names the layout tool's command")
        for path in (args.lane_netlist, args.lane_spef, args.top_sdc):
            if not path.is_file() or path.stat().st_size == 0:
                raise Unchecked(f"missing or empty input {path}")
        derates = cell_derates(args.top_sdc)
        args.lane_netlist, args.lane_spef = args.lane_netlist.resolve(), args.lane_spef.resolve()
        args.top_netlist = args.top_spef = ""
        out = args.out.resolve()
        out.mkdir(parents=True, exist_ok=True)
        summary = [f"Written by {command_line}", ""]
        views = {}
        for corner, check in SHIFTS.items():
            lane_run = session(command, args, "lane", "func", corner, out / "sessions", {})
            check_ports(lane_run, lane_run["budgets"])
            source = args.views / f"fbc_lane_{corner}.lib"
            if not source.is_file():
                raise Unchecked(f"missing timing view {source}")
            if None in lane_run.get("reference_arrival", (None,)):
                raise Unchecked(f"lane func {corner}: no clock arrival at the reference register")
            early, late = lane_run["reference_arrival"]
            spread = late - early
            if check == "setup":
                guards = {"input": args.setup_guard_input, "output": args.setup_guard_output}
            else:
                guards = {"input": args.hold_guard_input, "output": args.hold_guard_output}
            shifts = port_shifts(lane_run["ports"], check, derates, spread, guards)
            text, moved, tables = shift_library(source.read_text(), shifts, corner, str(source))
            header = (f"/* Budget view of fbc_lane at {corner}, for the top's layout only. Generated by\n"
                      f"   {command_line}\n   from {source.name}: each port's {check} share of the lane's own run\n"
                      f"   moves its arcs. */\n")
            views[corner] = header + text
            kept = sorted(port for port, entry in lane_run["ports"].items()
                          if port != CLOCK and entry[check] is not None and entry[check] <= 0)
            summary.append(f"{corner}: reference {lane_run['reference']} early {early:.1f} ps, late {late:.1f} ps, "
                           f"guard {guards['input']:.1f} ps in, {guards['output']:.1f} ps out; {check} shares moved {tables} value tables of "
                           f"{len(shifts)} ports, largest {max((abs(v) for v in moved.values()), default=0.0):.1f} "
                           f"ps; {len(kept)} ports at or below zero keep their arcs")
        # Both views are written only once both are made.
        for corner, text in views.items():
            (out / f"fbc_lane_{corner}.lib").write_text(text)
        (out / "summary.txt").write_text("\n".join(summary) + "\n")
        print("\n".join(summary))
    except Unchecked as error:
        print(f"budget_views.py: not written: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    try:
        code = main()
    except Exception:
        traceback.print_exc()
        code = 2
    sys.exit(code)
