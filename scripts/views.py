#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from flat_timing import lane_instances  # noqa: E402
WRITE_TCL = "flow/common/views.tcl"
READ_TCL = "flow/common/read_views.tcl"
LEVELS = ("lane", "top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SRAMS = ("fakeram7_64x256", "fakeregfile_64x64")
SESSION_LIMIT = 1800    # seconds
TOLERANCE = 0.002       # ps; the sessions print slack to 0.001 ps
SUPPLIES = ("VDD", "VSS")
CHIP_LAYERS = ("M8", "M9")
BLOCKED_LAYERS = tuple(f"M{number}" for number in range(1, 8))


class Unchecked(Exception):
    pass


# THE VIEWS
def view_files():
    """Every file of the hand-off, with what it is."""
    layouts = {"lane": "lane layout", "top": "top layout, the lanes merged in"}
    abstracts = {"lane": "lane abstract, as the top was built with it", "top": "top abstract for the chip"}
    models = {"lane": "lane timing model, as the top was closed with it", "top": "top timing model"}
    files = []
    for level in LEVELS:
        design = f"fbc_{level}"
        files.append((f"{design}.gds", layouts[level]))
        files.append((f"{design}.lef", abstracts[level]))
        files.append((f"{design}.v", f"{level} netlist without fill and taps"))
        for corner in CORNERS:
            files.append((f"{design}_{corner}.lib", f"{models[level]}, {corner}"))
            files.append((f"{design}_{corner}.spef", f"{level} parasitics, {corner}"))
            for mode in MODES:
                files.append((f"{design}_{corner}.{mode}.sdc", f"{level} constraints, {mode} mode at {corner}"))
    return files


def record_files():
    """What the writing sessions timed with the constraints as committed."""
    names = []
    for level in LEVELS:
        for corner in CORNERS:
            for mode in MODES:
                stem = f"work/fbc_{level}_{corner}.{mode}"
                names += [f"{stem}.txt", f"{stem}.ports.txt"]
    return names


# SESSIONS
def run_session(command, env, log_path):
    log_path.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            return f"could not start: {error}", 0.0
        expired = threading.Event()

        def stop():
            expired.set()
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass

        timer = threading.Timer(SESSION_LIMIT, stop)
        timer.start()
        process.wait()
        timer.cancel()
    seconds = time.monotonic() - start
    if expired.is_set():
        return f"timed out after {SESSION_LIMIT} s", seconds
    if process.returncode != 0:
        return f"exit {process.returncode}", seconds
    return "ran", seconds


def layout_command():
    command = shlex.split(os.environ.get("PNR", ""))
    if not command:
        raise Unchecked("PNR is not set; it names the layout tool's command")
    if not os.environ.get("PLATFORM_DIR"):
        raise Unchecked("PLATFORM_DIR is not set")
    return command


def settings(text):
    """The KEY=VALUE words of a make variable such as LANE_ENV."""
    found = {}
    for word in shlex.split(text):
        key, equals, value = word.partition("=")
        if not equals or not key:
            raise Unchecked(f"not a setting: {word!r}")
        found[key] = value
    return found


def log_tail(path, lines=20):
    try:
        return "\n".join(path.read_text(errors="replace").splitlines()[-lines:])
    except OSError:
        return "(no log)"


# WRITING
def prepare(out):
    if out.exists():
        if out.resolve() == ROOT or not out.is_dir():
            raise Unchecked(f"{out} is not a views folder")
        if any(out.iterdir()) and not (out / "work").is_dir():
            raise Unchecked(f"{out} holds files but no work folder, so it is left alone")
        shutil.rmtree(out)
    (out / "work").mkdir(parents=True)


def write(args):
    command = layout_command()
    out = args.out
    prepare(out)
    environments = {"lane": settings(args.lane_env), "top": settings(args.top_env)}

    # COPIES
    # The lane's abstract, models and parasitics are its routed views, which
    # the top was closed with.
    copies = [(args.lane / "6_final.gds", "fbc_lane.gds"), (args.top / "6_final.gds", "fbc_top.gds"),
              (args.lane / "6_final.v", "fbc_lane.v"), (args.top / "6_final.v", "fbc_top.v"),
              (args.lane_views / "fbc_lane.lef", "fbc_lane.lef")]
    for corner in CORNERS:
        for kind in ("lib", "spef"):
            copies.append((args.lane_views / f"fbc_lane_{corner}.{kind}", f"fbc_lane_{corner}.{kind}"))
    for source, name in copies:
        if not source.is_file():
            raise Unchecked(f"missing {source}")
        shutil.copyfile(source, out / name)

    # LAYOUT SESSIONS
    # The top's model session of a corner writes the parasitics that its
    # constraint sessions read.
    sessions = []
    for corner in CORNERS:
        sessions.append(("top", corner, "model"))
        sessions += [(level, corner, mode) for mode in MODES for level in LEVELS]
    lines = []
    for level, corner, mode in sessions:
        env = dict(os.environ)
        env.update(environments[level])
        env.update({"VIEWS_OUT": str(out), "LEVEL": level, "CORNER": corner, "MODE": mode})
        log = out / "work" / "logs" / f"{level}_{corner}_{mode}.log"
        status, seconds = run_session(command + [WRITE_TCL], env, log)
        lines.append(f"{level:<5}{corner:<4}{mode:<7}{seconds:7.1f} s  {status}")
        print(lines[-1], flush=True)
        if status != "ran":
            print(log_tail(log), file=sys.stderr)
            raise Unchecked(f"session {level} {corner} {mode}: {status}, see {log}")
    (out / "work" / "sessions.txt").write_text("\n".join(lines) + "\n")
    return 0


# CONSTRAINTS AS TEXT
ABSOLUTE_PATH = re.compile(r"(?:^|[\s{\"'\[=])(/[A-Za-z0-9_.~-]+/)")
PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+(\S+)\s")
NUMBER = re.compile(r"^-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?$")
HELPERS = ("at_mean_arrival", "mean_clock_arrival", "clock_tree_built", "scan_free", "::env")


def sdc_problems(text, name):
    """Reasons why a constraints file does not stand alone."""
    problems = []
    for number, line in enumerate(text.splitlines(), 1):
        code = "" if line.lstrip().startswith("#") else line
        where = f"{name}:{number}"
        if re.search(r"(?:^|[\s\[;{])source\s", code):
            problems.append(f"{where}: sources another file")
        match = ABSOLUTE_PATH.search(line)
        if match:
            problems.append(f"{where}: names the path {match.group(1)}")
        if "-reference_pin" in code:
            problems.append(f"{where}: a port delay still counts from a reference pin")
        for helper in HELPERS:
            if helper in code:
                problems.append(f"{where}: uses {helper} of the flow")
        delay = PORT_DELAY.match(code)
        if delay and not NUMBER.match(delay.group(2)):
            problems.append(f"{where}: {delay.group(1)} with {delay.group(2)!r} for a delay")
        if delay and " -clock " not in code:
            problems.append(f"{where}: {delay.group(1)} without a clock")
    if not any(PORT_DELAY.match(line) for line in text.splitlines()):
        problems.append(f"{name}: no port delay at all")
    if "create_clock" not in text:
        problems.append(f"{name}: no clock")
    if "set_propagated_clock" not in text:
        problems.append(f"{name}: clocks not propagated")
    return problems


# LAYOUTS
def read_gds(path):
    try:
        import klayout.db as db
    except ImportError as error:
        raise Unchecked(f"KLayout's Python module is missing: {error}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        return None, [f"{path.name}: does not read: {error}"]
    tops = list(layout.top_cells())
    if len(tops) != 1:
        return None, [f"{path.name}: {len(tops)} top cells"]
    top = tops[0]
    layers = [index for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()]
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_instances() == 0)
    found = {"top": top.name, "layers": len(layers), "cells": layout.cells(), "empty": empty,
             "box": top.dbbox(), "layout": layout}
    problems = [f"{path.name}: cell {name} has no layout" for name in empty if name not in SRAMS]
    return found, problems


# The top netlist sets the lane count, which the layout and the read-back of
# the timing views must both hold.
def netlist_lanes(views):
    return len(lane_instances(views / "fbc_top.v"))


def check_layouts(views, lanes):
    found = {}
    problems = []
    for level in LEVELS:
        design = f"fbc_{level}"
        gds, faults = read_gds(views / f"{design}.gds")
        problems += faults
        if gds is None:
            continue
        if gds["top"] != design:
            problems.append(f"{design}.gds: top cell {gds['top']}")
        found[level] = gds
    if "top" in found and "lane" in found:
        layout = found["top"]["layout"]
        top = layout.cell(found["top"]["top"])
        lane = layout.cell("fbc_lane")
        if lane is None:
            problems.append("fbc_top.gds: no cell fbc_lane")
        else:
            count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == lane.cell_index())
            found["top"]["lanes"] = count
            if count != lanes:
                problems.append(f"fbc_top.gds: {count} instances of fbc_lane, not {lanes} as in fbc_top.v")
            if lane.dbbox() != found["lane"]["box"]:
                problems.append(f"fbc_top.gds: its fbc_lane spans {lane.dbbox()}, fbc_lane.gds {found['lane']['box']}")
    for gds in found.values():
        del gds["layout"]
    return found, problems


