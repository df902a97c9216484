#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import lockstep_sources  # noqa: E402
import sim_checks  # noqa: E402

PASSED, FAILED, NOT_RUN = 0, 1, 2
RUN_TIMEOUT = 300                     # seconds a simulation
NOTES_SHOWN = 12
LOG_HEAD = 4000
LOG_TAIL = 400
OLD_LANE_DESIGN = "designs/fbc_lane.json"
OLD_TOP_DESIGN = "build/fbc8_eco/src/design.json"
NEW_LANE_DESIGN = "designs/fbc8lp_lane.json"
NEW_TOP_DESIGN = "build/fbc8lp/src/design.json"
SIGNOFF_CONFIG = "signoff/fbc8lp_top.toml"
LANE_BENCH = "tb/lp/fbc_lane_lockstep_tb.sv"
TOP_BENCH = "tb/lp/fbc_top_lockstep_tb.sv"
STALL_PATCH = "tb/lp/top_bench_stalls.patch"
STALL_FIGURE = "FIGURE stalled_pixels_per_kcycle "
CORE_PERIOD_NS = 0.909

SOURCES_HINT = {
    OLD_TOP_DESIGN: "make RELEASE=2.0 eco-sources",
    NEW_TOP_DESIGN: "make gated-sources",
}

# RUNS
# Each run is a check, a name and the bench's run-time arguments
RUNS = (
    ("lane", "seed 1", "+seed=1 +rounds=6 +resets=8"),
    ("lane", "seed 2", "+seed=2 +rounds=6 +resets=8"),
    ("lane", "seed 3 write queue", "+seed=3 +rounds=2 +more=write_queue +resets=8"),
    ("lane", "seed 4 raw threshold", "+seed=4 +rounds=2 +more=raw_threshold +resets=6"),
    ("lane", "seed 5 halving", "+seed=5 +rounds=2 +more=halving +resets=6"),
    ("lane", "seed 6 random tiles", "+seed=6 +rounds=0 +random=160 +resets=20 +coding"),
    ("lane", "seed 7 random tiles", "+seed=7 +rounds=0 +random=160 +resets=20 +coding"),
    ("lane", "seed 8 cases, random", "+seed=8 +rounds=1 +random=96 +resets=18 +coding"),
    ("top", "seed 1", "+seed=1 +rounds=24"),
    ("top", "seed 2", "+seed=2 +rounds=24"),
    ("top", "seed 3 hready tied", "+seed=3 +rounds=24 +hready_tied"),
    ("stall", "seed 1", "+test=workload_stalls +seed=1"),
    ("stall", "seed 2", "+test=workload_stalls +seed=2"),
)
CHECKS = ("lane", "top", "stall")
BENCH_FAILURE = r"^(BENCH FAIL|LOCKSTEP DIFF)"
FAIL_PATTERN = BENCH_FAILURE + r"|(?i:assertion failed)"

