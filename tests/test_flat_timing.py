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


# Lane instances of the eight-lane top, the last two in a generate block.
EIGHT_LANES = [f"u_lane_{index}" for index in range(6)] + ["\\lanes_6_7.u_lane_6 ", "\\lanes_6_7.u_lane_7 "]
REVIEWED = ["u_lane_0/out_credit", "u_lane_1/out_credit", "lanes_6_7.u_lane_7/in_data",
            "lanes_6_7.u_lane_7/in_credit"]


def top_netlist(lanes):
    body = "".join(f"  fbc_lane {name} (.clk_core(clk_core));\n" for name in lanes)
    return f"module fbc_top (clk_core);\n  input clk_core;\n{body}endmodule\n"


def inputs(folder, lanes=None):
    paths = {}
    for name in ("top.v", "lane.v", "top.spef", "lane.spef"):
        paths[name] = folder / name
        paths[name].write_text("placeholder\n")
    if lanes is not None:
        paths["top.v"].write_text(top_netlist(lanes))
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


# REVIEWED PATHS OF THE EIGHT-LANE TOP

def test_eight_lanes_report_the_reviewed_paths(tmp_path):
    result = run(inputs(tmp_path, EIGHT_LANES), tmp_path / "out", FAKE, {"FAKE_SESSION": "meet"})
    assert result.returncode == 0, result.stderr
    summary = (tmp_path / "out" / "summary.txt").read_text()
    assert "Design review D3 paths" in summary
    rows = [line.split() for line in summary.splitlines() if line.startswith(("SS ", "FF "))]
    assert len(rows) == 2 * 2 * len(REVIEWED)
    assert {row[2] for row in rows} == set(REVIEWED)
    assert ["SS", "setup", "u_lane_0/out_credit", "40.1", "60.1", "60.1", "681.8", "(75%)"] == rows[0][:8]
    assert ["SS", "hold", "lanes_6_7.u_lane_7/in_data", "12.5", "32.5", "32.5", "-25.0"] == rows[5][:7]


def test_six_lanes_watch_no_pin(tmp_path):
    result = run(inputs(tmp_path, EIGHT_LANES[:6]), tmp_path / "out", FAKE, {"FAKE_SESSION": "meet"})
    assert result.returncode == 0, result.stderr
    assert "D3" not in (tmp_path / "out" / "summary.txt").read_text()
    assert not list((tmp_path / "out").glob("*/watch.txt"))


def test_flat_miss_on_reviewed_path_fails(tmp_path):
    result = run(inputs(tmp_path, EIGHT_LANES), tmp_path / "out", FAKE, {"FAKE_SESSION": "lane_miss"})
    assert result.returncode == 1, result.stderr
    summary = (tmp_path / "out" / "summary.txt").read_text()
    assert "FAIL: flat timing misses setup func FF, setup func SS" in summary
    row = next(line.split() for line in summary.splitlines()
               if line.startswith("SS ") and "setup  lanes_6_7.u_lane_7/in_data" in line)
    assert row[3:8] == ["-4.2", "60.1", "60.1", "636.3", "(70%)"]
    assert "lanes_6_7.u_lane_7/u_receive.data_q[5]$_DFF_P_/D" in (tmp_path / "out" / "flat_only.txt").read_text()


def test_eight_lanes_without_lane_7_are_not_checked(tmp_path):
    lanes = EIGHT_LANES[:7] + ["\\lanes_6_7.u_lane_8 "]
    result = run(inputs(tmp_path, lanes), tmp_path / "out", FAKE, {"FAKE_SESSION": "meet"})
    assert result.returncode == 2
    assert "0 lane instances named u_lane_7 among 8" in result.stderr


@pytest.mark.parametrize("outcome, reason", [
    ("unwatched", "no slacks of the watched pins"),
    ("pathless", "no timed path through lanes_6_7.u_lane_7/in_credit"),
    ("no_budget", "no max delay on in_credit"),
])
def test_reviewed_paths_without_figures_are_not_checked(tmp_path, outcome, reason):
    result = run(inputs(tmp_path, EIGHT_LANES), tmp_path / "out", FAKE, {"FAKE_SESSION": outcome})
    assert result.returncode == 2
    assert reason in result.stderr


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


def test_reviewed_pins_follow_the_generate_block(tmp_path):
    netlist = tmp_path / "top.v"
    netlist.write_text(top_netlist(EIGHT_LANES))
    assert flat_timing.reviewed_pins(netlist) == REVIEWED
    netlist.write_text(top_netlist(EIGHT_LANES[:6]))
    assert flat_timing.reviewed_pins(netlist) == []


