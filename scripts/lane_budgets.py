#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION_TCL = "flow/common/lane_budgets.tcl"
SESSION_LIMIT = 1800    # seconds
CHECKS = (("setup", "SS"), ("hold", "FF"))

# The port groups of the budgets note. scan_en is held by case analysis in
# both modes and starts no path, which the lane's run must confirm.
GROUPS = (
    ("input link", "input", (r"in_valid", r"in_data\[\d+\]")),
    ("input credit", "output", (r"in_credit",)),
    ("output link", "output", (r"out_ready", r"out_size\[\d+\]", r"out_raw", r"out_valid", r"out_data\[\d+\]",
                               r"out_last")),
    ("output credit", "input", (r"out_credit",)),
    ("reset", "input", (r"rst_core_n",)),
    ("scan in", "input", (r"scan_in\[\d+\]",)),
    ("scan out", "output", (r"scan_out\[\d+\]",)),
)
UNTIMED = ("scan_en",)
CLOCK = "clk_core"

# The derivative budgets the two halves of the output link apart, so the link
# is reported by half wherever its ports' budgets differ in a mode.
HALVES = {"output link": (("output size", (r"out_ready", r"out_size\[\d+\]", r"out_raw")),
                          ("station link", (r"out_valid", r"out_data\[\d+\]", r"out_last")))}

# DEF orientations by their OpenDB names
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90",
                "FE": "MYR90"}


class Unchecked(Exception):
    pass


def number(text, source):
    if text.endswith("INF"):
        return None
    try:
        return float(text)
    except ValueError:
        raise Unchecked(f"{source}: not a number: {text!r}")


def group_of(port):
    for name, direction, patterns in GROUPS:
        if any(re.fullmatch(pattern, port) for pattern in patterns):
            return name, direction
    return None, None


def member(port, patterns):
    return any(re.fullmatch(pattern, port) for pattern in patterns)


def report_groups(budgets):
    """The port groups of one mode's tables, as (name, direction, patterns)."""
    groups = []
    for name, direction, patterns in GROUPS:
        ports = [port for port in budgets if member(port, patterns)]
        if name in HALVES and len({(budgets[port]["max"], budgets[port]["min"]) for port in ports}) > 1:
            groups += [(half, direction, half_patterns) for half, half_patterns in HALVES[name]]
        else:
            groups.append((name, direction, patterns))
    return groups


# TOP LAYOUT
def lane_orientations(def_path):
    found = {}
    inside = False
    statement = []
    with open(def_path) as file:
        for line in file:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line.split()
            if ";" not in statement:
                continue
            if len(statement) > 3 and statement[0] == "-" and statement[2] == "fbc_lane":
                at = statement.index(")") if ")" in statement else -1
                if at < 0 or at + 1 >= len(statement) or statement[at + 1] not in ORIENTATIONS:
                    raise Unchecked(f"{def_path}: no placement for {statement[1]}")
                found[statement[1]] = ORIENTATIONS[statement[at + 1]]
            statement = []
    if not found:
        raise Unchecked(f"{def_path}: no instance of fbc_lane among the components")
    return found


# LANE RUN
DELAY_LINE = re.compile(r"^set_(in|out)put_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] (?:-rise |-fall )*"
                        r"-(min|max) -add_delay(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$")


def parse_budgets(text, source):
    budgets = {}
    references = set()
    for line in text.splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY_LINE.match(line)
        if not match:
            raise Unchecked(f"{source}: unparsed port delay: {line!r}")
        direction, value, clock, side, reference, port = match.groups()
        if clock != CLOCK:
            raise Unchecked(f"{source}: {port} is budgeted on {clock}, not {CLOCK}")
        if not reference:
            raise Unchecked(f"{source}: {port} has a budget without a reference pin")
        references.add(reference)
        budgets.setdefault(port, {"direction": direction + "put"})[side] = float(value)
    if len(references) != 1:
        raise Unchecked(f"{source}: the budgets name {len(references)} reference pins, not one")
    return budgets, references.pop()