# SESSION RECORDS
def parse_figures(text, source):
    """Worst slack and total negative slack of each side, from either session."""
    figures = {}
    closed = False
    for number, line in enumerate(text.splitlines(), 1):
        match = re.match(r"^(setup|hold) (worst slack|tns) (?:max|min) (-?\d+(?:\.\d+)?)$", line)
        if match:
            figures[f"{match.group(1)} {'wns' if match.group(2) == 'worst slack' else 'tns'}"] = float(match.group(3))
        elif line in ("end of figures", "end of results"):
            closed = True
    if not closed:
        raise Unchecked(f"{source}: no end marker, the record is cut short")
    for key in ("setup wns", "setup tns", "hold wns", "hold tns"):
        if key not in figures:
            raise Unchecked(f"{source}: no {key}")
    return figures


RESULT_PATTERNS = [
    ("level", re.compile(r"^level (lane|top)$")),
    ("corner", re.compile(r"^corner (\S+)$")),
    ("mode", re.compile(r"^mode (\S+)$")),
    ("cells", re.compile(r"^cells (\d+) lanes (\d+) unresolved (\d+) physical (\d+)$")),
    ("parasitics", re.compile(r"^parasitics unannotated (\d+) dangling (\d+) partial (\d+)$")),
    ("constraints", re.compile(r"^constraints messages (\d+) notes (\d+) gaps (\d+)$")),
    ("figure", re.compile(r"^(setup|hold) (worst slack|tns) (max|min) (-?\d+(?:\.\d+)?)$")),
    ("close", re.compile(r"^end of results$")),
]


