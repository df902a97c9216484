import json
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import sim_checks  # noqa: E402

# The make include sets the same command for make's own targets.
DEFAULT_SIMULATE = "python3 tools/simulate.py"


def run_checks(work, *arguments, simulate=None):
    environment = dict(os.environ)
    environment["SIMULATE"] = os.environ.get("SIMULATE", DEFAULT_SIMULATE) if simulate is None else simulate
    if not environment["SIMULATE"]:
        del environment["SIMULATE"]
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "sim_checks.py"), "--work", str(work), *arguments],
                          cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                          timeout=900)


# CHECKS THAT CANNOT RUN

def test_missing_command(tmp_path):
    result = run_checks(tmp_path, "--check", "lane-reset", simulate="")
    assert result.returncode == 2, result.stdout


def test_simulation_without_verdict(tmp_path):
    result = run_checks(tmp_path, "--check", "lane-reset", simulate=f"{sys.executable} -c pass")
    assert result.returncode == 2, result.stdout
    assert "no verdict" in result.stdout


@pytest.mark.parametrize("verdict, code", [("BENCH FAIL: seen", 1), ("BENCH PASS", 0)])
def test_hook_exit_follows_bench_verdict(tmp_path, verdict, code):
    bench = tmp_path / "verdict_tb.sv"
    bench.write_text(f'module verdict_tb;\n  initial begin\n    $display("{verdict}");\n    $finish;\n  end\nendmodule\n')
    command = os.environ.get("SIMULATE", DEFAULT_SIMULATE).split()
    result = subprocess.run(command + ["--top", "verdict_tb", str(bench)], cwd=ROOT, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=120)
    assert result.returncode == code, result.stdout


def test_unknown_mutant(tmp_path):
    result = run_checks(tmp_path, "--mutant", "no_such_fault")
    assert result.returncode == 2, result.stdout


def test_stale_mutant_edit(tmp_path, monkeypatch):
    stale = dict(sim_checks.MUTANTS["top_reset"], edits=[("text that is not in the file", "")])
    monkeypatch.setitem(sim_checks.MUTANTS, "top_reset", stale)
    with pytest.raises(sim_checks.NotRun):
        sim_checks.make_mutant("top_reset", ["rtl/top/fbc_skid.sv"], tmp_path)


# RESET

def test_lane_reset_passes(tmp_path):
    result = run_checks(tmp_path, "--check", "lane-reset")
    assert result.returncode == 0, result.stdout


def test_lane_reset_finds_unreset_fifo_count(tmp_path):
    result = run_checks(tmp_path, "--check", "lane-reset", "--mutant", "lane_reset")
    assert result.returncode == 1, result.stdout
    assert "UNKNOWN in_credit" in result.stdout


def test_top_reset_finds_unreset_skid(tmp_path):
    result = run_checks(tmp_path, "--check", "top-reset", "--mutant", "top_reset")
    assert result.returncode == 1, result.stdout
    assert "UNKNOWN pix_ready" in result.stdout
    assert "UNKNOWN axi_awvalid" in result.stdout


# CREDIT ROUND TRIP

def test_credit_round_trip_passes(tmp_path):
    result = run_checks(tmp_path, "--check", "credit")
    assert result.returncode == 0, result.stdout


def test_credit_round_trip_finds_late_credit(tmp_path):
    result = run_checks(tmp_path, "--check", "credit", "--mutant", "credit_delay")
    assert result.returncode == 1, result.stdout
    assert "6 clocks for the flit" in result.stdout


# THROUGHPUT

def test_throughput_passes(tmp_path):
    result = run_checks(tmp_path, "--check", "throughput")
    assert result.returncode == 0, result.stdout


def test_throughput_finds_slow_lane(tmp_path):
    result = run_checks(tmp_path, "--check", "throughput", "--mutant", "tile_gap")
    assert result.returncode == 1, result.stdout
    assert "steady state at the input: 2976 pixels a kilocycle is below 3000" in result.stdout
    assert "steady state of raw tiles on W: 2976 pixels a kilocycle is below 3000" in result.stdout


# LANE ASSERTIONS