# MUTANTS
# Each one edits a copy of one file of release 2.1's lane, and each edit must match exactly once.
# A text edit in a generate loop reaches every instance, so the context mutants test the genvar.
MUTANTS = {
    "queue_entry": {
        "file": "rtl/lane_lp/fbc_lane_packer.sv",
        "edits": [(".enable      (raw_here | coded_here),", ".enable      ((raw_here | coded_here) & (entry != 6)),")],
        "what": "the clock gate of write queue entry 6 never opens",
    },
    "context_hit": {
        "file": "rtl/lane_lp/fbc_lane_context.sv",
        "edits": [(".enable      (reset | pair_last | hit_first[index] | hit_second[index]),",
                   ".enable      (reset | pair_last | hit_first[index]),")],
        "what": "the context gates drop the second sample's hit from their enable",
    },
    "fifo_entry": {
        "file": "rtl/lane_lp/fbc_lane_receive.sv",
        "edits": [(".enable      (fifo_push & (fifo_tail == 3'(entry))),",
                   ".enable      (fifo_push & (fifo_tail == 3'(entry)) & (entry != 3)),")],
        "what": "the clock gate of input FIFO entry 3 never opens",
    },
    "context_reset": {
        "file": "rtl/lane_lp/fbc_lane_context.sv",
        "edits": [("        count_state <= 6'd1;",
                   "        count_state <= (index == 11 && !pair_last) ? (halve ? count_total[6:1] : count_total[5:0])"
                   " : 6'd1;")],
        "what": "reset stuck at 0 in the sample count of context 11, which only a tile's last pair re-initializes "
                "(the edit tests index == 11, so it holds for g_context[11] alone)",
    },
    "context_halve": {
        "file": "rtl/lane_lp/fbc_lane_context.sv",
        "edits": [("        mantissa_state <= mantissa_total[16:1];",
                   "        mantissa_state <= index == 26 ? {mantissa_total[16:10], 1'b1, mantissa_total[8:1]}"
                   " : mantissa_total[16:1];")],
        "what": "bit 8 of the halved mantissa state of context 26 stuck at 1 "
                "(the edit tests index == 26, so it holds for g_context[26] alone)",
    },
    "context_read": {
        "file": "rtl/lane_lp/fbc_lane_context.sv",
        "edits": [("      count_read_second = count_read_second | (sample_count[index] & {6{hit_second[index]}});",
                   "      count_read_second = count_read_second | (sample_count[index] & {6{hit_second[index] ^ (index == 8)}});")],
        "what": "the second sample's hit of context 8 inverted in the count read (top mutant 29; the edit tests "
                "index == 8, so it holds for context 8 alone)",
    },
}


class NotRun(Exception):
    pass


# SOURCES

def read_json(path):
    try:
        return json.loads((ROOT / path).read_text())
    except (OSError, ValueError) as error:
        hint = SOURCES_HINT.get(path)
        raise NotRun(f"cannot read {path}: {error}" + (f"; write it with {hint}" if hint else ""))


def old_sources(work):
    try:
        record, _ = lockstep_sources.write_sources(work / "r20", OLD_LANE_DESIGN, OLD_TOP_DESIGN,
                                                   lockstep_sources.SUFFIX, ROOT)
    except (lockstep_sources.SourceError, OSError) as error:
        hint = SOURCES_HINT.get(OLD_TOP_DESIGN)
        raise NotRun(f"release 2.0's renamed copy: {error}; its top design comes from {hint}")
    return record


def make_mutant(name, work):
    mutant = MUTANTS[name]
    text = (ROOT / mutant["file"]).read_text()
    for old, new in mutant["edits"]:
        if text.count(old) != 1:
            raise NotRun(f"mutant {name}: {old.strip()!r} found {text.count(old)} times in {mutant['file']}")
        text = text.replace(old, new)
    copy = work / "mutants" / name / mutant["file"]
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    return mutant["file"], str(copy)


def substitute(files, replacement):
    if not replacement:
        return list(files)
    original, copy = replacement
    if original not in files:
        raise NotRun(f"{original} is not among the files {', '.join(files)}")
    return [copy if path == original else path for path in files]


def stall_bench(new_top, work):
    bench = new_top["bench"]["files"]
    if len(bench) != 1 or not bench[0].endswith("tb/fbc_tb.sv"):
        raise NotRun(f"{NEW_TOP_DESIGN} names the bench files {bench}, expected one fbc_tb.sv")
    folder = work / "stall_bench"
    if folder.exists():
        shutil.rmtree(folder)
    copy = folder / "tb" / "fbc_tb.sv"
    copy.parent.mkdir(parents=True)
    try:
        shutil.copyfile(ROOT / bench[0], copy)
    except OSError as error:
        raise NotRun(f"cannot copy the derivative's bench: {error}")
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(folder),
                             "-i", str(ROOT / STALL_PATCH)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
        raise NotRun(f"{STALL_PATCH} does not apply cleanly to {bench[0]}: {result.stdout.strip()}")
    return str(copy)


def write_filelist(path, files):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(files) + "\n")
    return path


# RUNS