def parse_results(text, source):
    found = {}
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
        elif key == "cells":
            found.update(zip(("cells", "lanes", "unresolved", "physical"), map(int, match.groups())))
        elif key == "parasitics":
            found.update(zip(("unannotated", "dangling", "partial"), map(int, match.groups())))
        elif key == "constraints":
            found.update(zip(("messages", "notes", "gaps"), map(int, match.groups())))
        elif key == "close":
            closed = True
    if not closed:
        raise Unchecked(f"{source}: no end marker, the results are cut short")
    found["figures"] = parse_figures(text, source)
    for key in ("level", "corner", "mode", "cells", "unannotated", "messages"):
        if key not in found:
            raise Unchecked(f"{source}: no {key} line")
    return found


def parse_port_slacks(text, source):
    slacks = {}
    lines = text.splitlines()
    if not lines or lines[-1] != "end of ports":
        raise Unchecked(f"{source}: no end marker, the list is cut short")
    for number, line in enumerate(lines[:-1], 1):
        match = re.match(r"^port (\S+) (none|-?\d+(?:\.\d+)?) (none|-?\d+(?:\.\d+)?)$", line)
        if not match:
            raise Unchecked(f"{source}:{number}: unparsed line: {line!r}")
        name, setup, hold = match.groups()
        if name in SUPPLIES:
            continue
        slacks[name] = tuple(None if value == "none" else float(value) for value in (setup, hold))
    return slacks