def test_lane_assertions_pass(tmp_path):
    result = run_checks(tmp_path, "--check", "lane-assertions")
    assert result.returncode == 0, result.stdout
    assert result.stdout.count("PASS    lane-assertions") == 4


@pytest.mark.parametrize("mutant", ["gate_enable", "gate_test_pin"])
def test_lane_assertions_find_open_gate(tmp_path, mutant):
    result = run_checks(tmp_path, "--check", "lane-assertions", "--mutant", mutant)
    assert result.returncode == 1, result.stdout
    assert result.stdout.count("FAIL    lane-assertions") == 4
    assert "fbc_lane.sv:370: [ProcAssertFail] immediate assertion failed" in result.stdout


# The write queue rule stands in a checker bound into both lanes' packers,
# judged once the packer's reset was seen high.
@pytest.mark.parametrize("mutant, lane_design", [("queue_never_pops", ()),
                                                 ("gated_queue_never_pops", ("--lane-design", "designs/fbc8lp_lane.json"))])
def test_lane_assertions_find_queue_overflow(tmp_path, mutant, lane_design):
    result = run_checks(tmp_path, "--check", "lane-assertions", "--mutant", mutant, *lane_design)
    assert result.returncode == 1, result.stdout
    assert "FAIL    lane-assertions" in result.stdout
    logs = "".join(path.read_text() for path in (tmp_path / mutant).glob("lane_assertions_*.log"))
    assert "queue_overflow" in logs


# Release 2.1's lane keeps the coder gate's assertion, and a checker bound
# into the lane holds each bank gate's rule.
GATED_LANE = ("--lane-design", "designs/fbc8lp_lane.json")


def test_gated_lane_assertions_pass(tmp_path):
    result = run_checks(tmp_path, "--check", "lane-assertions", *GATED_LANE)
    assert result.returncode == 0, result.stdout
    assert result.stdout.count("PASS    lane-assertions") == 4


@pytest.mark.parametrize("mutant, label", [("gated_gate_enable", "coder_clock_gated"),
                                           ("gated_test_pin", "coder_clock_gated"),
                                           ("context_gate_open", "context_gated"),
                                           ("queue_gate_open", "queue_entry_gated"),
                                           ("raw_gate_inverted", "raw_segment_gated")])
def test_gated_lane_assertions_find_open_gate(tmp_path, mutant, label):
    result = run_checks(tmp_path, "--check", "lane-assertions", "--mutant", mutant, *GATED_LANE)
    assert result.returncode == 1, result.stdout
    assert result.stdout.count("FAIL    lane-assertions") == 4
    logs = "".join(path.read_text() for path in (tmp_path / mutant).glob("lane_assertions_*.log"))
    assert label in logs


# Release 2.1's top mutants 95 and 108 are the raw builder's faults of release
# 2.0's top mutants 92 and 104, in the gated packer.
@pytest.mark.parametrize("mutant", ["gated_raw_twice", "gated_raw_final_word"])
def test_gated_lane_assertions_find_pack_ram_faults(tmp_path, mutant):
    result = run_checks(tmp_path, "--check", "lane-assertions", "--mutant", mutant, *GATED_LANE)
    assert result.returncode == 1, result.stdout
    assert "FAIL    lane-assertions" in result.stdout


# Top mutants 5, 92 and 104 are these edits in lane 1's or lane 5's packer. The
# first also fails the write queue run's data check; the log shows the bound
# checker's assertion.
@pytest.mark.parametrize("mutant, failed", [("publish_early", 1), ("raw_twice", 4), ("raw_final_word", 3)])
def test_lane_assertions_find_pack_ram_faults(tmp_path, mutant, failed):
    result = run_checks(tmp_path, "--check", "lane-assertions", "--mutant", mutant)
    assert result.returncode == 1, result.stdout
    assert result.stdout.count("FAIL    lane-assertions") == failed
    logs = "".join(path.read_text() for path in (tmp_path / mutant).glob("lane_assertions_*.log"))
    assert re.search(r"fbc_packer_rules\.sv:\d+: \[ProcAssertFail\] immediate assertion failed", logs)


# HREADY TIED TO HREADYOUT

def test_tied_reset_only_in_the_eco_group():
    assert [name for name, checks in sim_checks.GROUPS.items() if "top-reset-tied" in checks] == ["eco-reset"]