# A faulty lane can repeat an assertion message in every clock, so a log keeps
# its head and tail only.
def write_log(log, output):
    lines = output.splitlines()
    if len(lines) > LOG_HEAD + LOG_TAIL:
        lines = lines[:LOG_HEAD] + [f"... {len(lines) - LOG_HEAD - LOG_TAIL} lines left out"] + lines[-LOG_TAIL:]
    log.write_text("\n".join(lines) + "\n")


def simulate(command, top, filelist, plusargs, seed, log):
    arguments = command + ["--top", top, "--filelist", str(filelist), "--seed", str(seed), "--threads", "1",
                           "--timeout", str(RUN_TIMEOUT)]
    for word in plusargs:
        arguments += ["--plusarg", word.lstrip("+")]
    start = time.monotonic()
    try:
        result = subprocess.run(arguments, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_TIMEOUT + 60)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"simulation did not finish: {error}", time.monotonic() - start
    write_log(log, result.stdout)
    return result.returncode, result.stdout, time.monotonic() - start


def judge(code, output, pass_mark):
    if code is None:
        return NOT_RUN, [output]
    failures = [line for line in output.splitlines() if re.search(FAIL_PATTERN, line)]
    if failures:
        bench = [line for line in failures if re.match(BENCH_FAILURE, line)]
        assertions = [line for line in failures if not re.match(BENCH_FAILURE, line)]
        if assertions:
            bench.append(f"{len(assertions)} failed assertions, the first: {assertions[0].strip()}")
        return FAILED, bench
    if pass_mark in output.splitlines():
        if code == 0:
            return PASSED, []
        return FAILED, [f"the simulation exited {code} although the bench passed"]
    tail = output.strip().splitlines()[-5:]
    return NOT_RUN, [f"no verdict, exit {code}"] + tail


LANE_CLOCKS = re.compile(r"^compared (\d+) clocks;")
TOP_CLOCKS = re.compile(r"^compared (\d+) clk_core and (\d+) clk_fabric cycles")
BENCH_END = re.compile(r"end at ([\d.]+) ns$")


def run_length(check, output):
    for line in output.splitlines():
        if check == "lane" and LANE_CLOCKS.match(line):
            return f"{LANE_CLOCKS.match(line)[1]} clocks"
        if check == "top" and TOP_CLOCKS.match(line):
            found = TOP_CLOCKS.match(line)
            return f"{found[1]} + {found[2]} clocks"
        if check == "stall" and BENCH_END.search(line):
            return f"{round(float(BENCH_END.search(line)[1]) / CORE_PERIOD_NS)} clocks"
    return "-"


SUMMARY = {
    "lane": r"^compared |^generated ",
    "top": r"^compared |^\d+ beats in |^\d+ AHB transfers",
    "stall": r"^FIGURE |^note: pix_ready|^\d+ frames checked",
}


def run_check(check, name, arguments, command, filelists):
    plusargs = arguments.split()
    seed = int(next(word for word in plusargs if word.startswith("+seed=")).split("=")[1])
    top, filelist, folder = filelists[check]
    log = folder / f"{check}_{name.replace(' ', '_')}.log"
    code, output, seconds = simulate(command, top, filelist, plusargs, seed, log)
    mark = "BENCH PASS" if check == "stall" else "LOCKSTEP PASS"
    verdict, notes = judge(code, output, mark)
    if check == "stall" and verdict == PASSED and not any(line.startswith(STALL_FIGURE) for line in output.splitlines()):
        verdict, notes = NOT_RUN, [f"no {STALL_FIGURE.strip()} line"]
    summary = [] if code is None else [line for line in output.splitlines() if re.search(SUMMARY[check], line)]
    length = "-" if code is None else run_length(check, output)
    return check, name, arguments, verdict, length, seconds, notes, summary


# MAIN