def parse_lane(text, source):
    found = {"ports": {}}
    closed = False
    for number_, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if closed:
            raise Unchecked(f"{source}:{number_}: text after the end marker")
        if line == "end of results":
            closed = True
        elif len(fields) == 2 and fields[0] in ("level", "corner", "mode", "period"):
            found[fields[0]] = fields[1]
        elif len(fields) == 4 and fields[0] == "reference":
            found["reference_arrival"] = (number(fields[2], f"{source}:{number_}"),
                                          number(fields[3], f"{source}:{number_}"))
        elif len(fields) == 5 and fields[0] == "port" and fields[1] in ("input", "output"):
            where = f"{source}:{number_}"
            found["ports"][fields[2]] = {"direction": fields[1], "setup": number(fields[3], where),
                                         "hold": number(fields[4], where)}
        else:
            raise Unchecked(f"{source}:{number_}: unparsed line: {line!r}")
    if not closed:
        raise Unchecked(f"{source}: no end marker, the report is cut short")
    for key in ("level", "corner", "mode", "period"):
        if key not in found:
            raise Unchecked(f"{source}: no {key} line")
    if not found["ports"]:
        raise Unchecked(f"{source}: no ports")
    found["period"] = float(found["period"])
    return found


def check_ports(lane, budgets):
    for port, entry in sorted(lane["ports"].items()):
        if port == CLOCK:
            continue
        if port in UNTIMED:
            if entry["setup"] is not None or entry["hold"] is not None:
                raise Unchecked(f"{port} is taken as untimed, yet the lane's run times it")
            continue
        group, direction = group_of(port)
        if group is None:
            raise Unchecked(f"lane port {port} is in no port group")
        if direction != entry["direction"]:
            raise Unchecked(f"lane port {port} is an {entry['direction']}, its group {group} is not")
        budget = budgets.get(port)
        if not budget or budget["direction"] != direction or "max" not in budget or "min" not in budget:
            raise Unchecked(f"lane port {port} has no budget of both sides in the lane's constraints")


# FLAT RUN
def parse_flat(text, source):
    found = {"references": {}, "records": [], "untimed": [], "unannotated": []}
    closed = False
    for number_, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        where = f"{source}:{number_}"
        if closed:
            raise Unchecked(f"{where}: text after the end marker")
        if line == "end of results":
            closed = True
        elif len(fields) == 2 and fields[0] in ("level", "corner", "mode", "period"):
            found[fields[0]] = fields[1]
        elif fields and fields[0] == "lanes" and len(fields) >= 2:
            found["lanes"] = fields[2:]
            if len(found["lanes"]) != int(fields[1]):
                raise Unchecked(f"{where}: lane count and names disagree")
        elif len(fields) == 5 and fields[0] == "reference":
            found["references"][fields[1]] = (number(fields[3], where), number(fields[4], where))
        elif len(fields) == 4 and fields[0] == "unannotated":
            found["unannotated"].append(tuple(fields[1:]))
        elif len(fields) == 4 and fields[0] in ("input", "output") and fields[3] == "none":
            found["untimed"].append(tuple(fields[1:3]))
        elif len(fields) == 12 and fields[0] in ("input", "output") and fields[4] in ("setup", "hold"):
            kind, lane, port, load, check, time_, far, clock, early, late, common, flat = fields
            values = [number(value, where) for value in (time_, early, late, common)]
            if None in values:
                raise Unchecked(f"{where}: a time of the share is missing")
            found["records"].append({"kind": kind, "lane": lane, "port": port, "load": load, "check": check,
                                     "time": values[0], "far": far, "clock": clock, "early": values[1],
                                     "late": values[2], "common": values[3], "flat": number(flat, where)})
        else:
            raise Unchecked(f"{where}: unparsed line: {line!r}")
    if not closed:
        raise Unchecked(f"{source}: no end marker, the report is cut short")
    for key in ("level", "corner", "mode", "period", "lanes"):
        if key not in found:
            raise Unchecked(f"{source}: no {key} line")
    found["period"] = float(found["period"])
    for lane in found["lanes"]:
        if lane not in found["references"] or None in found["references"][lane]:
            raise Unchecked(f"{source}: no clock arrival at the reference register of {lane}")
    if found["unannotated"]:
        lane, port, driver = found["unannotated"][0]
        raise Unchecked(f"{source}: the net from {driver} to {lane}/{port} has no parasitics")
    return found


