#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PASSED, FAILED, NOT_RUN = 0, 1, 2
RUN_TIMEOUT = 300                     # seconds a simulation
NOTES_SHOWN = 12
LANE_DESIGN = "designs/fbc_lane.json"
CELL_MODELS = "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"   # the clock gate cell

# MUTANTS
# Each one edits a copy of one RTL file, and each edit must match exactly once.
CREDIT_DELAY_DECLARATION = """  logic [NUM_LANES-1:0] credit_capture;
  logic [1:0][NUM_LANES-1:0] credit_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_late <= '0;
    end else begin
      credit_late <= {credit_late[0], lane_in_credit};
    end
  end
"""

MUTANTS = {
    "lane_reset": {
        "file": "rtl/lane/fbc_lane_receive.sv",
        "edits": [("      fifo_count <= '0;\n", "")],
        "breaks": "lane-reset",
        "what": "the lane's input FIFO count has no reset",
    },
    "top_reset": {
        "file": "rtl/top/fbc_skid.sv",
        "edits": [("      spare_valid <= 1'b0;\n", "")],
        "breaks": "top-reset",
        "what": "the skid registers' spare valid has no reset",
    },
    "credit_delay": {
        "file": "rtl/top/fbc_distributor.sv",
        "edits": [("  logic [NUM_LANES-1:0] credit_capture;\n", CREDIT_DELAY_DECLARATION),
                  ("credit_capture <= lane_in_credit;", "credit_capture <= credit_late[1];")],
        "breaks": "credit",
        "what": "two more register stages in front of the credit capture register",
    },
    "gate_enable": {
        "file": "rtl/lane/fbc_lane.sv",
        "edits": [("assign pipeline_busy = fetch_busy | sample_valid | pair_valid | code_valid | rice_busy | packer_busy;",
                   "assign pipeline_busy = 1'b1 | rice_busy | packer_busy;")],
        "breaks": "lane-assertions",
        "what": "the coder clock gate's enable held high (lane mutant 6)",
    },
    "gate_test_pin": {
        "file": "rtl/lane/fbc_lane.sv",
        "edits": [(".test_enable (scan_en),", ".test_enable (1'b1),")],
        "breaks": "lane-assertions",
        "what": "the coder clock gate's test pin held high (lane mutant 10)",
    },
    "gated_gate_enable": {
        "file": "rtl/lane_lp/fbc_lane.sv",
        "edits": [("assign pipeline_busy = fetch_busy | sample_valid | pair_valid | code_valid | rice_busy | packer_busy;",
                   "assign pipeline_busy = 1'b1 | rice_busy | packer_busy;")],
        "breaks": "lane-assertions",
        "what": "release 2.1's coder clock gate held open (its lane mutant 6; run with --lane-design)",
    },
    "gated_test_pin": {
        "file": "rtl/lane_lp/fbc_lane.sv",
        "edits": [(".test_enable (scan_en),", ".test_enable (1'b1),")],
        "breaks": "lane-assertions",
        "what": "release 2.1's coder clock gate's test pin held high (run with --lane-design)",
    },
    "context_gate_open": {
        "file": "rtl/lane_lp/fbc_lane_context.sv",
        "edits": [(".enable      (reset | pair_last | hit_first[index] | hit_second[index]),",
                   ".enable      (1'b1),")],
        "breaks": "lane-assertions",
        "what": "release 2.1's context clock gates held open (its lane mutant 102 holds one; run with --lane-design)",
    },
    "queue_gate_open": {
        "file": "rtl/lane_lp/fbc_lane_packer.sv",
        "edits": [(".enable      (raw_here | coded_here),", ".enable      (1'b1),")],
        "breaks": "lane-assertions",
        "what": "release 2.1's write queue entry gates held open (run with --lane-design)",
    },
    "raw_gate_inverted": {
        "file": "rtl/lane_lp/fbc_lane_packer.sv",
        "edits": [(".enable      (raw_take & (raw_position == 2'(segment))),",
                   ".enable      (~raw_take & (raw_position == 2'(segment))),")],
        "breaks": "lane-assertions",
        "what": "release 2.1's raw segment gates open in the odd clocks, which load the same pixel (top mutant 93; "
                "run with --lane-design)",
    },
    "queue_never_pops": {
        "file": "rtl/lane/fbc_lane_packer.sv",
        "edits": [("assign pop = (queue_count != 4'd0) & ~read_request;", "assign pop = 1'b0;")],
        "breaks": "lane-assertions",
        "what": "the write queue never pops, so it overflows",
    },
    "gated_queue_never_pops": {
        "file": "rtl/lane_lp/fbc_lane_packer.sv",
        "edits": [("assign pop = (queue_count != 4'd0) & ~read_request;", "assign pop = 1'b0;")],
        "breaks": "lane-assertions",
        "what": "release 2.1's write queue never pops, so it overflows (run with --lane-design)",
    },
    "gated_raw_twice": {
        "file": "rtl/lane_lp/fbc_lane_packer.sv",
        "edits": [("assign raw_take = pixel_valid & ~pixel_index[0];", "assign raw_take = pixel_valid;")],
        "breaks": "lane-assertions",
        "what": "release 2.1's raw word builder also takes the odd pixels (top mutant 95; run with --lane-design)",
    },
    "gated_raw_final_word": {
        "file": "rtl/lane_lp/fbc_lane_packer.sv",
        "edits": [("final_push <= tile_end & ~tile_raw & (fill_after != 8'd0);",
                   "final_push <= tile_end & (fill_after != 8'd0);")],
        "breaks": "lane-assertions",
        "what": "release 2.1's lane queues a raw tile's partial coded word (top mutant 108; run with --lane-design)",
    },
    "publish_early": {
        "file": "rtl/lane/fbc_lane_packer.sv",
        "edits": [("""      publish_pending <= 1'b0;
    end else if (publish_pending && pop) begin
      publish_wait <= publish_wait - 4'd1;
    end
""", """      publish_pending <= 1'b0;
      publish_wait <= publish_wait & 4'b1101;
    end else if (publish_pending && pop) begin
      publish_wait <= (publish_wait - 4'd1) & 4'b1101;
    end else begin
      publish_wait <= publish_wait & 4'b1101;
    end
""")],
        "breaks": "lane-assertions",
        "what": "the publish wait count loses bit 1 on every clock but a tile's end (top mutant 5)",
    },
    "raw_twice": {
        "file": "rtl/lane/fbc_lane_packer.sv",
        "edits": [("assign raw_take = pixel_valid & ~pixel_index[0];", "assign raw_take = pixel_valid;")],
        "breaks": "lane-assertions",
        "what": "the raw word builder also takes the odd pixels (top mutant 92)",
    },
    "raw_final_word": {
        "file": "rtl/lane/fbc_lane_packer.sv",
        "edits": [("final_push <= tile_end & ~tile_raw & (fill_after != 8'd0);",
                   "final_push <= tile_end & (fill_after != 8'd0);")],
        "breaks": "lane-assertions",
        "what": "a raw tile's partial coded word is queued too (top mutant 104)",
    },
    "tile_gap": {
        "file": "rtl/lane/fbc_lane_control.sv",
        "edits": [("assign start = (~coding | tile_done) & tile_full", "assign start = ~coding & tile_full")],
        "breaks": "throughput",
        "what": "each lane idles one clock between tiles, so it codes a tile every 129 clocks",
    },
    "outstanding_limit": {
        "file": "rtl/top/fbc_credit_issuer.sv",
        "edits": [("  parameter int MAX_OUTSTANDING = 16\n", "  parameter int MAX_OUTSTANDING = 15\n")],
        "breaks": "raw-fill",
        "what": "at most 15 bursts outstanding, too few for eight lanes at the NoC's write response limit",
    },
}

