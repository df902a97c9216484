#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim_checks  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
DUTY_BENCH = "tb/lp/fbc_gate_duty.sv"
WORKLOAD = "+test=workload"
RUN_TIMEOUT = 600

# BANKS
# Each bank: its gates (a pattern on the gate's instance path below the lane),
# the flops that one gate drives, the registers of release 2.0's netlist that
# they are (patterns on the instance names of its power report), and the
# enable as the RTL writes it.
BANKS = [
    ("input FIFO entry", r"u_receive\.g_entry\[\d+\]\.u_clock_gate", 128,
     [r"u_receive\.fifo_data"], "fifo_push & fifo_tail == entry"),
    ("pixel and history", r"u_fetch\.u_history_clock_gate", 604,
     [r"u_fetch\.history", r"u_fetch\.pixel\b"], "read_valid & ~read_index[0]"),
    ("context state", r"u_context\.g_context\[\d+\]\.u_clock_gate", 33,
     [r"u_context\.exponent_accumulator", r"u_context\.mantissa_accumulator", r"u_context\.sample_count"],
     "reset | pair_last | hit_first[i] | hit_second[i]"),
    ("coded word segment", r"u_packer\.g_coded_segment\[\d+\]\.u_clock_gate", 32,
     [r"u_packer\.coded_word"], "coded_clear | word_complete | the code's bits, from the fill and the length, in it"),
    ("raw word segment", r"u_packer\.g_raw_segment\[\d+\]\.u_clock_gate", 64,
     [r"u_packer\.raw_held"], "raw_take & raw_position == segment"),
    ("write queue entry", r"u_packer\.g_entry\[\d+\]\.u_clock_gate", 262,
     [r"u_packer\.queue_data", r"u_packer\.queue_address"], "raw or coded word written to the entry"),
    ("output word", r"u_send\.u_data_clock_gate", 256, [r"u_send\.out_data"], "read_pending"),
]
CODER_GATE = r"u_coder_clock_gate"

# ESTIMATE
# A gated flop draws its clock power only in the clocks when its gate opens,
# and so does the share of the tree beyond the gate, taken as the release's
# clock buffer power spread evenly over its flops. Each gate costs its own
# clock pin in every clock, taken as GATE_UW.
GATE_UW = 2.0

DUTY_LINE = re.compile(r"^GATE DUTY \S*?\.dut\.(\S+)\.u_duty (\d+)$")
CLOCKS_LINE = re.compile(r"^LANE CLOCKS \S*?\.dut\.u_clocks (\d+)$")


class NotRun(Exception):
    pass


def sources(design, config):
    files = json.loads((ROOT / design).read_text())
    try:
        models = sim_checks.macro_models(config)
        cells = sim_checks.cell_models()
    except sim_checks.NotRun as error:
        raise NotRun(str(error))
    if not models:
        raise NotRun(f"{config} names no macro models")
    bench = files["bench"]
    if WORKLOAD not in bench["plusargs"]:
        raise NotRun(f"{design} has no run {WORKLOAD}")
    return files["files"] + models + [str(cells)] + bench["files"] + [DUTY_BENCH], bench["top"]