def test_cut_watch_list_is_refused():
    with pytest.raises(flat_timing.Unchecked):
        flat_timing.parse_watch("setup u_lane_0/out_credit 40.125 a/D b/QN\n", ["u_lane_0/out_credit"])
    with pytest.raises(flat_timing.Unchecked):
        flat_timing.parse_watch("setup u_lane_0/out_credit 40.125 a/D b/QN\nend of watch\n", ["u_lane_0/out_credit"])


def test_budgets_come_from_the_written_constraints():
    text = ("create_clock -name clk_core -period 909.0000 [get_ports {clk_core}]\n"
            "set_input_delay 681.7500 -clock [get_clocks {clk_core}] -max -add_delay "
            "-reference_pin [get_pins {r/CLK}] [get_ports {out_credit}]\n"
            "set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay "
            "-reference_pin [get_pins {r/CLK}] [get_ports {out_credit}]\n")
    budgets, period = flat_timing.parse_budgets(text, ["out_credit"])
    assert period == 909.0
    assert budgets == {"out_credit": {"max": {681.75}, "min": {0.0}}}
    with pytest.raises(flat_timing.Unchecked):
        flat_timing.parse_budgets(text, ["in_credit"])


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

def derate_session(folder, sdc_text, mode="func", lane_level="fbc_lane"):
    pnr = os.environ.get("PNR")
    if not pnr:
        pytest.fail("PNR is not set; run the tests through make, which exports it")
    script = folder / flat_timing.SESSION_TCL
    script.parent.mkdir(parents=True)
    shutil.copy(ROOT / flat_timing.SESSION_TCL, script)
    shutil.copy(ROOT / "flow/common/procs.tcl", script.parent / "procs.tcl")
    constraints = folder / "constraints"
    constraints.mkdir()
    (constraints / f"{lane_level}.{mode}.sdc").write_text(sdc_text)
    env = dict(os.environ, LEVEL="flat", CORNER="SS", MODE=mode, FLAT_DIR=str(folder / "out"), LANE_LEVEL=lane_level,
               LANE_CONSTRAINTS=lane_level)
    result = subprocess.run(shlex.split(pnr) + [flat_timing.SESSION_TCL], cwd=folder, env=env,
                            capture_output=True, text=True, timeout=120)
    return result, result.stdout + result.stderr


def lane_sdc(mode, leave_out=None, lane_level="fbc_lane"):
    lines = (ROOT / f"constraints/{lane_level}.{mode}.sdc").read_text().splitlines(keepends=True)
    kept = [line for line in lines if not (leave_out and leave_out(line))]
    assert len(kept) < len(lines) or leave_out is None
    return "".join(kept)


def sram_derate(line):
    return line.startswith("set_timing_derate") and "get_lib_cells" in line


# Both releases' lanes, whichever LANE_LEVEL make exported.
LANE_LEVELS = ["fbc_lane", "fbc8_lane"]


@pytest.mark.parametrize("lane_level", LANE_LEVELS)
def test_lane_sdc_without_sram_derates_stops_flat_session(tmp_path, lane_level):
    result, output = derate_session(tmp_path, lane_sdc("func", sram_derate, lane_level), lane_level=lane_level)
    assert result.returncode != 0
    assert f"no SRAM derate in constraints/{lane_level}.func.sdc" in output


@pytest.mark.parametrize("lane_level", LANE_LEVELS)
def test_lane_sdc_with_early_derate_only_stops_flat_session(tmp_path, lane_level):
    early_only = lane_sdc("shift", lambda line: sram_derate(line) and "-late" in line, lane_level)
    result, output = derate_session(tmp_path, early_only, mode="shift", lane_level=lane_level)
    assert result.returncode != 0
    assert f"no -late SRAM derate in constraints/{lane_level}.shift.sdc" in output


@pytest.mark.parametrize("lane_level", LANE_LEVELS)
@pytest.mark.parametrize("mode", ["func", "shift"])
def test_lane_sdc_sram_derates_are_found(tmp_path, mode, lane_level):
    result, output = derate_session(tmp_path, lane_sdc(mode, lane_level=lane_level), mode=mode, lane_level=lane_level)
    assert "SRAM derate" not in output
    assert "flow/common/libraries.tcl" in output
