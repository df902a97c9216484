#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

SCRIPT = "flow/lane/context_loop.tcl"
CORNERS = ("SS", "FF")             # setup is judged at the first, hold at every one
SESSION_LIMIT = 1800               # seconds for one timing session
PATH_LINE = re.compile(r"^(setup|hold) (-?\d+(?:\.\d+)?) ps from (\S+) to (\S+)$")


class Undecided(Exception):
    pass


# REPORTS
def read_report(path):
    if not os.path.isfile(path):
        raise Undecided(f"missing report {path}")
    figures = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line:
                continue
            fields = line.split()
            key = fields[0]
            if key in ("def", "spef"):
                figures[key] = line
            elif key == "corner":
                if len(fields) != 2:
                    raise Undecided(f"{path}:{number}: unreadable corner: {line}")
                figures["corner"] = fields[1]
            elif key == "registers":
                if not re.fullmatch(r"registers \d+", line):
                    raise Undecided(f"{path}:{number}: unreadable register count: {line}")
                figures["registers"] = int(line.split()[1])
            elif key in ("setup", "hold"):
                match = PATH_LINE.match(line)
                if not match:
                    raise Undecided(f"{path}:{number}: unreadable {key} line: {line}")
                # A slack printed as -0.00 is still negative.
                text = match.group(2)
                figures[key] = (float(text), text.startswith("-"), match.group(3), match.group(4))
            else:
                raise Undecided(f"{path}:{number}: unknown line: {line}")
    for key in ("corner", "registers", "setup", "hold"):
        if figures.get(key) is None:
            raise Undecided(f"{path}: no {key} figure")
    return figures


def judge(paths):
    reports = [read_report(path) for path in paths]
    corners = [report["corner"] for report in reports]
    if CORNERS[0] not in corners:
        raise Undecided(f"no report at the {CORNERS[0]} corner, where setup is judged")
    if len(set(corners)) != len(corners):
        raise Undecided(f"corners given twice: {corners}")
    counts = {report["registers"] for report in reports}
    if len(counts) != 1:
        raise Undecided(f"the corners find different loop registers: {sorted(counts)}")

    failed = 0
    count = counts.pop()
    good = count > 0
    print(f"{'PASS' if good else 'FAIL'}  registers  {count} context registers feed themselves")
    failed += not good
    for report in reports:
        checks = ["setup", "hold"] if report["corner"] == CORNERS[0] else ["hold"]
        for check in checks:
            slack, negative, start, end = report[check]
            good = not negative and slack >= 0
            print(f"{'PASS' if good else 'FAIL'}  {check:<9}  {report['corner']} {slack:.2f} ps, from {start} to {end}")
            failed += not good
    return failed


# SESSIONS
def run_sessions(results, out, design):
    command = shlex.split(os.environ.get("PNR", ""))
    if not command:
        raise Undecided("PNR is not set: give the layout tool's command line")
    if not os.environ.get("PLATFORM_DIR"):
        raise Undecided("PLATFORM_DIR is not set")
    inputs = {"CONTEXT_DEF": os.path.join(results, "6_final.def"),
              "CONTEXT_SPEF": os.path.join(results, "6_final.spef")}
    for path in list(inputs.values()) + [SCRIPT, design]:
        if not os.path.isfile(path):
            raise Undecided(f"missing {path}")
    with open(design) as file:
        files = json.load(file)["files"]

    os.makedirs(out, exist_ok=True)
    paths = []
    for corner in CORNERS:
        report = os.path.join(out, f"context_loop_{corner}.txt")
        log = os.path.join(out, f"context_loop_{corner}.log")
        if os.path.exists(report):
            os.remove(report)
        environment = dict(os.environ, CORNER=corner, CONTEXT_REPORT=report,
                           RTL_FILES=" ".join(files), **inputs)
        environment.setdefault("EXTRA_LEFS", "")
        environment.setdefault("EXTRA_LIBS", "")
        with open(log, "w") as output:
            try:
                session = subprocess.run(command + [SCRIPT], env=environment, stdout=output,
                                         stderr=subprocess.STDOUT, timeout=SESSION_LIMIT)
            except subprocess.TimeoutExpired:
                raise Undecided(f"the {corner} session ran over {SESSION_LIMIT} s, see {log}")
            except OSError as error:
                raise Undecided(f"the layout tool did not start: {error}")
        if session.returncode != 0:
            raise Undecided(f"the {corner} session ended with exit code {session.returncode}, see {log}")
        paths.append(report)
    return paths


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="time the routed lane, then judge the reports")
    run.add_argument("results", help="the lane's build folder, with 6_final.def and 6_final.spef")
    run.add_argument("--out", help="folder for reports and logs, by default the build folder")
    run.add_argument("--design", default="designs/fbc_lane.json")
    given = commands.add_parser("judge", help="judge reports that a session wrote")
    given.add_argument("reports", nargs="+")
    args = parser.parse_args()

    try:
        if args.command == "run":
            paths = run_sessions(args.results, args.out or args.results, args.design)
        else:
            paths = args.reports
        failed = judge(paths)
    except (Undecided, OSError, ValueError) as error:
        print(f"FAIL  context loop: {error}")
        return 2
    print(f"{'FAIL' if failed else 'PASS'}  context loop: {failed} of the checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