# With HREADY tied the frozen slave keeps its outputs unknown, a listed miss of
# release 1.1, so the tied run is only in the group for a top with release
# 1.2's slave, which the ECO's and the derivative's design files name.
CHECKS = ("lane-reset", "top-reset", "top-reset-tied", "credit", "throughput", "raw-fill", "lane-assertions",
          "status-reads")
GROUPS = {"reset": ("lane-reset", "top-reset"),
          "all": ("lane-reset", "top-reset", "credit", "throughput", "lane-assertions"),
          "eco-reset": ("top-reset", "top-reset-tied")}
THROUGHPUT_TESTS = ("+test=workload", "+test=noise")

# Raw tiles long past the fill. The run is not in the design file's list,
# so it is named here, and only the derivative's testbench has it.
RAW_FILL_TEST = "+test=raw_fill"
RAW_FILL_FIGURE = "FIGURE raw_fill_pixels_per_kcycle "

# STATUS read back to back across core resets. The bench names no lane count,
# so one file serves six and eight lanes. A run passes only when its summary
# line shows enough core resets and reads of CORE_READY 0.
STATUS_BENCH = "tb/fbc_status_tb.sv"
STATUS_TOP = "fbc_status_tb"
STATUS_SEEDS = ("+seed=1", "+seed=2", "+seed=3")
STATUS_MIN_RESETS = 32
STATUS_LINE = re.compile(r"^status reads: (\d+) core resets, (\d+) reads, (\d+) with CORE_READY 0, (\d+) faults, "
                         r"(\d+) with CORE_READY 0 and nonzero counts", re.MULTILINE)