def test_tied_reset_fails_on_the_frozen_slave(tmp_path):
    result = run_checks(tmp_path, "--check", "top-reset-tied")
    assert result.returncode == 1, result.stdout
    assert "ahb_hready tied to ahb_hreadyout" in result.stdout
    assert "RESET XCHECK FAIL" in result.stdout


def test_eco_group_passes_with_hready_tied(tmp_path):
    patches = sorted(str(path) for path in (ROOT / "eco").glob("*.patch"))
    subprocess.run([sys.executable, str(ROOT / "scripts" / "eco_sources.py"), "--out", str(tmp_path / "src"), *patches],
                   cwd=ROOT, check=True, stdout=subprocess.PIPE)
    result = run_checks(tmp_path / "work", "--check", "eco-reset", "--design", str(tmp_path / "src" / "design.json"))
    assert result.returncode == 0, result.stdout
    assert "PASS    top-reset-tied" in result.stdout


# LANE COUNT AND TESTBENCHES

DERIVATIVE_PATCHES = ["eco/ahb_slave_reset.patch", "eco/top_bench.patch", "derivative/num_lanes.patch",
                      "derivative/top_bench.patch", "derivative/sim_checks_tb.patch"]


def make_sources(out, patches):
    subprocess.run([sys.executable, str(ROOT / "scripts" / "eco_sources.py"), "--out", str(out), *patches],
                   cwd=ROOT, check=True, stdout=subprocess.PIPE)
    return out / "design.json"


@pytest.fixture(scope="module")
def derivative(tmp_path_factory):
    return make_sources(tmp_path_factory.mktemp("fbc8") / "src", DERIVATIVE_PATCHES)


# The derivative's top and benches without the eight-lane sim check benches
@pytest.fixture(scope="module")
def derivative_six_lane_benches(tmp_path_factory):
    return make_sources(tmp_path_factory.mktemp("fbc8_old") / "src", DERIVATIVE_PATCHES[:-1])


def write_top(folder, text):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "top.sv").write_text(text)
    design = folder / "design.json"
    design.write_text(json.dumps({"top": "fbc_top", "files": [str(folder / "top.sv")]}))
    return str(design)


def test_lane_count_of_release_1_2():
    assert sim_checks.design_lanes("design.json") == 6


def test_lane_count_of_the_derivative(derivative):
    assert sim_checks.design_lanes(str(derivative)) == 8


def test_lane_count_from_the_top_module(tmp_path):
    design = write_top(tmp_path, "module fbc_other #(\n  parameter int NUM_LANES = 4\n) ();\nendmodule\n\n"
                                 "module fbc_top #(\n  parameter int NUM_LANES = 7\n) ();\nendmodule\n")
    assert sim_checks.design_lanes(design) == 7


@pytest.mark.parametrize("text", ["module fbc_top (\n  input logic clk\n);\nendmodule\n",
                                  "module fbc_other #(\n  parameter int NUM_LANES = 6\n) ();\nendmodule\n"])
def test_lane_count_that_cannot_be_read(tmp_path, text):
    with pytest.raises(sim_checks.NotRun):
        sim_checks.design_lanes(write_top(tmp_path, text))


def test_project_bench_without_a_copy(tmp_path):
    assert sim_checks.bench_source("design.json", "tb/fbc_credit_monitor.sv") == "tb/fbc_credit_monitor.sv"
    assert sim_checks.bench_source(str(tmp_path / "design.json"), "tb/fbc_reset_tb.sv") == "tb/fbc_reset_tb.sv"


def test_bench_copy_beside_the_design(derivative):
    for name in ("tb/fbc_reset_tb.sv", "tb/fbc_credit_monitor.sv"):
        assert sim_checks.bench_source(str(derivative), name) == str(derivative.parent / name)
    assert sim_checks.bench_source(str(derivative), "tb/fbc_lane_reset_tb.sv") == "tb/fbc_lane_reset_tb.sv"


def test_reset_bench_for_six_lanes_on_eight(tmp_path, derivative_six_lane_benches):
    result = run_checks(tmp_path, "--check", "top-reset", "--design", str(derivative_six_lane_benches))
    assert result.returncode == 2, result.stdout
    assert "tb/fbc_reset_tb.sv is for 6 lanes, the design has 8" in result.stdout


