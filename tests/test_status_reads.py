import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import sim_checks  # noqa: E402

# The make include sets the same command for make's own targets.
DEFAULT_SIMULATE = "python3 tools/simulate.py"

ECO_PATCHES = ["eco/ahb_slave_reset.patch", "eco/top_bench.patch"]
DERIVATIVE_PATCHES = ECO_PATCHES + ["derivative/num_lanes.patch", "derivative/top_bench.patch",
                                    "derivative/sim_checks_tb.patch"]
MEND = "eco/status_ready.patch"

# Each release's top: its patches, its lane design, and whether the lane files replace the top's
RELEASES = {
    "1.2": (ECO_PATCHES, "designs/fbc_lane.json", False),
    "2.0": (DERIVATIVE_PATCHES, "designs/fbc_lane.json", False),
    "2.1": (DERIVATIVE_PATCHES, "designs/fbc8lp_lane.json", True),
}

SUMMARY = "status reads: 48 core resets, 3305 reads, 303 with CORE_READY 0, 0 faults, 0 with CORE_READY 0 and nonzero counts"


def make_sources(out, release, mended):
    patches, lane_design, gated = RELEASES[release]
    command = [sys.executable, str(ROOT / "scripts" / "eco_sources.py"), "--out", str(out)]
    if gated:
        command += ["--lane-design", lane_design]
    subprocess.run(command + patches + ([MEND] if mended else []), cwd=ROOT, check=True, stdout=subprocess.PIPE)
    return out / "design.json"


def run_check(work, design="design.json", lane_design="designs/fbc_lane.json", simulate=None):
    environment = dict(os.environ)
    environment["SIMULATE"] = os.environ.get("SIMULATE", DEFAULT_SIMULATE) if simulate is None else simulate
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "sim_checks.py"), "--check", "status-reads",
                           "--design", str(design), "--lane-design", lane_design, "--work", str(work)],
                          cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                          timeout=600)


def summaries(work):
    """Resets, reads, reads of CORE_READY 0, faults and ready-low faults of each run, from its log."""
    found = []
    for index in range(len(sim_checks.STATUS_SEEDS)):
        log = (work / "rtl" / f"status_reads_{index}.log").read_text()
        match = sim_checks.STATUS_LINE.search(log)
        assert match, log[-2000:]
        found.append(tuple(int(value) for value in match.groups()))
    return found


# THE MEND

@pytest.mark.parametrize("release", sorted(RELEASES))
def test_fails_without_the_mend(tmp_path, release):
    design = make_sources(tmp_path / "src", release, mended=False)
    result = run_check(tmp_path / "work", design, RELEASES[release][1])
    assert result.returncode == 1, result.stdout
    assert result.stdout.count("FAIL    status-reads") == len(sim_checks.STATUS_SEEDS), result.stdout
    for resets, reads, ready_low, faults, ready_low_faults in summaries(tmp_path / "work"):
        assert resets >= sim_checks.STATUS_MIN_RESETS and reads and ready_low
        assert faults == ready_low_faults > 0


@pytest.mark.parametrize("release", sorted(RELEASES))
def test_passes_with_the_mend(tmp_path, release):
    design = make_sources(tmp_path / "src", release, mended=True)
    result = run_check(tmp_path / "work", design, RELEASES[release][1])
    assert result.returncode == 0, result.stdout
    assert result.stdout.count("PASS    status-reads") == len(sim_checks.STATUS_SEEDS), result.stdout
    for resets, reads, ready_low, faults, _ in summaries(tmp_path / "work"):
        assert resets >= sim_checks.STATUS_MIN_RESETS and reads and ready_low
        assert faults == 0


# VERDICTS
# A stand-in simulator prints the given lines and exits with the given code.

def fake_simulator(tmp_path, lines, code=0):
    script = tmp_path / "simulator.py"
    script.write_text(f"import sys\nprint({chr(10).join(lines)!r})\nsys.exit({code})\n")
    return f"{sys.executable} {script}"


@pytest.mark.parametrize("lines, code, result_code, note", [
    ([SUMMARY, "BENCH PASS"], 0, 0, "PASS    status-reads"),
    ([SUMMARY.replace("0 faults, 0 with", "1 faults, 1 with"), "STATUS FAULT: STATUS reads 00010000",
      "BENCH FAIL: 1 of 3305 STATUS reads broke the rules"], 1, 1, "STATUS FAULT: STATUS reads 00010000"),
    (["BENCH FAIL: nothing to judge: 0 of 48 core resets"], 1, 1, "nothing to judge"),
    (["BENCH PASS"], 0, 2, "no status reads line"),
    ([SUMMARY.replace("48 core resets", "8 core resets"), "BENCH PASS"], 0, 2, "judged too little"),
    ([SUMMARY.replace("303 with CORE_READY 0,", "0 with CORE_READY 0,"), "BENCH PASS"], 0, 2, "judged too little"),
    ([SUMMARY.replace("0 faults, 0 with", "2 faults, 0 with"), "BENCH PASS"], 0, 2, "judged too little"),
    ([SUMMARY], 0, 2, "no verdict"),
    (["Segmentation fault"], 139, 2, "no verdict, exit 139"),
    ([SUMMARY, "BENCH PASS"], 3, 1, "exited 3 although the checks passed"),
])
def test_verdicts(tmp_path, lines, code, result_code, note):
    result = run_check(tmp_path / "work", simulate=fake_simulator(tmp_path, lines, code))
    assert result.returncode == result_code, result.stdout
    assert note in result.stdout


def test_missing_simulator(tmp_path):
    result = run_check(tmp_path / "work", simulate=str(tmp_path / "no_such_simulator"))
    assert result.returncode == 2, result.stdout


def test_missing_design(tmp_path):
    result = run_check(tmp_path / "work", design=tmp_path / "design.json")
    assert result.returncode == 2, result.stdout
    assert "cannot read" in result.stdout


def test_only_by_name():
    assert "status-reads" in sim_checks.CHECKS
    assert not [name for name, checks in sim_checks.GROUPS.items() if "status-reads" in checks]