# The lane RTL's assertions (the coder clock gating rule among them), which
# sign-off's mutants check leaves out, and the pack RAM rules' and write queue
# rule's checkers that the simulator binds into the packer, in runs where the
# coder idles between tiles, under backpressure, with the write queue at its
# longest and with raw tiles.
LANE_ASSERTION_TESTS = ("+test=workload", "+test=backpressure +seed=1", "+test=write_queue", "+test=raw_threshold")
PACK_RAM_RULES = "tb/fbc_packer_rules.sv"
QUEUE_RULES = "tb/fbc_packer_queue_rules.sv"
# Release 2.1's gated lane also takes the checker of its clock gate rules.
GATED_LANE_RTL = "rtl/lane_lp/"
GATED_LANE_RULES = "tb/lp/fbc_gated_lane_rules.sv"


class NotRun(Exception):
    pass


# SOURCES

def read_json(path):
    try:
        return json.loads((ROOT / path).read_text())
    except (OSError, ValueError) as error:
        raise NotRun(f"cannot read {path}: {error}")


def read_source(path):
    try:
        return (ROOT / path).read_text()
    except OSError as error:
        raise NotRun(f"cannot read {path}: {error}")


# A testbench beside the design file, as a patch of the derivative leaves it,
# stands in for the project's own.
def bench_source(design, name):
    beside = (ROOT / design).parent / name
    if not beside.is_file():
        return name
    return str(beside.relative_to(ROOT)) if beside.is_relative_to(ROOT) else str(beside)


NUM_LANES = re.compile(r"\bparameter\s+int\s+NUM_LANES\s*=\s*(\d+)")
BENCH_LANES = re.compile(r"^\s*localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", re.MULTILINE)


def design_lanes(design):
    data = read_json(design)
    top = data.get("top")
    if not top:
        raise NotRun(f"{design} names no top module")
    declaration = re.compile(rf"^\s*module\s+{re.escape(top)}\b", re.MULTILINE)
    for path in data["files"]:
        text = read_source(path)
        found = declaration.search(text)
        if found:
            end = text.find("endmodule", found.end())
            default = NUM_LANES.search(text, found.end(), end if end >= 0 else len(text))
            if not default:
                raise NotRun(f"module {top} in {path} has no NUM_LANES default")
            return int(default[1])
    raise NotRun(f"no file of {design} declares module {top}")


# The simulator connects ports of another width without a word, so a bench
# for another lane count would pass unseen.
def expect_bench_lanes(files, lanes):
    declared = []
    for path in files:
        declared += [(path, int(found[1])) for found in BENCH_LANES.finditer(read_source(path))]
    if not declared:
        raise NotRun(f"no LANES in {', '.join(files)}")
    for path, count in declared:
        if count != lanes:
            raise NotRun(f"{path} is for {count} lanes, the design has {lanes}")


def macro_models(config):
    """Macro models of a sign-off configuration and of the files it includes."""
    try:
        data = tomllib.loads((ROOT / config).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise NotRun(f"cannot read {config}: {error}")
    models = []
    for macro in data.get("macro", []):
        models += macro.get("model", [])
    included = data.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        models += macro_models(path)
    return models


def cell_models():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        platform = os.path.join(flow_home, "platforms", "asap7")
    path = Path(platform) / CELL_MODELS
    if not path.is_file():
        raise NotRun(f"missing cell models {path}")
    return str(path)


def make_mutant(name, files, work):
    mutant = MUTANTS[name]
    text = (ROOT / mutant["file"]).read_text()
    for old, new in mutant["edits"]:
        if text.count(old) != 1:
            raise NotRun(f"mutant {name}: {old.strip()!r} found {text.count(old)} times in {mutant['file']}")
        text = text.replace(old, new)
    copy = work / "mutants" / name / mutant["file"]
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    return [str(copy) if path == mutant["file"] else path for path in files]


def write_filelist(path, rtl, bench):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(rtl + bench) + "\n")
    return path


# RUNS