def parse_ports(text, source):
    ports = {}
    for number, line in enumerate(text.splitlines(), 1):
        match = re.match(r"^(\S+) (input|output|inout)$", line)
        if not match:
            raise Unchecked(f"{source}:{number}: unparsed line: {line!r}")
        ports[match.group(1)] = match.group(2)
    return ports


def parse_abstracts(text, source):
    found = {}
    lines = text.splitlines()
    if not lines or lines[-1] != "end of abstracts":
        raise Unchecked(f"{source}: no end marker, the table is cut short")
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        if words[0] == "macro" and len(words) == 5:
            found[words[1]] = {"class": words[2], "size": (float(words[3]), float(words[4])), "pins": {},
                               "obstructions": [], "liberty": {}}
        elif words[0] == "pin" and len(words) in (6, 7) and words[1] in found:
            layers = words[6].split(",") if len(words) == 7 else []
            found[words[1]]["pins"][words[2]] = {"direction": words[3].lower(), "use": words[4],
                                                 "edge": words[5] == "1", "layers": layers}
        elif words[0] == "obstruction" and len(words) in (2, 3) and words[1] in found:
            found[words[1]]["obstructions"] = words[2].split(",") if len(words) == 3 else []
        elif words[0] == "liberty" and len(words) == 5 and words[1] in found:
            found[words[1]]["liberty"].setdefault(words[2], {})[words[3]] = words[4].lower()
        else:
            raise Unchecked(f"{source}:{number}: unparsed line: {line!r}")
    return found


# JUDGEMENT
def judge_abstracts(abstracts, ports):
    problems = []
    for level in LEVELS:
        design = f"fbc_{level}"
        if design not in abstracts:
            problems.append(f"{design}.lef: no macro {design}")
            continue
        macro = abstracts[design]
        signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        if macro["class"] != "BLOCK":
            problems.append(f"{design}.lef: class {macro['class']}, not BLOCK")
        inside = sorted(name for name, pin in signals.items() if not pin["edge"])
        if inside:
            problems.append(f"{design}.lef: {len(inside)} pins off the outline, such as {inside[0]}")
        if sorted(supplies) != list(SUPPLIES):
            problems.append(f"{design}.lef: supply pins {sorted(supplies)}")
        directions = {name: pin["direction"] for name, pin in signals.items()}
        for corner in CORNERS:
            liberty = abstracts[design]["liberty"].get(corner)
            if liberty is None:
                problems.append(f"{design}_{corner}.lib: not read")
            elif liberty != directions:
                problems.append(f"{design}_{corner}.lib: pins differ from {design}.lef ({difference(liberty, directions)})")
        if level in ports and ports[level] != directions:
            problems.append(f"{design}.v: ports differ from {design}.lef ({difference(ports[level], directions)})")

        # The chip reaches the top's supply on the layers above the routing,
        # and nothing else there.
        if level == "top":
            for name, pin in supplies.items():
                missing = [layer for layer in CHIP_LAYERS if layer not in pin["layers"]]
                if missing:
                    problems.append(f"{design}.lef: {name} has no shape on {', '.join(missing)}")
            above = [layer for layer in macro["obstructions"] if layer in CHIP_LAYERS or layer in ("V7", "V8")]
            if above:
                problems.append(f"{design}.lef: obstructions on {', '.join(above)}")
            missing = [layer for layer in BLOCKED_LAYERS if layer not in macro["obstructions"]]
            if missing:
                problems.append(f"{design}.lef: no obstruction on {', '.join(missing)}")
    return problems


