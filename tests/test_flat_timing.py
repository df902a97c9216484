import importlib.util
import os
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "flat_timing.py"
CASES = ROOT / "tests" / "cases" / "flat_timing"

spec = importlib.util.spec_from_file_location("flat_timing", SCRIPT)
flat_timing = importlib.util.module_from_spec(spec)
spec.loader.exec_module(flat_timing)


def inputs(folder):
    paths = {}
    for name in ("top.v", "lane.v", "top.spef", "lane.spef"):
        paths[name] = folder / name
        paths[name].write_text("placeholder\n")
    views = folder / "views"
    views.mkdir()
    for name in ("fbc_lane.lef", "fbc_lane_SS.lib", "fbc_lane_FF.lib"):
        (views / name).write_text("placeholder\n")
    paths["views"] = views
    return paths


def run(paths, out, pnr, extra_env=None):
    env = dict(os.environ, PLATFORM_DIR="/nonexistent/platform")
    env.pop("PNR", None)
    if pnr is not None:
        env["PNR"] = pnr
    env.update(extra_env or {})
    command = [sys.executable, str(SCRIPT), "--top-netlist", str(paths["top.v"]),
               "--lane-netlist", str(paths["lane.v"]), "--top-spef", str(paths["top.spef"]),
               "--lane-spef", str(paths["lane.spef"]), "--lane-views", str(paths["views"]),
               "--out", str(out)]
    return subprocess.run(command, env=env, capture_output=True, text=True, timeout=120)


FAKE = f"{sys.executable} {CASES / 'fake_session.py'}"


# MISSING INPUTS

@pytest.mark.parametrize("missing", ["top.spef", "lane.spef", "top.v", "lane.v"])
def test_missing_input_is_not_checked(tmp_path, missing):
    paths = inputs(tmp_path)
    paths[missing].unlink()
    result = run(paths, tmp_path / "out", FAKE, {"FAKE_SESSION": "meet"})
    assert result.returncode == 2
    assert missing in result.stderr


def test_empty_spef_is_not_checked(tmp_path):
    paths = inputs(tmp_path)
    paths["lane.spef"].write_text("")
    result = run(paths, tmp_path / "out", FAKE, {"FAKE_SESSION": "meet"})
    assert result.returncode == 2


def test_unset_tool_is_not_checked(tmp_path):
    result = run(inputs(tmp_path), tmp_path / "out", None)
    assert result.returncode == 2
    assert "PNR" in result.stderr


# WHOLE RUNS ON A STAND-IN TOOL

def test_met_timing_passes(tmp_path):
    result = run(inputs(tmp_path), tmp_path / "out", FAKE, {"FAKE_SESSION": "meet"})
    assert result.returncode == 0, result.stderr
    assert "PASS" in (tmp_path / "out" / "summary.txt").read_text()
    assert "none" in (tmp_path / "out" / "flat_only.txt").read_text()


def test_flat_failure_with_met_budget_is_listed(tmp_path):
    result = run(inputs(tmp_path), tmp_path / "out", FAKE, {"FAKE_SESSION": "miss"})
    assert result.returncode == 1, result.stderr
    listed = (tmp_path / "out" / "flat_only.txt").read_text()
    assert "u_lane_1/u_context.total[3]$_DFF_P_/D" in listed
    assert "31.6" in listed


@pytest.mark.parametrize("outcome", ["crash", "cut"])
def test_broken_session_is_not_checked(tmp_path, outcome):
    result = run(inputs(tmp_path), tmp_path / "out", FAKE, {"FAKE_SESSION": outcome})
    assert result.returncode == 2


def test_missing_tool_is_not_checked(tmp_path):
    result = run(inputs(tmp_path), tmp_path / "out", "/nonexistent/layout-tool")
    assert result.returncode == 2


# REPORT PARSING

