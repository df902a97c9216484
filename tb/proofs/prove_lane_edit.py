#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

UNITS = {
    "rtl/lane/fbc_lane_control.sv": "fbc_lane_control",
    "rtl/lane/fbc_lane_fetch.sv": "fbc_lane_fetch",
    "rtl/lane/fbc_lane_predict.sv": "fbc_lane_predict",
    "rtl/lane/fbc_lane_residual.sv": "fbc_lane_residual",
    "rtl/lane/fbc_lane_context.sv": "fbc_lane_context",
    "rtl/lane/fbc_lane_rice.sv": "fbc_lane_rice",
    "rtl/lane/fbc_lane_packer.sv": "fbc_lane_packer",
    "rtl/lane/fbc_ram_2p64x64.sv": "fbc_ram_2p64x64",
}
MODEL = "sim/fakeregfile_64x64.sv"

# Lane mutant 8 of sign-off. In reset the pair counter takes the value that it
# would take out of reset.
LOST_PAIR_RESET = (
    "rtl/lane/fbc_lane_control.sv",
    "      coding <= 1'b0;\n      pair_index <= '0;\n      tile_slot <= 1'b0;\n",
    "      coding <= 1'b0;\n      pair_index <= start ? '0 : coding && !tile_done ? pair_index + 7'd1 : pair_index;\n"
    "      tile_slot <= 1'b0;\n",
)

# Longest first, so that three side by side finish together.
PROOFS = ["context", "packer", "tile_ram", "rice", "control", "fetch", "predict", "residual"]

# Each negative must end with a counterexample, which shows that its proof
# would see the change.
NEGATIVES = {
    "negative_control": ("fbc_lane_control_mutant.sv",
                         "    if (reset) begin\n      coding <= 1'b0;\n", "    if (reset) begin\n"),
    "negative_fetch": ("lane_unit_miters.sv",
                       "  always @* inputs_related: assume (!coding || pair_a == pair_b);\n", ""),
    "negative_context": ("lane_unit_miters.sv",
                         "  always @* hits_only_valid: assume ((hit_first == '0 && hit_second == '0) || pair_valid);\n", ""),
}


def edit(path, old, new):
    text = path.read_text()
    count = text.count(old)
    if count != 1:
        sys.exit(f"prove_lane_edit.py: the edit matches {count} times in {path}, not once")
    path.write_text(text.replace(old, new))


def sources(folder, edited_file, old, new):
    folder.mkdir(parents=True)
    for name in ("initial_state.v", "lane_unit_miters.sv"):
        shutil.copy(HERE / name, folder / name)
    shutil.copy(ROOT / MODEL, folder / Path(MODEL).name)
    for file, module in UNITS.items():
        original = ROOT / file
        shutil.copy(original, folder / original.name)
        mutant = folder / f"{module}_mutant.sv"
        shutil.copy(original, mutant)
        if file == edited_file:
            edit(mutant, old, new)
        text = mutant.read_text()
        text, count = re.subn(rf"\bmodule\s+{module}\b", f"module {module}_mutant", text)
        if count != 1:
            sys.exit(f"prove_lane_edit.py: {file} does not hold module {module} once")
        mutant.write_text(text)


def run(task, folder, timeout):
    start = time.monotonic()
    with open(folder / "sby.log", "w") as log:
        process = subprocess.Popen(["sby", "-f", "lane_units.sby", task], cwd=folder, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return task, "TIMEOUT", None, time.monotonic() - start
    status = folder / f"lane_units_{task}" / "status"
    verdict = status.read_text().split()[0] if status.exists() else "NO_STATUS"
    return task, verdict, code, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="build folder, emptied first")
    parser.add_argument("--file", default=LOST_PAIR_RESET[0], help="RTL file to edit, from the repository root")
    parser.add_argument("--old", default=LOST_PAIR_RESET[1], help="text that must occur once")
    parser.add_argument("--new", default=LOST_PAIR_RESET[2])
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=float, default=2400, help="seconds for each task")
    args = parser.parse_args()

    if args.file not in UNITS:
        sys.exit(f"prove_lane_edit.py: no miter covers {args.file}")

    # The folder is emptied only if this script made it, to avoid wiping a
    # folder given by mistake.
    work = Path(args.work).resolve()
    marker = work / ".lane_unit_proofs"
    if work.exists() and any(work.iterdir()) and not marker.exists():
        sys.exit(f"prove_lane_edit.py: {work} is not empty and was not made by this script")
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    marker.touch()

    # TASK FOLDERS
    for task in PROOFS + list(NEGATIVES):
        folder = work / task
        sources(folder / "src", args.file, args.old, args.new)
        shutil.copy(HERE / "lane_units.sby", folder)
        if task in NEGATIVES:
            name, old, new = NEGATIVES[task]
            edit(folder / "src" / name, old, new)

    # PROOFS
    tasks = PROOFS + list(NEGATIVES)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda task: run(task, work / task, args.timeout), tasks))

    # VERDICTS
    # A proof passes only on PASS with exit 0, and a negative only on FAIL with
    # exit 2. Every other end, such as UNKNOWN, ERROR or TIMEOUT, fails the check.
    passed = failed = 0
    for task, verdict, code, seconds in results:
        wanted = ("FAIL", 2) if task in NEGATIVES else ("PASS", 0)
        good = (verdict, code) == wanted
        passed += good
        failed += not good
        print(f"{task}: {verdict} (exit {code}) in {seconds:.0f} s, {wanted[0]} wanted: {'ok' if good else 'WRONG'}")
        if not good:
            print(f"  see {work / task / 'sby.log'}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