def difference(found, expected):
    extra = sorted(set(found) - set(expected))
    missing = sorted(set(expected) - set(found))
    turned = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    parts = []
    for label, names in (("extra", extra), ("missing", missing), ("other direction", turned)):
        if names:
            parts.append(f"{label} {len(names)}, such as {names[0]}")
    return "; ".join(parts)


def judge_timing(level, corner, mode, results, written, written_ports, read_ports, lanes):
    problems = []
    where = f"{level} {mode} {corner}"
    if (results["level"], results["corner"], results["mode"]) != (level, corner, mode):
        raise Unchecked(f"{where}: the results belong to another session")
    if results["unresolved"]:
        problems.append(f"{where}: {results['unresolved']} cells without a timing view")
    if results["physical"]:
        problems.append(f"{where}: {results['physical']} fill, tap or decap cells in the netlist")
    expected_lanes = lanes if level == "top" else 0
    if results["lanes"] != expected_lanes:
        problems.append(f"{where}: {results['lanes']} lane instances, not {expected_lanes}")
    if results["unannotated"] or results["partial"]:
        problems.append(f"{where}: {results['unannotated']} loaded nets without parasitics, "
                        f"{results['partial']} partly annotated")
    if results["messages"]:
        problems.append(f"{where}: {results['messages']} messages while the constraints were read")
    if results["gaps"]:
        problems.append(f"{where}: {results['gaps']} gaps in the constraints (check_setup)")
    # Both sides are read from 0.001 ps prints, so a difference is rounded to
    # that step before it is judged, or 0.002 reads as 0.0020000000000095.
    for key, value in written.items():
        if round(abs(results["figures"][key] - value), 3) > TOLERANCE:
            problems.append(f"{where}: {key} {results['figures'][key]:.3f} read back, "
                            f"{value:.3f} with the committed constraints")
    if set(read_ports) != set(written_ports):
        problems.append(f"{where}: the ports timed differ ({difference(read_ports, written_ports)})")
    drift = 0.0
    for name in set(read_ports) & set(written_ports):
        for before, after in zip(written_ports[name], read_ports[name]):
            if (before is None) != (after is None):
                problems.append(f"{where}: {name} is timed on one side only")
            elif before is not None:
                drift = max(drift, round(abs(after - before), 3))
    if drift > TOLERANCE:
        problems.append(f"{where}: a port's worst slack moved by {drift:.3f} ps")
    results["drift"] = drift
    return problems


# CHECKING
def check(args):
    views = args.views
    (views / "summary.txt").unlink(missing_ok=True)
    shutil.rmtree(views / "check", ignore_errors=True)
    start = time.monotonic()
    stages = []
    problems = []
    gds = {}
    timing = {}
    abstracts = {}
    try:
        return check_stages(views, stages, problems, gds, timing, abstracts, start)
    except Unchecked as error:
        write_summary(views, stages, gds, abstracts, {}, problems, f"NOT CHECKED: {error}", time.monotonic() - start)
        raise