# The top's share of one boundary pin, in ps. The lane's reference register
# stands in for the lane's registers: it captures an input, early, and
# launches an output, late, and the top's register is timed against it as
# the timer would, with the pessimism on their common clock route removed.
def top_share(record, reference, budget, period):
    early, late = reference
    common = record["common"]
    if record["kind"] == "input" and record["check"] == "setup":
        return early + budget["max"] - record["time"] + common
    if record["kind"] == "input":
        return record["time"] - (late + budget["min"]) + common
    if record["check"] == "setup":
        return record["time"] - (late + period - budget["max"]) + common
    return early - budget["min"] - record["time"] + common


# SESSIONS
def run_session(command, env, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("results.txt", "sdc.log", "constraints.sdc"):
        (folder / stale).unlink(missing_ok=True)
    start = time.monotonic()
    with open(folder / "session.log", "w") as log:
        try:
            process = subprocess.Popen(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            return {"status": f"could not start: {error}", "seconds": 0.0, "peak_mb": 0.0}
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
    record = {"seconds": time.monotonic() - start, "peak_mb": usage.ru_maxrss / 1024.0, "status": "ran"}
    code = os.waitstatus_to_exitcode(status)
    if expired.is_set():
        record["status"] = f"timed out after {SESSION_LIMIT} s"
    elif code != 0:
        record["status"] = f"exit {code}"
    return record


def session(command, args, level, mode, corner, out, records, reference=None):
    folder = out / f"{mode}_{corner}_{level}"
    env = dict(os.environ, LEVEL=level, MODE=mode, CORNER=corner, BUDGET_DIR=str(folder),
               LANE_NETLIST=str(args.lane_netlist), LANE_SPEF=str(args.lane_spef),
               TOP_NETLIST=str(args.top_netlist), TOP_SPEF=str(args.top_spef))
    if reference:
        env["REFERENCE_PIN"] = reference
    record = run_session(command + [SESSION_TCL], env, folder)
    records[(mode, corner, level)] = record
    if record["status"] != "ran":
        raise Unchecked(f"{level} {mode} {corner}: session {record['status']}, see {folder}/session.log")
    results = folder / "results.txt"
    if not results.is_file():
        raise Unchecked(f"{level} {mode} {corner}: no results, see {folder}/session.log")
    text = results.read_text()
    found = parse_lane(text, str(results)) if level == "lane" else parse_flat(text, str(results))
    if (found["level"], found["mode"], found["corner"]) != (level, mode, corner):
        raise Unchecked(f"{results}: belongs to another session")
    messages = [line.strip() for line in (folder / "sdc.log").read_text().splitlines()
                if re.search(r"warning|error", line, re.IGNORECASE)] if (folder / "sdc.log").is_file() else None
    if messages is None:
        raise Unchecked(f"{level} {mode} {corner}: no log of the constraints")
    if messages:
        raise Unchecked(f"{level} {mode} {corner}: constraints not read cleanly: {messages[0]}")
    if level == "lane":
        sdc = folder / "constraints.sdc"
        if not sdc.is_file():
            raise Unchecked(f"lane {mode} {corner}: the constraints were not written out")
        found["budgets"], found["reference"] = parse_budgets(sdc.read_text(), str(sdc))
    return found


# TABLE
def collect(mode, check, lane_run, flat_run, orientations):
    budgets = lane_run["budgets"]
    rows = []
    for lane in flat_run["lanes"]:
        for group, direction, patterns in report_groups(budgets):
            ports = sorted(port for port in lane_run["ports"] if member(port, patterns))
            own = [(lane_run["ports"][port][check], port) for port in ports
                   if lane_run["ports"][port][check] is not None]
            shares = []
            for record in flat_run["records"]:
                if record["lane"] != lane or record["check"] != check or not member(record["port"], patterns):
                    continue
                if any(record["far"].startswith(other + "/") for other in flat_run["lanes"]):
                    raise Unchecked(f"{lane}/{record['port']} runs to {record['far']} in another lane, "
                                    f"which no single budget covers")
                share = top_share(record, flat_run["references"][lane], budgets[record["port"]],
                                  flat_run["period"])
                shares.append((share, record))
            worst = min(shares, key=lambda item: item[0]) if shares else None
            flats = [record["flat"] for _, record in shares if record["flat"] is not None]
            values = {budgets[port]["max" if check == "setup" else "min"] for port in ports}
            if len(values) > 1:
                raise Unchecked(f"the ports of {group} have different {check} budgets in {mode}")
            budget = values.pop() if values else None
            rows.append({
                "mode": mode, "corner": flat_run["corner"], "check": check, "lane": lane,
                "orientation": orientations[lane], "group": group, "direction": direction,
                "budget_ps": budget, "top_share_ps": worst[0] if worst else None,
                "top_port": worst[1]["port"] if worst else "", "top_register": worst[1]["far"] if worst else "",
                "lane_share_ps": min(own)[0] if own else None, "lane_port": min(own)[1] if own else "",
                "flat_ps": min(flats) if flats else None,
                "ports_timed": len({record["port"] for _, record in shares}), "ports": len(ports)})
    return rows


def figure(value):
    return "no path" if value is None else f"{value:.1f}"


FIELDS = ("mode", "corner", "check", "lane", "orientation", "group", "direction", "budget_ps", "top_share_ps",
          "top_port", "top_register", "lane_share_ps", "lane_port", "flat_ps", "ports_timed", "ports")


def write_csv(path, rows):
    with open(path, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=FIELDS)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.1f}" if isinstance(value, float) else value)
                             for key, value in row.items()})


