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