def measure(design, config, work):
    command = shlex.split(os.environ.get("SIMULATE", ""))
    if not command:
        raise NotRun("SIMULATE is not set; run through make, which takes it from the tool settings")
    files, top = sources(design, config)
    work.mkdir(parents=True, exist_ok=True)
    filelist = work / "duty.f"
    filelist.write_text("\n".join(files) + "\n")
    log = work / "duty.log"
    arguments = command + ["--top", top, "--filelist", str(filelist), "--timeout", str(RUN_TIMEOUT),
                           "--log", str(log), "--plusarg", WORKLOAD.lstrip("+")]
    try:
        result = subprocess.run(arguments, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_TIMEOUT + 60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise NotRun(f"simulation did not finish: {error}")
    log.write_text(result.stdout)
    if result.returncode != 0 or "BENCH PASS" not in result.stdout:
        raise NotRun(f"the workload run did not pass (exit {result.returncode}), see {log}")
    gates, clocks = {}, None
    for line in result.stdout.splitlines():
        if match := DUTY_LINE.match(line):
            gates[match[1]] = int(match[2])
        elif match := CLOCKS_LINE.match(line):
            clocks = int(match[1])
        elif line.startswith(("GATE DUTY", "LANE CLOCKS")):
            raise NotRun(f"unparsed line: {line}")
    if not clocks or not gates:
        raise NotRun(f"no gate or clock counts in {log}")
    return gates, clocks


def baseline(path):
    """Release 2.0's flops and their power by register, and its clock buffer power."""
    flops, buffers = [], 0.0
    count = 0
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power = float(row["total_w"]) * 1e3
            if row["cell"].startswith(("DFF", "SDF")):
                flops.append((row["instance"].replace("\\", ""), power))
                count += 1
            elif row["cell"].startswith(("BUF", "INV")) and "clk" in row["instance"].lower():
                buffers += power
    if not flops:
        raise NotRun(f"no flops in {path}")
    return flops, buffers


def table(gates, clocks, flops, buffers):
    tree_uw = buffers * 1e3 / len(flops)
    rows, left = [], dict(gates)
    for name, pattern, width, registers, enable in BANKS:
        found = {path: count for path, count in gates.items() if re.fullmatch(pattern, path)}
        if not found:
            raise NotRun(f"no gate of the bank {name} ({pattern})")
        for path in found:
            left.pop(path)
        members = [power for instance, power in flops if any(re.match(register, instance) for register in registers)]
        duty = sum(found.values()) / (clocks * len(found))
        bank_mw = sum(members)
        saving = bank_mw * (1 - duty) + len(members) * tree_uw * 1e-3 * (1 - duty) - len(found) * GATE_UW * 1e-3
        rows.append({"bank": name, "gates": len(found), "flops_per_gate": width, "flops": width * len(found),
                     "release_2_0_flops": len(members), "enable": enable, "duty_pct": f"{100 * duty:.1f}",
                     "duty_min_pct": f"{100 * min(found.values()) / clocks:.1f}",
                     "duty_max_pct": f"{100 * max(found.values()) / clocks:.1f}",
                     "release_2_0_mw": f"{bank_mw:.3f}", "saving_mw": f"{saving:.3f}"})
    coder = [path for path in left if re.fullmatch(CODER_GATE, path)]
    for path in coder:
        left.pop(path)
    if left:
        raise NotRun(f"gates in no bank: {', '.join(sorted(left))}")
    coder_duty = gates[coder[0]] / clocks if coder else None
    return rows, tree_uw, coder_duty


def main():
    parser = argparse.ArgumentParser(
        description="The enable table of release 2.1's lane: each gated register bank with its flops, its enable, "
                    "the share of the workload's clocks in which its gates open (measured on the RTL in the lane "
                    "testbench's workload run) and its estimated saving against release 2.0's lane, from that "
                    "lane's sign-off power report. Exit 0 when written, 2 when something could not be read or run.")
    parser.add_argument("--design", default="designs/fbc8lp_lane.json")
    parser.add_argument("--config", default="signoff/fbc8lp_lane.toml", help="its macros' models")
    parser.add_argument("--baseline", required=True, help="release 2.0's lane sign-off power/instances.tsv")
    parser.add_argument("--work", default="build/enable_table")
    parser.add_argument("--out", required=True, help="CSV file to write")
    args = parser.parse_args()
    try:
        gates, clocks = measure(args.design, args.config, ROOT / args.work)
        flops, buffers = baseline(args.baseline)
        rows, tree_uw, coder_duty = table(gates, clocks, flops, buffers)
    except (NotRun, OSError, KeyError, ValueError) as error:
        print(f"enable_table: {error}")
        return 2
    total_flops = sum(row["flops"] for row in rows)
    total_saving = sum(float(row["saving_mw"]) for row in rows)
    with open(args.out, "w", newline="") as out:
        out.write(f"# Generated by scripts/enable_table.py (make enable-table): gate duty in the lane testbench's "
                  f"workload run ({clocks} clocks) on {args.design}; release 2.0 power from its lane's sign-off "
                  f"report; clock tree {tree_uw:.3f} uW a flop, {GATE_UW} uW a gate. Do not edit.\n")
        writer = csv.DictWriter(out, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    for row in rows:
        print(f"{row['bank']:20s} {row['gates']:3d} x {row['flops_per_gate']:3d} = {row['flops']:5d} flops "
              f"(release 2.0 {row['release_2_0_flops']:5d}), open {row['duty_pct']:>5s}% "
              f"({row['duty_min_pct']} to {row['duty_max_pct']}), {row['release_2_0_mw']} mW, "
              f"saves {row['saving_mw']} mW")
    print(f"total: {sum(row['gates'] for row in rows)} gates, {total_flops} flops, estimated saving "
          f"{total_saving:.2f} mW; coder gate open {100 * coder_duty:.1f}% of {clocks} clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