def simple_table(head, body):
    widths = [max(len(str(row[column])) for row in [head] + body) for column in range(len(head))]
    border = " ".join("=" * width for width in widths)
    lines = [border, " ".join(str(cell).ljust(width) for cell, width in zip(head, widths)).rstrip(), border]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    return lines + [border]


def mode_tables(rows, modes, periods):
    lanes = []
    for row in rows:
        if (row["lane"], row["orientation"]) not in lanes:
            lanes.append((row["lane"], row["orientation"]))

    # Lanes in a generate block come first in the netlist, so the columns go
    # by lane number.
    lanes.sort(key=lambda entry: int(re.search(r"(\d+)$", entry[0]).group(1)))
    tables = {}
    for mode in modes:
        head = ["port group", "check", "budget", "lane"] + [f"{lane} ({orientation})" for lane, orientation in lanes]
        body = []
        groups = []
        for row in rows:
            if row["mode"] == mode and row["group"] not in groups:
                groups.append(row["group"])
        for group in groups:
            for check, _ in CHECKS:
                picked = {row["lane"]: row for row in rows
                          if row["mode"] == mode and row["group"] == group and row["check"] == check}
                first = next(iter(picked.values()))
                body.append([group, check, figure(first["budget_ps"]), figure(first["lane_share_ps"])]
                            + [figure(picked[lane]["top_share_ps"]) for lane, _ in lanes])
        tables[mode] = (f"{mode}, clock period {periods[mode]:g} ps", simple_table(head, body))
    return tables


def write_rst(path, tables, command):
    lines = []
    for title, table in tables.values():
        lines += [f".. table:: {title}", ""] + ["   " + line if line else "" for line in table] + [""]
    lines += ["Generated by::", "", f"    {command}", ""]
    path.write_text("\n".join(lines))


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