def check_stages(views, stages, problems, gds, timing, abstracts, start):

    # INVENTORY
    missing = [name for name, _ in view_files() if not (views / name).is_file() or (views / name).stat().st_size == 0]
    missing += [name for name in record_files() if not (views / name).is_file()]
    if missing:
        raise Unchecked(f"{len(missing)} views missing or empty in {views}, such as {missing[0]}")
    lanes = netlist_lanes(views)
    if not lanes:
        raise Unchecked(f"no instance of fbc_lane in {views / 'fbc_top.v'}")
    stages.append(f"inventory: every view present, {lanes} lane instances in fbc_top.v")

    # CONSTRAINTS
    for level in LEVELS:
        for corner in CORNERS:
            for mode in MODES:
                name = f"fbc_{level}_{corner}.{mode}.sdc"
                problems += sdc_problems((views / name).read_text(errors="replace"), name)
    if not problems:
        stages.append(f"constraints: {len(LEVELS) * len(CORNERS) * len(MODES)} files stand alone")
        found, faults = check_layouts(views, lanes)
        gds.update(found)
        problems += faults
    if not problems:
        stages.append("layouts: both read in KLayout")
        command = layout_command()
        check_dir = views / "check"
        sessions = [("abstract", "SS", "lef")]
        sessions += [(level, corner, mode) for level in LEVELS for corner in CORNERS for mode in MODES]
        records = {}
        for level, corner, mode in sessions:
            folder = check_dir / f"{level}_{corner}_{mode}"
            env = dict(os.environ)
            env.update({"VIEWS_DIR": str(views), "CHECK_DIR": str(folder), "LEVEL": level,
                        "CORNER": corner, "MODE": mode})
            status, seconds = run_session(command + [READ_TCL], env, folder / "session.log")
            records[(level, corner, mode)] = (status, seconds)
            if status != "ran":
                problems.append(f"read-back {level} {corner} {mode}: session {status}, see {folder}/session.log")
                break
        if not problems:
            ports = {}
            for level in LEVELS:
                folder = check_dir / f"{level}_SS_func"
                ports[level] = {name: direction for name, direction in
                                parse_ports((folder / "ports.txt").read_text(), str(folder / "ports.txt")).items()
                                if name not in SUPPLIES}
            path = check_dir / "abstract_SS_lef" / "abstract.txt"
            if not path.is_file():
                raise Unchecked(f"no table of the abstracts, see {path.parent}/session.log")
            abstracts.update(parse_abstracts(path.read_text(), str(path)))
            problems += judge_abstracts(abstracts, ports)
            for level in LEVELS:
                for corner in CORNERS:
                    for mode in MODES:
                        folder = check_dir / f"{level}_{corner}_{mode}"
                        stem = views / "work" / f"fbc_{level}_{corner}.{mode}"
                        for required in ("results.txt", "port_slacks.txt"):
                            if not (folder / required).is_file():
                                raise Unchecked(f"{level} {mode} {corner}: no {required}, see {folder}/session.log")
                        results = parse_results((folder / "results.txt").read_text(), str(folder / "results.txt"))
                        written = parse_figures(Path(f"{stem}.txt").read_text(), f"{stem}.txt")
                        written_ports = parse_port_slacks(Path(f"{stem}.ports.txt").read_text(), f"{stem}.ports.txt")
                        read_ports = parse_port_slacks((folder / "port_slacks.txt").read_text(),
                                                       str(folder / "port_slacks.txt"))
                        problems += judge_timing(level, corner, mode, results, written, written_ports, read_ports,
                                                 lanes)
                        results["seconds"] = records[(level, corner, mode)][1]
                        timing[(level, corner, mode)] = results
            stages.append(f"read-back sessions: {len(sessions)}")

    verdict = "FAIL: " + problems[0] if problems else "PASS: every view read back"
    write_summary(views, stages, gds, abstracts, timing, problems, verdict, time.monotonic() - start)
    print((views / "summary.txt").read_text(), end="")
    return 1 if problems else 0