def test_credit_monitor_for_six_lanes_on_eight(tmp_path, derivative_six_lane_benches):
    result = run_checks(tmp_path, "--check", "credit", "--design", str(derivative_six_lane_benches))
    assert result.returncode == 2, result.stdout
    assert result.stdout.count("expected a round trip line for each of 8 lanes, read 6") == 12


# DERIVATIVE
# Each row: the checks and mutant run on the derivative's sources, the exit
# code and the lines that the output must hold. With the tile_gap mutant two
# workload frames ended before a clock lost at every tile had filled the
# lanes' slots; the workload's four frames read 3973.

DERIVATIVE_RUNS = [
    ("reset_with_hready_tied", ["--check", "reset", "--check", "eco-reset"], 0, ["PASS    top-reset-tied"]),
    ("reset_finds_unreset_skid", ["--check", "eco-reset", "--mutant", "top_reset"], 1, ["UNKNOWN pix_ready"]),
    ("credit_round_trip_finds_late_credit", ["--check", "credit", "--mutant", "credit_delay"], 1,
     ["CREDIT ROUND TRIP lane 7: 6 clocks for the flit"]),
    ("throughput_passes", ["--check", "throughput"], 0, ["FIGURE pixels_per_kcycle 4000"]),
    ("throughput_finds_slow_lane", ["--check", "throughput", "--mutant", "tile_gap"], 1,
     ["FIGURE pixels_per_kcycle 3973"]),
    ("raw_fill_passes", ["--check", "raw-fill"], 0, ["FIGURE raw_fill_pixels_per_kcycle"]),
    ("raw_fill_finds_outstanding_limit", ["--check", "raw-fill", "--mutant", "outstanding_limit"], 1,
     ["pixels a kilocycle is below 3969"]),
]


@pytest.mark.parametrize("arguments, code, notes", [row[1:] for row in DERIVATIVE_RUNS],
                         ids=[row[0] for row in DERIVATIVE_RUNS])
def test_derivative_runs(tmp_path, derivative, arguments, code, notes):
    result = run_checks(tmp_path, *arguments, "--design", str(derivative))
    assert result.returncode == code, result.stdout
    for note in notes:
        assert note in result.stdout


def test_derivative_credit_round_trip_on_eight_lanes(tmp_path, derivative):
    result = run_checks(tmp_path, "--check", "credit", "--design", str(derivative))
    assert result.returncode == 0, result.stdout
    rows = re.findall(r"^ +(\d+) +\d+ +4 +4$", result.stdout, re.MULTILINE)
    assert rows == [str(lane) for lane in range(8)], result.stdout


# RAW FILL

def fake_simulator(tmp_path, lines):
    script = tmp_path / "simulator.py"
    script.write_text(f"print({chr(10).join(lines)!r})\n")
    return f"{sys.executable} {script}"


@pytest.mark.parametrize("lines, code, note", [
    (["FIGURE raw_fill_pixels_per_kcycle 3969", "BENCH PASS"], 0, "FIGURE raw_fill_pixels_per_kcycle 3969"),
    (["FIGURE pixels_per_kcycle 4000", "BENCH PASS"], 2, "no FIGURE raw_fill_pixels_per_kcycle line"),
    (["FIGURE raw_fill_pixels_per_kcycle 3820", "BENCH FAIL: below 3969"], 1, "BENCH FAIL: below 3969"),
    (["BENCH FAIL: unknown test raw_fill (at 0.000 ns)"], 2, "the testbench has no raw_fill run"),
    (["FIGURE raw_fill_pixels_per_kcycle 3969"], 2, "no verdict"),
])
def test_raw_fill_verdicts(tmp_path, lines, code, note):
    result = run_checks(tmp_path / "work", "--check", "raw-fill", simulate=fake_simulator(tmp_path, lines))
    assert result.returncode == code, result.stdout
    assert note in result.stdout


def test_raw_fill_only_by_name():
    assert not [name for name, checks in sim_checks.GROUPS.items() if "raw-fill" in checks]