def simulate(command, top, filelist, plusargs, log, threads):
    arguments = command + ["--top", top, "--filelist", str(filelist), "--threads", str(threads),
                           "--timeout", str(RUN_TIMEOUT), "--log", str(log)]
    for word in plusargs:
        arguments += ["--plusarg", word.lstrip("+")]
    start = time.monotonic()
    try:
        result = subprocess.run(arguments, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_TIMEOUT + 60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise NotRun(f"simulation did not finish: {error}")
    output = result.stdout
    log.write_text(output)
    return result.returncode, output, time.monotonic() - start


def judge(code, output, pass_marks, fail_pattern):
    failures = [line for line in output.splitlines() if re.search(fail_pattern, line)]
    if failures:
        return FAILED, failures
    if all(mark in output for mark in pass_marks):
        if code == 0:
            return PASSED, []
        return FAILED, [f"the simulation exited {code} although the checks passed"]
    tail = output.strip().splitlines()[-5:]
    return NOT_RUN, [f"no verdict, exit {code}"] + tail


def run_reset(name, command, rtl, work, threads, design, lanes):
    top = "fbc_lane_reset_tb" if name == "lane-reset" else "fbc_reset_tb"
    bench = bench_source(design, f"tb/{top}.sv")
    if name != "lane-reset":
        expect_bench_lanes([bench], lanes)
    plusargs = ["+hready_tied"] if name == "top-reset-tied" else []
    filelist = write_filelist(work / f"{name}.f", rtl, [bench])
    code, output, seconds = simulate(command, top, filelist, plusargs, work / f"{name}.log", threads)
    verdict, notes = judge(code, output, ["RESET XCHECK PASS"], r"^(UNKNOWN |RESET XCHECK FAIL)")
    marks = ("ahb_hready ", "pass ", "checked ", "not checked")
    summary = [line for line in output.splitlines() if line.startswith(marks)]
    return [(name, "", verdict, seconds, notes, summary)]


LANE_LINE = re.compile(r"^credit round trip lane (\d+): (\d+) measured, min (\d+), max (\d+) clocks")


def run_credit(command, rtl, work, threads, design, lanes):
    bench = read_json(design)["bench"]
    expect_bench_lanes(bench["files"], lanes)
    monitor = bench_source(design, "tb/fbc_credit_monitor.sv")
    filelist = write_filelist(work / "credit.f", rtl, bench["files"] + [monitor])
    totals = {}
    results = []
    for index, run in enumerate(bench["plusargs"]):
        plusargs = run.split()
        code, output, seconds = simulate(command, bench["top"], filelist, plusargs, work / f"credit_{index}.log",
                                         threads)
        verdict, notes = judge(code, output, ["BENCH PASS", "CREDIT ROUND TRIP PASS"],
                               r"^(BENCH FAIL|CREDIT ROUND TRIP (FAIL|lane)|CREDIT FAULT)")
        found = [LANE_LINE.match(line) for line in output.splitlines()]
        found = [match for match in found if match]
        if verdict == PASSED and sorted(int(match[1]) for match in found) != list(range(lanes)):
            verdict, notes = NOT_RUN, [f"expected a round trip line for each of {lanes} lanes, read {len(found)}"]
        for match in found:
            lane, count, low, high = (int(value) for value in match.groups())
            total = totals.setdefault(lane, [0, None, 0])
            total[0] += count
            if count:
                total[1] = low if total[1] is None else min(total[1], low)
                total[2] = max(total[2], high)
        summary = [line for line in output.splitlines() if line.startswith("credit round trip lane")]
        results.append(("credit", run, verdict, seconds, notes, summary))
    return results, totals


def run_bench_tests(name, command, rtl, work, threads, design, tests, fail_pattern):
    bench = read_json(design)["bench"]
    runs = [run for run in bench["plusargs"] if run in tests]
    if len(runs) != len(tests):
        raise NotRun(f"expected the runs {', '.join(tests)} in {design}, found {runs}")
    filelist = write_filelist(work / f"{name}.f", rtl, bench["files"])
    ends = []
    for index, run in enumerate(runs):
        code, output, seconds = simulate(command, bench["top"], filelist, run.split(), work / f"{name}_{index}.log",
                                         threads)
        verdict, notes = judge(code, output, ["BENCH PASS"], fail_pattern)
        ends.append((run, verdict, seconds, notes, output))
    return ends


def run_throughput(command, rtl, work, threads, design, lanes):
    expect_bench_lanes(read_json(design)["bench"]["files"], lanes)
    results = []
    for run, verdict, seconds, notes, output in run_bench_tests("throughput", command, rtl, work, threads, design,
                                                                THROUGHPUT_TESTS, r"^BENCH FAIL"):
        summary = [line for line in output.splitlines() if line.startswith(("steady state", "FIGURE "))]
        if verdict == PASSED and not any(line.startswith("FIGURE ") for line in summary):
            verdict, notes = NOT_RUN, ["no FIGURE line"]
        results.append(("throughput", run, verdict, seconds, notes, summary))
    return results


def run_raw_fill(command, rtl, work, threads, design, lanes):
    bench = read_json(design)["bench"]
    expect_bench_lanes(bench["files"], lanes)
    filelist = write_filelist(work / "raw_fill.f", rtl, bench["files"])
    code, output, seconds = simulate(command, bench["top"], filelist, RAW_FILL_TEST.split(), work / "raw_fill.log",
                                     threads)
    summary = [line for line in output.splitlines()
               if line.startswith(("note: fill", "steady state", "note: rounds", "FIGURE "))]
    if re.search(r"^BENCH FAIL: unknown test raw_fill\b", output, re.MULTILINE):
        return [("raw-fill", RAW_FILL_TEST, NOT_RUN, seconds, ["the testbench has no raw_fill run"], [])]
    verdict, notes = judge(code, output, ["BENCH PASS"], r"^BENCH FAIL")
    if verdict == PASSED and not any(line.startswith(RAW_FILL_FIGURE) for line in summary):
        verdict, notes = NOT_RUN, [f"no {RAW_FILL_FIGURE.strip()} line"]
    return [("raw-fill", RAW_FILL_TEST, verdict, seconds, notes, summary)]


def run_status_reads(command, rtl, work, threads, design):
    bench = bench_source(design, STATUS_BENCH)
    filelist = write_filelist(work / "status_reads.f", rtl, [bench])
    results = []
    for index, run in enumerate(STATUS_SEEDS):
        code, output, seconds = simulate(command, STATUS_TOP, filelist, run.split(), work / f"status_reads_{index}.log",
                                         threads)
        verdict, notes = judge(code, output, ["BENCH PASS"], r"^(BENCH FAIL|STATUS FAULT)")
        summary = [line for line in output.splitlines() if line.startswith(("status reads:", "note: "))]
        found = STATUS_LINE.search(output)
        if verdict == PASSED:
            if not found:
                verdict, notes = NOT_RUN, ["no status reads line"]
            else:
                resets, reads, ready_low, faults, _ = (int(value) for value in found.groups())
                if faults or resets < STATUS_MIN_RESETS or not reads or not ready_low:
                    verdict, notes = NOT_RUN, [f"{resets} core resets, {reads} reads, {ready_low} with CORE_READY 0 "
                                               f"and {faults} faults judged too little for a pass"]
        results.append(("status-reads", run, verdict, seconds, notes, summary))
    return results


def run_lane_assertions(command, rtl, work, threads, lane_design):
    rules = [bench_source(lane_design, PACK_RAM_RULES), bench_source(lane_design, QUEUE_RULES)]
    if any(path.startswith(GATED_LANE_RTL) for path in rtl):
        rules.append(bench_source(lane_design, GATED_LANE_RULES))
    ends = run_bench_tests("lane_assertions", command, rtl + rules, work, threads, lane_design,
                           LANE_ASSERTION_TESTS, r"^BENCH FAIL|(?i:assertion failed)")
    return [("lane-assertions", run, verdict, seconds, notes, []) for run, verdict, seconds, notes, output in ends]


# MAIN

def main():
    parser = argparse.ArgumentParser(
        description="Four-state reset checks of the lane and the top, the credit round trip of every lane in the top "
                    "testbench's runs, the steady-state throughput of its workload and noise runs, and the lane RTL's "
                    "assertions (coder clock gating) and the pack RAM rules' bound checker in four lane testbench "
                    "runs. top-reset-tied repeats the top's reset check with ahb_hready tied to ahb_hreadyout and is "
                    "only in the group eco-reset, for a design file whose top has release 1.2's slave (the ECO's or "
                    "the derivative's). raw-fill is the derivative's long run of raw tiles, and status-reads reads "
                    "STATUS back to back across core resets with three seeds; both are in no group. The lane "
                    "count is the NUM_LANES default of the top module, and a testbench file beside the design file "
                    "replaces the project's. Exit 0 if all pass, 1 on a failure, otherwise 2 if a check could not "
                    "run.",
        epilog="mutants: " + "; ".join(f"{name}, {mutant['what']} (fails {mutant['breaks']})"
                                        for name, mutant in MUTANTS.items()))
    parser.add_argument("--check", action="append", choices=sorted(CHECKS + tuple(GROUPS)),
                        help="check or group to run, repeatable (default: all)")
    parser.add_argument("--mutant", choices=sorted(MUTANTS), help="run on a copy of the RTL with this fault")
    parser.add_argument("--design", default="design.json",
                        help="the top's design file, such as the ECO's or the derivative's")
    parser.add_argument("--lane-design", default=LANE_DESIGN,
                        help="the lane's design file, such as release 2.1's gated lane")
    parser.add_argument("--work", default="build/sim_checks", help="folder for file lists, copies and logs")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    checks = []
    for name in args.check or ["all"]:
        for check in GROUPS.get(name, (name,)):
            if check not in checks:
                checks.append(check)

    command = shlex.split(os.environ.get("SIMULATE", ""))
    if not command:
        print("sim_checks: SIMULATE is not set; run through make, which takes it from the tool settings")
        return NOT_RUN

    work = Path(args.work)
    if not work.is_absolute():
        work = ROOT / work
    work = work / (args.mutant or "rtl")
    work.mkdir(parents=True, exist_ok=True)
    if args.mutant:
        print(f"mutant {args.mutant}: {MUTANTS[args.mutant]['what']}")

    results = []
    totals = {}
    try:
        models = macro_models("signoff/fbc_top.toml") + [cell_models()]
        top_rtl = read_json(args.design)["files"]
        lanes = design_lanes(args.design)
        lane_rtl = read_json(args.lane_design)["files"]
        if args.mutant:
            if MUTANTS[args.mutant]["file"] not in top_rtl + lane_rtl:
                raise NotRun(f"mutant {args.mutant}: {MUTANTS[args.mutant]['file']} is in neither design's files")
            if MUTANTS[args.mutant]["file"] in top_rtl:
                top_rtl = make_mutant(args.mutant, top_rtl, work)
            if MUTANTS[args.mutant]["file"] in lane_rtl:
                lane_rtl = make_mutant(args.mutant, lane_rtl, work)
        for check in checks:
            if check == "credit":
                credit_results, totals = run_credit(command, top_rtl + models, work, args.threads, args.design, lanes)
                results += credit_results
            elif check == "throughput":
                results += run_throughput(command, top_rtl + models, work, args.threads, args.design, lanes)
            elif check == "raw-fill":
                results += run_raw_fill(command, top_rtl + models, work, args.threads, args.design, lanes)
            elif check == "status-reads":
                results += run_status_reads(command, top_rtl + models, work, args.threads, args.design)
            elif check == "lane-assertions":
                results += run_lane_assertions(command, lane_rtl + models, work, args.threads, args.lane_design)
            elif check == "lane-reset":
                results += run_reset(check, command, lane_rtl + models, work, args.threads, args.lane_design, None)
            else:
                results += run_reset(check, command, top_rtl + models, work, args.threads, args.design, lanes)
    except NotRun as error:
        print(f"sim_checks: {error}")
        return NOT_RUN

    # REPORT
    words = {PASSED: "PASS", FAILED: "FAIL", NOT_RUN: "NOT RUN"}
    for name, run, verdict, seconds, notes, summary in results:
        print(f"{words[verdict]:8s}{name:16s}{run:36s}{seconds:6.1f} s")
        lines = summary if name != "credit" or verdict != PASSED else []
        if len(notes) > NOTES_SHOWN:
            notes = notes[:NOTES_SHOWN] + [f"... {len(notes) - NOTES_SHOWN} more in the log"]
        for line in lines + notes:
            print(f"        {line}")
    if totals:
        print("lane  measured  min  max  (clocks, all credit runs)")
        for lane in sorted(totals):
            count, low, high = totals[lane]
            print(f"{lane:4d}  {count:8d}  {low if low is not None else '-':>3}  {high if count else '-':>3}")

    verdicts = [result[2] for result in results]
    print(f"sim_checks: {verdicts.count(PASSED)} passed, {verdicts.count(FAILED)} failed, "
          f"{verdicts.count(NOT_RUN)} not run, in {work}")
    if FAILED in verdicts:
        return FAILED
    if NOT_RUN in verdicts or not verdicts:
        return NOT_RUN
    return PASSED


if __name__ == "__main__":
    sys.exit(main())