# SUMMARY
def write_summary(views, stages, gds, abstracts, timing, problems, verdict, seconds):
    lines = ["Hand-off views of fbc_lane and fbc_top, each read back once by the tool that uses it.", ""]
    lines += ["Written:", ""]
    for name, what in view_files():
        path = views / name
        size = f"{path.stat().st_size / 1e6:9.1f} MB" if path.is_file() else "  missing"
        lines.append(f"  {name:<28}{size}  {what}")
    lines += ["", f"The kit has no GDS of the SRAMs ({', '.join(SRAMS)}), so their cells are empty in both GDS files.",
              "They also have a typical timing view only, derated by 10% at every corner, on which the lane's",
              "paths into and out of them rest.", ""]

    sessions = views / "work" / "sessions.txt"
    if sessions.is_file():
        lines += ["Writing sessions (the top's model sessions also write its SPEF, and at SS its LEF):", ""]
        lines += [f"  {line}" for line in sessions.read_text().splitlines()]
        lines.append("")

    lines += ["Read back:", ""]
    for level, found in gds.items():
        text = (f"  fbc_{level}.gds in KLayout: top cell {found['top']}, {found['layers']} layers with shapes, "
                f"{found['cells']} cells")
        if "lanes" in found:
            text += f", {found['lanes']} instances of fbc_lane"
        lines.append(text)
        if found["empty"]:
            lines.append(f"    cells without layout: {', '.join(found['empty'])}")
    for design, macro in abstracts.items():
        signals = [pin for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
        layers = sorted({layer for pin in signals for layer in pin["layers"]})
        supply = sorted({layer for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND")
                         for layer in pin["layers"]})
        lines.append(f"  {design}.lef in a scratch layout session: {macro['class']} {macro['size'][0]:.3f} x "
                     f"{macro['size'][1]:.3f} um, {len(signals)} signal pins on {', '.join(layers)}, "
                     f"supply on {', '.join(supply)}, obstructions on {', '.join(macro['obstructions'])}")
        lines.append(f"    {design}_SS/TT/FF.lib read in the same session, "
                     f"{len(macro['liberty'].get('SS', {}))} pins each")
    if timing:
        lines += ["", "  Timing of each netlist with its LEF, Liberty, SPEF and SDC views (ps):", ""]
        head = ["level", "mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "cells",
                "unresolved", "unannotated", "messages", "gaps", "port drift", "time"]
        rows = [head]
        for (level, corner, mode), results in timing.items():
            figures = results["figures"]
            rows.append([level, mode, corner, f"{figures['setup wns']:.3f}", f"{figures['setup tns']:.3f}",
                         f"{figures['hold wns']:.3f}", f"{figures['hold tns']:.3f}", str(results["cells"]),
                         str(results["unresolved"]), str(results["unannotated"]), str(results["messages"]),
                         str(results["gaps"]), f"{results['drift']:.3f}", f"{results['seconds']:.1f} s"])
        widths = [max(len(row[column]) for row in rows) for column in range(len(head))]
        lines += ["  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
        lines += ["", "  Port drift is the largest change of a port's worst slack against the same corner and",
                  "  mode timed with the committed constraints, whose figures the read-back must equal."]
    lines += ["", "Stages passed:", ""] + [f"  {stage}" for stage in stages]
    lines += ["", "Problems:", ""] + ([f"  {problem}" for problem in problems] or ["  none"])
    lines += ["", f"Check took {seconds:.0f} s.", verdict]
    (views / "summary.txt").write_text("\n".join(lines) + "\n")


# MAIN
def main(argv=None):
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    writing = steps.add_parser("write", help="write the views of both levels")
    writing.add_argument("--out", type=Path, required=True)
    writing.add_argument("--lane", type=Path, required=True, help="the lane's build folder")
    writing.add_argument("--top", type=Path, required=True, help="the top's build folder")
    writing.add_argument("--lane-views", type=Path, required=True, help="the routed lane's views")
    writing.add_argument("--lane-env", default="", help="settings of the lane's layout sessions")
    writing.add_argument("--top-env", default="", help="settings of the top's layout sessions")
    checking = steps.add_parser("check", help="read every view back")
    checking.add_argument("--views", type=Path, required=True)
    args = parser.parse_args(argv)

    try:
        if args.step == "write":
            return write(args)
        if not args.views.is_dir():
            raise Unchecked(f"no views folder {args.views}")
        return check(args)
    except Unchecked as error:
        print(f"views.py: {'not written' if args.step == 'write' else 'not checked'}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    # A crash of the script itself must not read as a pass.
    try:
        code = main()
    except Exception:
        traceback.print_exc()
        code = 2
    sys.exit(code)