def main():
    parser = argparse.ArgumentParser(
        description="Runs release 2.0 and release 2.1 side by side: the lane lockstep bench on the lane workloads "
                    "and on generated tiles that halve every context and are reset in the middle of coding, "
                    "and the top lockstep bench with stalls, gaps and resets in mid-traffic, each comparing every "
                    "output in every clock, and the derivative's top bench with a run of the full-rate workload "
                    "under random AWREADY and WREADY stalls on release 2.1, checked against the model. Exit 0 if "
                    "all pass, 1 on a failure, otherwise 2 if a run could not run.",
        epilog="mutants, each on a copy of release 2.1's lane: " +
               "; ".join(f"{name}, {mutant['what']}" for name, mutant in MUTANTS.items()))
    parser.add_argument("--check", action="append", choices=CHECKS, help="check to run, repeatable (default: all)")
    parser.add_argument("--mutant", choices=sorted(MUTANTS), help="run on a copy of release 2.1's lane with this fault")
    parser.add_argument("--work", default="build/lp_tb", help="folder for copies, file lists and logs")
    args = parser.parse_args()
    checks = args.check or list(CHECKS)

    command = shlex.split(os.environ.get("SIMULATE", ""))
    if not command:
        print("lockstep: SIMULATE is not set; run through make, which takes it from the tool settings")
        return NOT_RUN

    work = Path(args.work)
    if not work.is_absolute():
        work = ROOT / work
    folder = work / (Path("mutants") / args.mutant if args.mutant else "rtl")
    folder.mkdir(parents=True, exist_ok=True)
    if args.mutant:
        print(f"mutant {args.mutant}: {MUTANTS[args.mutant]['what']}")

    results = []
    try:
        try:
            models = sim_checks.macro_models(SIGNOFF_CONFIG)
            cells = sim_checks.cell_models()
        except sim_checks.NotRun as error:
            raise NotRun(str(error))
        if not models:
            raise NotRun(f"{SIGNOFF_CONFIG} names no macro models")
        models.append(cells)
        old = old_sources(work)
        new_top = read_json(NEW_TOP_DESIGN)
        new_lane = read_json(NEW_LANE_DESIGN)
        replacement = make_mutant(args.mutant, work) if args.mutant else None
        new_lane_files = substitute(new_lane["files"], replacement)
        new_top_files = substitute(new_top["files"], replacement)
        filelists = {
            "lane": ("fbc_lane_lockstep_tb",
                     write_filelist(folder / "lane.f", old["lane"]["files"] + new_lane_files + models + [LANE_BENCH]),
                     folder),
            "top": ("fbc_top_lockstep_tb",
                    write_filelist(folder / "top.f", old["top"]["files"] + new_top_files + models + [TOP_BENCH]),
                    folder),
        }
        if "stall" in checks:
            filelists["stall"] = ("fbc_tb",
                                  write_filelist(folder / "stall.f", new_top_files + models + [stall_bench(new_top, work)]),
                                  folder)
    except NotRun as error:
        print(f"lockstep: {error}")
        return NOT_RUN

    for check, name, arguments in RUNS:
        if check in checks:
            results.append(run_check(check, name, arguments, command, filelists))

    # REPORT
    words = {PASSED: "PASS", FAILED: "FAIL", NOT_RUN: "NOT RUN"}
    for check, name, arguments, verdict, length, seconds, notes, summary in results:
        print(f"{words[verdict]:8s}{check:6s}{name:22s}{arguments:48s}{length:>16s}{seconds:7.1f} s")
        if len(notes) > NOTES_SHOWN:
            notes = notes[:NOTES_SHOWN] + [f"... {len(notes) - NOTES_SHOWN} more in the log"]
        for line in summary + notes:
            print(f"        {line}")

    verdicts = [result[3] for result in results]
    print(f"lockstep: {verdicts.count(PASSED)} passed, {verdicts.count(FAILED)} failed, "
          f"{verdicts.count(NOT_RUN)} not run, in {folder}")
    if FAILED in verdicts:
        return FAILED
    if NOT_RUN in verdicts or not verdicts:
        return NOT_RUN
    return PASSED


if __name__ == "__main__":
    sys.exit(main())