# MAIN
def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path, required=True)
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--lane-netlist", type=Path, required=True)
    parser.add_argument("--lane-spef", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args(argv)
    command_line = "python3 scripts/lane_budgets.py " + " ".join(shlex.quote(arg) for arg in (argv or sys.argv[1:]))

    records = {}
    try:
        command = shlex.split(os.environ.get("PNR", ""))
        if not command:
            raise Unchecked("PNR is not set; it names the layout tool's command")
        if not os.environ.get("PLATFORM_DIR"):
            raise Unchecked("PLATFORM_DIR is not set")
        inputs = [args.top_netlist, args.top_spef, args.top_def, args.lane_netlist, args.lane_spef,
                  ROOT / SESSION_TCL]
        lane_level = os.environ.get("LANE_CONSTRAINTS") or os.environ.get("LANE_LEVEL", "fbc_lane")
        inputs += [ROOT / f"constraints/{design}.{mode}.sdc" for design in ("fbc_top", lane_level)
                   for mode in args.modes]
        for path in inputs:
            if not path.is_file() or path.stat().st_size == 0:
                raise Unchecked(f"missing or empty input {path}")
        for name in ("top_netlist", "top_spef", "top_def", "lane_netlist", "lane_spef"):
            setattr(args, name, getattr(args, name).resolve())
        out = args.out.resolve()
        out.mkdir(parents=True, exist_ok=True)

        orientations = lane_orientations(args.top_def)
        rows = []
        periods = {}
        for mode in args.modes:
            for check, corner in CHECKS:
                lane_run = session(command, args, "lane", mode, corner, out, records)
                check_ports(lane_run, lane_run["budgets"])
                flat_run = session(command, args, "flat", mode, corner, out, records, lane_run["reference"])
                if sorted(flat_run["lanes"]) != sorted(orientations):
                    raise Unchecked(f"flat {mode} {corner}: lanes {' '.join(flat_run['lanes'])} against "
                                    f"{' '.join(sorted(orientations))} in {args.top_def}")
                if flat_run["period"] != lane_run["period"]:
                    raise Unchecked(f"{mode} {corner}: the top's clock period is {flat_run['period']} ps, "
                                    f"the lane's {lane_run['period']} ps")
                periods[mode] = lane_run["period"]
                rows += collect(mode, check, lane_run, flat_run, orientations)
    except Unchecked as error:
        print(f"lane_budgets.py: not checked: {error}", file=sys.stderr)
        return 2

    # VERDICT
    misses = [row for row in rows if row["top_share_ps"] is not None and row["top_share_ps"] < 0]
    pathless = [row for row in rows if row["top_share_ps"] is None]
    lane_pathless = {(row["mode"], row["check"], row["group"]) for row in rows if row["lane_share_ps"] is None}
    problems = [f"{row['lane']} ({row['orientation']}) {row['group']} {row['check']} {row['mode']}: "
                f"{row['top_share_ps']:.1f} ps at {row['top_port']}, "
                f"{'from' if row['direction'] == 'input' else 'to'} {row['top_register']}"
                for row in misses]
    problems += [f"{row['lane']} {row['group']} {row['check']} {row['mode']}: no path at the top"
                 for row in pathless]
    problems += [f"lane {group} {check} {mode}: no path in the lane's run"
                 for mode, check, group in sorted(lane_pathless)]
    if problems:
        verdict = f"FAIL: {len(misses)} group placements miss, {len(pathless) + len(lane_pathless)} have no path"
    else:
        verdict = "PASS: the top's share of every port group meets the lane's budget in every placement"

    write_csv(out / "lane_budgets.csv", rows)
    tables = mode_tables(rows, args.modes, periods)
    write_rst(out / "lane_budgets.rst", tables, command_line)
    lines = ["Slack in ps of the top's share against the lane's budget; setup at SS, hold at FF.",
             "The lane column is the lane's own share from its run alone.", ""]
    for title, table in tables.values():
        lines += [title, ""] + table + [""]
    lines += ["Inputs:", ""]
    lines += [f"{path}  sha256 {digest(path)}" for path in (args.top_def, args.top_netlist, args.top_spef,
                                                            args.lane_netlist, args.lane_spef)]
    lines += ["", "Sessions:", ""]
    for (mode, corner, level), record in records.items():
        lines.append(f"{mode:<6}{corner:<4}{level:<6}{record['seconds']:>7.1f} s{record['peak_mb']:>8.0f} MB  "
                     f"{record['status']}")
    lines += ["", "Misses and groups without a path:", ""] + (problems or ["none"]) + ["", verdict]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print((out / "summary.txt").read_text(), end="")
    return 1 if problems else 0


if __name__ == "__main__":
    # A crash of the script itself must not read as a pass.
    try:
        code = main()
    except Exception:
        traceback.print_exc()
        code = 2
    sys.exit(code)