def test_results_parse():
    found = flat_timing.parse_results((CASES / "results_flat.txt").read_text())
    assert found["lanes"] == ["u_lane_0", "u_lane_1"]
    assert found["wns"]["setup"] == pytest.approx(-20.221)
    assert [finish for _, finish, _ in found["ends"]["setup"]] == [
        "u_station_0.down_data[100]$_DFF_P_/D", "u_lane_1/u_context.total[3]$_DFF_P_/D"]
    assert flat_timing.level_of("u_lane_1/u_context.total[3]$_DFF_P_/D", found["lanes"]) == (
        "lane", "u_context.total[3]$_DFF_P_/D")
    assert flat_timing.level_of("u_station_0.down_data[100]$_DFF_P_/D", found["lanes"])[0] == "top"


@pytest.mark.parametrize("name", ["results_cut.txt", "results_stray.txt", "results_miscount.txt",
                                  "results_short_list.txt"])
def test_bad_results_are_refused(name):
    with pytest.raises(flat_timing.Unchecked):
        flat_timing.parse_results((CASES / name).read_text())


def test_empty_results_are_refused():
    with pytest.raises(flat_timing.Unchecked):
        flat_timing.parse_results("")


def test_endpoints_parse():
    slacks = flat_timing.parse_endpoints((CASES / "endpoints_lane.txt").read_text())
    assert slacks["setup"]["out_valid"] == pytest.approx(65.998)
    assert slacks["hold"]["u_context.total[3]$_DFF_P_/D"] == pytest.approx(27.425)


def test_cut_endpoints_are_refused():
    with pytest.raises(flat_timing.Unchecked):
        flat_timing.parse_endpoints((CASES / "endpoints_cut.txt").read_text())


# SRAM DERATES
# The session picks the lane's SRAM derates before it reads anything, so a
# copy of the timing script in a bare folder is stopped either by the check
# or, once past it, by the missing libraries.

def derate_session(folder, sdc_text, mode="func"):
    pnr = os.environ.get("PNR")
    if not pnr:
        pytest.fail("PNR is not set; run the tests through make, which exports it")
    script = folder / flat_timing.SESSION_TCL
    script.parent.mkdir(parents=True)
    shutil.copy(ROOT / flat_timing.SESSION_TCL, script)
    constraints = folder / "constraints"
    constraints.mkdir()
    (constraints / f"fbc_lane.{mode}.sdc").write_text(sdc_text)
    env = dict(os.environ, LEVEL="flat", CORNER="SS", MODE=mode, FLAT_DIR=str(folder / "out"))
    result = subprocess.run(shlex.split(pnr) + [flat_timing.SESSION_TCL], cwd=folder, env=env,
                            capture_output=True, text=True, timeout=120)
    return result, result.stdout + result.stderr


def lane_sdc(mode, leave_out=None):
    lines = (ROOT / f"constraints/fbc_lane.{mode}.sdc").read_text().splitlines(keepends=True)
    kept = [line for line in lines if not (leave_out and leave_out(line))]
    assert len(kept) < len(lines) or leave_out is None
    return "".join(kept)


def sram_derate(line):
    return line.startswith("set_timing_derate") and "get_lib_cells" in line


def test_lane_sdc_without_sram_derates_stops_flat_session(tmp_path):
    result, output = derate_session(tmp_path, lane_sdc("func", sram_derate))
    assert result.returncode != 0
    assert "no SRAM derate in constraints/fbc_lane.func.sdc" in output


def test_lane_sdc_with_early_derate_only_stops_flat_session(tmp_path):
    early_only = lane_sdc("shift", lambda line: sram_derate(line) and "-late" in line)
    result, output = derate_session(tmp_path, early_only, mode="shift")
    assert result.returncode != 0
    assert "no -late SRAM derate in constraints/fbc_lane.shift.sdc" in output


@pytest.mark.parametrize("mode", ["func", "shift"])
def test_lane_sdc_sram_derates_are_found(tmp_path, mode):
    result, output = derate_session(tmp_path, lane_sdc(mode), mode=mode)
    assert "SRAM derate" not in output
    assert "flow/common/libraries.tcl" in output
