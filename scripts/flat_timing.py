#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
import traceback
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION_TCL = "flow/common/flat_timing.tcl"
LEVELS = ("flat", "lane", "top")
LEVEL_NAMES = {"flat": "flat", "lane": "lane alone", "top": "top alone"}
SIDES = ("setup", "hold")
MOST_SESSIONS = 2
SESSION_LIMIT = 3600    # seconds

# The design review's D3 paths, the longest one-cycle wires of the eight-lane
# floorplan, keyed by the number of lanes in the top netlist. They are
# reported in the functional mode, for which the review set their budgets.
REVIEWED_PINS = {8: (("u_lane_0", "out_credit"), ("u_lane_1", "out_credit"),
                     ("u_lane_7", "in_data"), ("u_lane_7", "in_credit"))}
REVIEWED_MODE = "func"
LANE_INSTANCE = re.compile(r"^\s*fbc_lane\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)


class Unchecked(Exception):
    pass


# REPORT PARSING
RESULT_PATTERNS = [
    ("level", re.compile(r"^level (flat|lane|top)$")),
    ("corner", re.compile(r"^corner (\S+)$")),
    ("mode", re.compile(r"^mode (\S+)$")),
    ("lanes", re.compile(r"^lanes (\d+)((?: \S+)*)$")),
    ("parasitics", re.compile(r"^parasitics unannotated (\d+) dangling (\d+) partial (\d+)$")),
    ("wns", re.compile(r"^(setup|hold) worst slack (?:max|min) (-?\d+(?:\.\d+)?)$")),
    ("tns", re.compile(r"^(setup|hold) tns (?:max|min) (-?\d+(?:\.\d+)?)$")),
    ("failing", re.compile(r"^(setup|hold) failing (\d+)$")),
    ("end", re.compile(r"^(setup|hold) end (-?\d+(?:\.\d+)?) (\S+) (\S+)$")),
    ("close", re.compile(r"^end of results$")),
]


def parse_results(text, source="results"):
    found = {"ends": {"setup": [], "hold": []}, "wns": {}, "tns": {}, "failing": {}}
    closed = False
    for number, line in enumerate(text.splitlines(), 1):
        if closed:
            raise Unchecked(f"{source}:{number}: text after the end marker")
        for key, pattern in RESULT_PATTERNS:
            match = pattern.match(line)
            if match:
                break
        else:
            raise Unchecked(f"{source}:{number}: unparsed line: {line!r}")
        if key in ("level", "corner", "mode"):
            found[key] = match.group(1)
        elif key == "lanes":
            found["lanes"] = match.group(2).split()
            if len(found["lanes"]) != int(match.group(1)):
                raise Unchecked(f"{source}:{number}: lane count and names disagree")
        elif key == "parasitics":
            found["parasitics"] = tuple(int(value) for value in match.groups())
        elif key in ("wns", "tns"):
            found[key][match.group(1)] = float(match.group(2))
        elif key == "failing":
            found["failing"][match.group(1)] = int(match.group(2))
        elif key == "end":
            side, slack, finish, start = match.groups()
            found["ends"][side].append((float(slack), finish, start))
        else:
            closed = True
    if not closed:
        raise Unchecked(f"{source}: no end marker, the report is cut short")
    for key in ("level", "corner", "mode", "lanes", "parasitics"):
        if key not in found:
            raise Unchecked(f"{source}: no {key} line")
    for side in SIDES:
        for key in ("wns", "tns", "failing"):
            if side not in found[key]:
                raise Unchecked(f"{source}: no {side} {key} line")
        ends = found["ends"][side]
        if len(ends) != found["failing"][side]:
            raise Unchecked(f"{source}: {found['failing'][side]} failing {side} endpoints counted, "
                            f"{len(ends)} listed")
        if any(slack >= 0 for slack, _, _ in ends):
            raise Unchecked(f"{source}: a listed failing {side} endpoint has no negative slack")

        # The listed endpoints must add up to the timer's own sum, or some
        # were left out of the list.
        total = sum(slack for slack, _, _ in ends)
        if abs(total - found["tns"][side]) > 0.01 + 0.001 * len(ends):
            raise Unchecked(f"{source}: {side} endpoints add up to {total:.3f}, "
                            f"the total negative slack is {found['tns'][side]:.3f}")
        if ends and abs(min(slack for slack, _, _ in ends) - found["wns"][side]) > 0.002:
            raise Unchecked(f"{source}: worst listed {side} endpoint is not the worst slack")
        if not ends and found["wns"][side] < 0:
            raise Unchecked(f"{source}: negative {side} slack with no failing endpoint listed")
    return found


def parse_endpoints(text, source="endpoints"):
    slacks = {"setup": {}, "hold": {}}
    lines = text.splitlines()
    if not lines or lines[-1] != "end of endpoints":
        raise Unchecked(f"{source}: no end marker, the list is cut short")
    for number, line in enumerate(lines[:-1], 1):
        match = re.match(r"^(setup|hold) (-?\d+(?:\.\d+)?) (\S+) (\S+)$", line)
        if not match:
            raise Unchecked(f"{source}:{number}: unparsed line: {line!r}")
        side, slack, finish, _ = match.groups()
        slacks[side][finish] = float(slack)
    return slacks


def parse_watch(text, pins, source="watch"):
    found = {}
    lines = text.splitlines()
    if not lines or lines[-1] != "end of watch":
        raise Unchecked(f"{source}: no end marker, the list is cut short")
    for number, line in enumerate(lines[:-1], 1):
        match = re.match(r"^(setup|hold) (\S+) (none|-?\d+(?:\.\d+)?)(?: (\S+) (\S+))?$", line)
        if not match:
            raise Unchecked(f"{source}:{number}: unparsed line: {line!r}")
        side, pin, slack, finish, start = match.groups()
        if slack == "none":
            raise Unchecked(f"{source}:{number}: no timed path through {pin}")
        found[(side, pin)] = (float(slack), finish, start)
    for pin in pins:
        for side in SIDES:
            if (side, pin) not in found:
                raise Unchecked(f"{source}: no {side} slack of {pin}")
    return found


DELAY_LINE = re.compile(r"^set_(input|output)_delay (-?\d+(?:\.\d+)?) (.*)\[get_ports \{([^}]+)\}\]$")


def parse_budgets(text, ports, source="constraints"):
    """The port delays of the lane's constraints, that is the top's share of
    each watched port, and the clock period."""
    budgets = {port: {"max": set(), "min": set()} for port in ports}
    period = None
    for line in text.splitlines():
        match = re.match(r"^create_clock -name clk_core -period (\d+(?:\.\d+)?) ", line)
        if match:
            period = float(match.group(1))
        match = DELAY_LINE.match(line)
        if not match:
            continue
        _, value, options, names = match.groups()
        sides = [side for side in ("max", "min") if f"-{side} " in options + " "] or ["max", "min"]
        for name in names.split():
            port = name.split("[")[0]
            if port in budgets:
                for side in sides:
                    budgets[port][side].add(float(value))
    if period is None:
        raise Unchecked(f"{source}: no period of clk_core")
    for port, entry in budgets.items():
        for side in ("max", "min"):
            if not entry[side]:
                raise Unchecked(f"{source}: no {side} delay on {port}")
    return budgets, period


def lane_instances(netlist):
    return [name.lstrip("\\") for name in LANE_INSTANCE.findall(netlist.read_text(errors="replace"))]


def reviewed_pins(netlist):
    lanes = lane_instances(netlist)
    pins = []
    for lane, port in REVIEWED_PINS.get(len(lanes), ()):
        # Lanes in a generate block carry its name in front of their own.
        found = [name for name in lanes if name == lane or name.endswith("." + lane)]
        if len(found) != 1:
            raise Unchecked(f"{netlist}: {len(found)} lane instances named {lane} among {len(lanes)}")
        pins.append(f"{found[0]}/{port}")
    return pins


def sdc_messages(text):
    return [line.strip() for line in text.splitlines() if re.search(r"warning|error", line, re.IGNORECASE)]


# SESSIONS
def run_session(command, env, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("results.txt", "endpoints.txt", "sdc.log", "annotation.txt", "watch.txt", "constraints.sdc"):
        (folder / stale).unlink(missing_ok=True)
    start = time.monotonic()
    with open(folder / "session.log", "w") as log:
        try:
            process = subprocess.Popen(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            return {"status": f"could not start: {error}", "seconds": 0.0, "peak_mb": 0.0}

        # The session is reaped by wait4, which gives its peak memory.
        expired = threading.Event()

        def stop():
            expired.set()
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass

        timer = threading.Timer(SESSION_LIMIT, stop)
        timer.start()
        _, status, usage = os.wait4(process.pid, 0)
        timer.cancel()
        process.returncode = os.waitstatus_to_exitcode(status)
    seconds = time.monotonic() - start
    record = {"seconds": seconds, "peak_mb": usage.ru_maxrss / 1024.0, "status": "ran"}
    if expired.is_set():
        record["status"] = f"timed out after {SESSION_LIMIT} s"
    elif process.returncode != 0:
        record["status"] = f"exit {process.returncode}"
    return record


def session_env(args, level, corner, mode, folder):
    env = dict(os.environ)
    env.update({"LEVEL": level, "CORNER": corner, "MODE": mode, "FLAT_DIR": str(folder),
                "TOP_NETLIST": str(args.top_netlist), "LANE_NETLIST": str(args.lane_netlist),
                "TOP_SPEF": str(args.top_spef), "LANE_SPEF": str(args.lane_spef),
                "LANE_VIEWS": str(args.lane_views)})
    env.pop("WATCH_PINS", None)
    if mode == REVIEWED_MODE and args.watch:
        env["WATCH_PINS"] = " ".join(args.watch)
    return env


def read_session(folder, level, corner, mode, record, pins=()):
    if record["status"] != "ran":
        raise Unchecked(f"{level} {mode} {corner}: session {record['status']}, see {folder}/session.log")
    results_path = folder / "results.txt"
    if not results_path.is_file():
        raise Unchecked(f"{level} {mode} {corner}: no results, see {folder}/session.log")
    results = parse_results(results_path.read_text(), str(results_path))
    if (results["level"], results["corner"], results["mode"]) != (level, corner, mode):
        raise Unchecked(f"{results_path}: belongs to another session")
    if level == "flat" and not results["lanes"]:
        raise Unchecked(f"{results_path}: no lane instance found")
    unannotated, _, partial = results["parasitics"]
    if unannotated or partial:
        raise Unchecked(f"{level} {mode} {corner}: {unannotated} loaded nets without parasitics and "
                        f"{partial} partly annotated, see {folder}/annotation.txt")
    sdc_path = folder / "sdc.log"
    if not sdc_path.is_file():
        raise Unchecked(f"{level} {mode} {corner}: no log of the constraints")
    results["sdc"] = sdc_messages(sdc_path.read_text())

    # A constraint that the flat session could not apply leaves its figures
    # open. The level runs are only compared, so their messages are listed.
    if level == "flat" and results["sdc"]:
        raise Unchecked(f"flat {mode} {corner}: constraints not applied: {results['sdc'][0]}")
    if level != "flat":
        endpoints_path = folder / "endpoints.txt"
        if not endpoints_path.is_file():
            raise Unchecked(f"{level} {mode} {corner}: no endpoint list")
        results["slacks"] = parse_endpoints(endpoints_path.read_text(), str(endpoints_path))
    if pins:
        watch_path = folder / "watch.txt"
        if not watch_path.is_file():
            raise Unchecked(f"{level} {mode} {corner}: no slacks of the watched pins, see {folder}/session.log")
        results["watch"] = parse_watch(watch_path.read_text(), pins, str(watch_path))
        if level == "lane":
            sdc_path = folder / "constraints.sdc"
            if not sdc_path.is_file():
                raise Unchecked(f"lane {mode} {corner}: the constraints were not written out")
            ports = sorted({pin.split("/")[-1] for pin in pins})
            results["budgets"], results["period"] = parse_budgets(sdc_path.read_text(), ports, str(sdc_path))
    return results


# BUDGETS
def level_of(endpoint, lanes):
    for lane in lanes:
        if endpoint.startswith(lane + "/"):
            return "lane", endpoint[len(lane) + 1:]
    return "top", endpoint


def compare(runs, mode, corner):
    flat = runs[("flat", corner, mode)]
    rows = []
    for side in SIDES:
        for slack, finish, start in flat["ends"][side]:
            level, name = level_of(finish, flat["lanes"])
            budget = runs[(level, corner, mode)]["slacks"][side].get(name)
            rows.append({"mode": mode, "corner": corner, "side": side, "slack": slack, "endpoint": finish,
                         "startpoint": start, "level": level, "name": name, "budget": budget})
    return rows


# REVIEWED PATHS
def review_rows(runs, pins, corners):
    rows = []
    for corner in corners:
        lane = runs[("lane", corner, REVIEWED_MODE)]
        for pin in pins:
            budgets = lane["budgets"][pin.split("/")[-1]]
            for side in SIDES:
                slack, finish, start = runs[("flat", corner, REVIEWED_MODE)]["watch"][(side, pin)]
                values = sorted(budgets["max" if side == "setup" else "min"])
                share = "/".join(f"{value:.1f}" for value in values)
                if side == "setup":
                    share += "".join(f" ({100 * value / lane['period']:.0f}%)" for value in values)
                rows.append({"corner": corner, "side": side, "pin": pin, "slack": slack,
                             "lane": lane["watch"][(side, pin)][0],
                             "top": runs[("top", corner, REVIEWED_MODE)]["watch"][(side, pin)][0],
                             "share": share, "start": start, "finish": finish})
    return rows


def review_table(rows):
    head = ["corner", "check", "lane pin", "flat", "lane alone", "top alone", "top's share", "worst flat path"]
    lines = [head]
    for row in rows:
        lines.append([row["corner"], row["side"], row["pin"], f"{row['slack']:.1f}", f"{row['lane']:.1f}",
                      f"{row['top']:.1f}", row["share"], f"{row['start']} to {row['finish']}"])
    widths = [max(len(row[column]) for row in lines) for column in range(len(head))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in lines]


# OUTPUT
def summary_table(runs, corners, modes):
    head = ["mode", "corner", "run", "setup WNS", "setup TNS", "setup failing",
            "hold WNS", "hold TNS", "hold failing"]
    lines = [head]
    for mode in modes:
        for corner in corners:
            for level in LEVELS:
                results = runs[(level, corner, mode)]
                row = [mode, corner, LEVEL_NAMES[level]]
                for side in SIDES:
                    row += [f"{results['wns'][side]:.1f}", f"{results['tns'][side]:.1f}",
                            str(results["failing"][side])]
                lines.append(row)
    widths = [max(len(row[column]) for row in lines) for column in range(len(head))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in lines]


def endpoint_line(row):
    budget = "not timed there" if row["budget"] is None else f"{row['budget']:.1f}"
    return (f"{row['mode']:<6}{row['corner']:<4}{row['side']:<6}{row['slack']:>8.1f}  "
            f"{LEVEL_NAMES[row['level']]:<11}{budget:>16}  {row['endpoint']}  from {row['startpoint']}")


def write_outputs(out, runs, records, rows, corners, modes, verdict, reviewed=()):
    lines = ["Slack in ps, from one session a corner, mode and run.", ""]
    lines += summary_table(runs, corners, modes)
    if reviewed:
        lines += ["", f"Design review D3 paths in the {REVIEWED_MODE} mode: the worst flat path through each lane pin,",
                  "the lane's port alone and the lane view's pin in the top alone, with the top's share",
                  "of the port's budget (setup: maximum delay and share of the period, hold: minimum delay):", ""]
        lines += review_table(reviewed)
    lines += ["", "Every failing flat endpoint, with the slack of the same endpoint in the run of its level:", ""]
    lines += [endpoint_line(row) for row in rows] or ["none"]
    lines += ["", "Sessions:", ""]
    for (level, corner, mode), record in records.items():
        lines.append(f"{mode:<6}{corner:<4}{LEVEL_NAMES[level]:<11}{record['seconds']:>7.1f} s"
                     f"{record['peak_mb']:>8.0f} MB  {record['status']}")
    notes = [f"{LEVEL_NAMES[level]} {mode} {corner}: {message}"
             for (level, corner, mode), results in runs.items() for message in results["sdc"]]
    lines += ["", "Messages while the constraints were read:", ""] + (notes or ["none"])
    lines += ["", verdict]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")

    flat_only = [row for row in rows if row["budget"] is not None and row["budget"] >= 0]
    uncovered = [row for row in rows if row["budget"] is None]
    text = ["Flat endpoints that fail while the same endpoint meets timing in the run of its level",
            "(lane alone for an endpoint inside a lane, top alone with the lane views otherwise):", ""]
    text += [endpoint_line(row) for row in flat_only] or ["none"]
    text += ["", "Failing flat endpoints that the run of their level does not time:", ""]
    text += [endpoint_line(row) for row in uncovered] or ["none"]
    (out / "flat_only.txt").write_text("\n".join(text) + "\n")


# MAIN
def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--lane-netlist", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path, required=True)
    parser.add_argument("--lane-spef", type=Path, required=True)
    parser.add_argument("--lane-views", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--jobs", type=int, default=MOST_SESSIONS, choices=range(1, MOST_SESSIONS + 1))
    args = parser.parse_args(argv)

    try:
        command = shlex.split(os.environ.get("PNR", ""))
        if not command:
            raise Unchecked("PNR is not set; it names the layout tool's command")
        if not os.environ.get("PLATFORM_DIR"):
            raise Unchecked("PLATFORM_DIR is not set")
        inputs = [args.top_netlist, args.lane_netlist, args.top_spef, args.lane_spef,
                  ROOT / SESSION_TCL, args.lane_views / "fbc_lane.lef"]
        inputs += [args.lane_views / f"fbc_lane_{corner}.lib" for corner in args.corners]
        lane_level = os.environ.get("LANE_CONSTRAINTS") or os.environ.get("LANE_LEVEL", "fbc_lane")
        inputs += [ROOT / f"constraints/{design}.{mode}.sdc" for design in ("fbc_top", lane_level)
                   for mode in args.modes]
        for path in inputs:
            if not path.is_file() or path.stat().st_size == 0:
                raise Unchecked(f"missing or empty input {path}")
        for name in ("top_netlist", "lane_netlist", "top_spef", "lane_spef", "lane_views"):
            setattr(args, name, getattr(args, name).resolve())
        out = args.out.resolve()
        out.mkdir(parents=True, exist_ok=True)
        args.watch = reviewed_pins(args.top_netlist)

        sessions = [(level, corner, mode) for mode in args.modes for corner in args.corners for level in LEVELS]
        folders = {key: out / f"{key[2]}_{key[1]}_{key[0]}" for key in sessions}
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {key: pool.submit(run_session, command + [SESSION_TCL],
                                        session_env(args, *key, folders[key]), folders[key])
                       for key in sessions}
            records = {key: future.result() for key, future in futures.items()}
        runs = {key: read_session(folders[key], *key, records[key], args.watch if key[2] == REVIEWED_MODE else ())
                for key in sessions}
        reviewed = review_rows(runs, args.watch, args.corners) if REVIEWED_MODE in args.modes else []
    except Unchecked as error:
        print(f"flat_timing.py: not checked: {error}", file=sys.stderr)
        return 2

    rows = [row for mode in args.modes for corner in args.corners for row in compare(runs, mode, corner)]
    failing = sorted({f"{row['side']} {row['mode']} {row['corner']}" for row in rows})
    if failing:
        verdict = f"FAIL: flat timing misses {', '.join(failing)}"
    else:
        verdict = "PASS: flat timing meets setup and hold in every corner and mode"
    write_outputs(out, runs, records, rows, args.corners, args.modes, verdict, reviewed)
    print((out / "summary.txt").read_text(), end="")
    return 1 if failing else 0


if __name__ == "__main__":
    # A crash of the script itself must not read as a timing failure.
    try:
        code = main()
    except Exception:
        traceback.print_exc()
        code = 2
    sys.exit(code)
