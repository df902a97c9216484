import csv
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "own_checks"
FLOORPLAN_CASES = ROOT / "tests" / "cases" / "floorplan"
sys.path.insert(0, str(ROOT / "scripts"))

import check_floorplan  # noqa: E402


def run_script(name, *args, env=None):
    command = [sys.executable, str(ROOT / "scripts" / name), *[str(arg) for arg in args]]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=env, timeout=120)


# IR SUM
@pytest.fixture
def ir_runs(tmp_path):
    lane = tmp_path / "lane"
    top = tmp_path / "top"
    shutil.copytree(CASES / "ir_lane", lane)
    shutil.copytree(CASES / "ir_top", top)
    return lane, top


def set_drop(run, rail, millivolts):
    """Moves one rail's worst drop in the report, the solver's log and its pin table together."""
    report_path = run / "report.json"
    report = json.loads(report_path.read_text())
    percent = 100 * millivolts / 700
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == f"drop/{rail}":
            item["text"] = re.sub(r"^\S+ %", f"{percent:.5g} %", item["text"])
    drops = [float(item["text"].split()[0]) for item in report["checks"]["ir"]["items"]]
    report["figures"]["ir_drop_pct"] = max(drops)
    report_path.write_text(json.dumps(report))

    log = run / "ir" / f"{rail}.log"
    log.write_text(re.sub(r"Worstcase IR drop: \S+ V", f"Worstcase IR drop: {millivolts / 1000:.2e} V",
                          log.read_text()))
    table = run / "ir" / f"{rail}.voltage.csv"
    worst = 0.7 - millivolts / 1000 if rail == "VDD" else millivolts / 1000
    lines = table.read_text().splitlines()
    lines[-1] = re.sub(r",[^,]+$", f",{worst:.6f}", lines[-1])
    table.write_text("\n".join(lines) + "\n")


def test_ir_sum_passes_within_limit(ir_runs):
    result = run_script("check_ir_sum.py", *ir_runs)
    assert result.returncode == 0, result.stdout
    assert "PASS  VDD sum  18.200 mV" in result.stdout
    assert "at most 21.000 mV" in result.stdout


def test_ir_sum_fails_over_limit(ir_runs):
    lane, top = ir_runs
    set_drop(top, "VDD", 17.5)
    result = run_script("check_ir_sum.py", lane, top)
    assert result.returncode == 1, result.stdout
    assert "FAIL  VDD sum  21.700 mV" in result.stdout
    assert "PASS  VSS sum" in result.stdout


def test_ir_sum_fails_on_lane_over_limit(ir_runs):
    lane, top = ir_runs
    set_drop(lane, "VSS", 8.5)
    result = run_script("check_ir_sum.py", lane, top)
    assert result.returncode == 1, result.stdout
    assert "FAIL  VSS sum" in result.stdout


def test_ir_sum_needs_both_runs(ir_runs, tmp_path):
    lane, _ = ir_runs
    result = run_script("check_ir_sum.py", lane, tmp_path / "absent")
    assert result.returncode == 2
    assert "missing" in result.stdout


def test_ir_sum_needs_every_rail(ir_runs):
    lane, top = ir_runs
    report = json.loads((top / "report.json").read_text())
    report["checks"]["ir"]["items"] = [item for item in report["checks"]["ir"]["items"]
                                       if item["name"] != "drop/VSS"]
    (top / "report.json").write_text(json.dumps(report))
    result = run_script("check_ir_sum.py", lane, top)
    assert result.returncode == 2
    assert "no drop figure for VSS" in result.stdout


def test_ir_sum_rejects_unreadable_figure(ir_runs):
    lane, top = ir_runs
    report = json.loads((lane / "report.json").read_text())
    report["checks"]["ir"]["items"][0]["text"] = "drop not computed"
    (lane / "report.json").write_text(json.dumps(report))
    result = run_script("check_ir_sum.py", lane, top)
    assert result.returncode == 2
    assert "unreadable drop of VDD" in result.stdout


def test_ir_sum_needs_ir_check(ir_runs):
    lane, top = ir_runs
    report = json.loads((lane / "report.json").read_text())
    del report["checks"]["ir"]
    (lane / "report.json").write_text(json.dumps(report))
    assert run_script("check_ir_sum.py", lane, top).returncode == 2


def test_ir_sum_needs_pin_table(ir_runs):
    lane, top = ir_runs
    (top / "ir" / "VDD.voltage.csv").unlink()
    assert run_script("check_ir_sum.py", lane, top).returncode == 2


def test_ir_sum_rejects_report_that_disagrees_with_solver(ir_runs):
    lane, top = ir_runs
    table = top / "ir" / "VSS.voltage.csv"
    table.write_text(table.read_text().replace("0.012600", "0.019000"))
    result = run_script("check_ir_sum.py", lane, top)
    assert result.returncode == 2
    assert "pin table" in result.stdout


def test_ir_sum_rejects_runs_that_do_not_pair(ir_runs):
    lane, top = ir_runs
    report = json.loads((top / "report.json").read_text())
    report["checks"]["power"]["notes"] = ["each fbc_lane counts with the 55 mW of its own run"]
    (top / "report.json").write_text(json.dumps(report))
    result = run_script("check_ir_sum.py", lane, top)
    assert result.returncode == 2
    assert "the top counts 55.0 mW a lane" in result.stdout


def test_ir_sum_rejects_different_supplies(ir_runs):
    lane, top = ir_runs
    log = top / "ir" / "VDD.log"
    log.write_text(log.read_text().replace("Supply voltage   : 7.00e-01 V", "Supply voltage   : 7.70e-01 V"))
    assert run_script("check_ir_sum.py", lane, top).returncode == 2


# CONTEXT LOOP
@pytest.fixture
def loop_reports(tmp_path):
    paths = []
    for corner in ("SS", "FF"):
        path = tmp_path / f"context_loop_{corner}.txt"
        shutil.copy(CASES / f"context_loop_{corner}.txt", path)
        paths.append(path)
    return paths


def edit(path, old, new):
    text = path.read_text()
    assert re.search(old, text, re.M)
    path.write_text(re.sub(old, new, text, flags=re.M))


def test_context_loop_passes_on_positive_slack(loop_reports):
    result = run_script("check_context_loop.py", "judge", *loop_reports)
    assert result.returncode == 0, result.stdout
    assert "PASS  registers  1056" in result.stdout
    assert "PASS  setup      SS 75.50 ps" in result.stdout


def test_context_loop_fails_on_negative_setup(loop_reports):
    edit(loop_reports[0], r"^setup \S+", "setup -3.20")
    result = run_script("check_context_loop.py", "judge", *loop_reports)
    assert result.returncode == 1, result.stdout
    assert "FAIL  setup      SS -3.20 ps" in result.stdout


def test_context_loop_fails_on_negative_zero(loop_reports):
    edit(loop_reports[1], r"^hold \S+", "hold -0.00")
    assert run_script("check_context_loop.py", "judge", *loop_reports).returncode == 1


def test_context_loop_fails_without_registers(loop_reports):
    for path in loop_reports:
        edit(path, r"^registers \d+", "registers 0")
    result = run_script("check_context_loop.py", "judge", *loop_reports)
    assert result.returncode == 1
    assert "FAIL  registers  0" in result.stdout


@pytest.mark.parametrize("line", [r"^setup .*\n", r"^hold .*\n", r"^registers .*\n", r"^corner .*\n"])
def test_context_loop_needs_every_figure(loop_reports, line):
    edit(loop_reports[0], line, "")
    result = run_script("check_context_loop.py", "judge", *loop_reports)
    assert result.returncode == 2, result.stdout


def test_context_loop_rejects_unreadable_line(loop_reports):
    edit(loop_reports[0], r"^setup \S+ ps", "setup n/a ps")
    result = run_script("check_context_loop.py", "judge", *loop_reports)
    assert result.returncode == 2
    assert "unreadable setup line" in result.stdout


def test_context_loop_needs_slow_corner(loop_reports):
    result = run_script("check_context_loop.py", "judge", loop_reports[1])
    assert result.returncode == 2
    assert "no report at the SS corner" in result.stdout


def test_context_loop_needs_report(tmp_path):
    assert run_script("check_context_loop.py", "judge", tmp_path / "absent.txt").returncode == 2


def test_context_loop_rejects_corners_that_disagree(loop_reports):
    edit(loop_reports[1], r"^registers \d+", "registers 1055")
    assert run_script("check_context_loop.py", "judge", *loop_reports).returncode == 2


@pytest.fixture
def routed_lane(tmp_path):
    results = tmp_path / "fbc_lane"
    results.mkdir()
    (results / "6_final.def").write_text("")
    (results / "6_final.spef").write_text("")
    return results


def session_env(pnr):
    env = {key: value for key, value in os.environ.items() if key != "PNR"}
    env["PLATFORM_DIR"] = env.get("PLATFORM_DIR", "/nonexistent")
    if pnr is not None:
        env["PNR"] = pnr
    return env


def test_context_loop_run_needs_layout_command(routed_lane):
    result = run_script("check_context_loop.py", "run", routed_lane, env=session_env(None))
    assert result.returncode == 2
    assert "PNR is not set" in result.stdout


def test_context_loop_run_fails_with_session(routed_lane):
    result = run_script("check_context_loop.py", "run", routed_lane, env=session_env("false"))
    assert result.returncode == 2
    assert "exit code 1" in result.stdout


def test_context_loop_run_needs_report_from_session(routed_lane):
    result = run_script("check_context_loop.py", "run", routed_lane, env=session_env("true"))
    assert result.returncode == 2
    assert "missing report" in result.stdout


def test_context_loop_run_needs_routed_lane(tmp_path):
    result = run_script("check_context_loop.py", "run", tmp_path, env=session_env("true"))
    assert result.returncode == 2
    assert "6_final.def" in result.stdout


# FLOORPLAN
CELL = (1.08, 0.27)
SIZES = {"TAPCELL_ASAP7_75t_R": CELL, "INVx1_ASAP7_75t_R": CELL, "NAND2xp5_ASAP7_75t_SL": CELL,
         "DFFHQNx1_ASAP7_75t_L": CELL, "fbc_lane": (138.672, 92.88)}


def floorplan_items(capsys, check, name):
    report = check_floorplan.Report()
    design = check_floorplan.read_def(str(FLOORPLAN_CASES / name))
    macros = {instance: check_floorplan.box_of(component, SIZES)
              for instance, component in design["components"].items() if component[0] == "fbc_lane"}
    capsys.readouterr()
    if check == "utilization":
        check_floorplan.check_utilization(report, "lane", design, SIZES, macros)
    else:
        check_floorplan.check_channels(report, design, macros, "fbc")
    return report.failed, capsys.readouterr().out


@pytest.mark.parametrize("check, name, good, text", [
    ("utilization", "lane_good.def", True, "56.0% of 15 um2"),
    ("utilization", "lane_crowded.def", False, "68.0% of 15 um2"),
    ("channels", "top_good.def", True, "7.344 um in a row, 4.050 um between rows"),
    ("channels", "top_wide_column.def", False, "a channel of 12.000 um between lanes in a row"),
    ("channels", "top_wide_row.def", False, "a channel of 11.000 um between the rows"),
])
def test_floorplan_item(capsys, check, name, good, text):
    failed, out = floorplan_items(capsys, check, name)
    assert failed == (0 if good else 1), out
    assert out.startswith("PASS" if good else "FAIL")
    assert text in out


# SLVT SHARE
# The listings are the cell query's own output on the two filled DEFs. A count
# by cell names took the 20 SLVT fillers of the first for logic (48.1%), and
# let the 100 RVT fillers of the second bring its 33.3% down to 6.5%.
def slvt_item(capsys, cells):
    report = check_floorplan.Report()
    capsys.readouterr()
    check_floorplan.check_thresholds(report, cells)
    return report.failed, capsys.readouterr().out


@pytest.mark.parametrize("name, good, text", [
    ("cells_lane_filled.txt", True, "6 of 24 cells (25.0%) are SLVT, at most 28%, 34 fill, tap and macro"),
    ("cells_lane_slvt_filled.txt", False, "8 of 24 cells (33.3%) are SLVT, at most 28%, 104 fill, tap and macro"),
])
def test_floorplan_slvt(capsys, name, good, text):
    cells = check_floorplan.read_cell_listing(str(FLOORPLAN_CASES / name))
    failed, out = slvt_item(capsys, cells)
    assert failed == (0 if good else 1), out
    assert out.startswith("PASS" if good else "FAIL")
    assert text in out


def test_floorplan_slvt_needs_cells():
    cells = [{"master": "fbc_lane", "class": "BLOCK", "library": "fbc_lane", "count": 6, "area": 13221.0},
             {"master": "TAPCELL_ASAP7_75t_R", "class": "CORE_WELLTAP",
              "library": "asap7sc7p5t_28_R_1x_220121a", "count": 40, "area": 0.02916}]
    with pytest.raises(check_floorplan.Failure, match="no standard cells"):
        check_floorplan.check_thresholds(check_floorplan.Report(), cells)


@pytest.mark.parametrize("old, new, message", [
    ("end of cells\n", "", "cut short"),
    ("instances 58", "instances 60", "do not add up"),
    ("end of cells\n", "end of cells\ninstances 58\n", "after the end marker"),
    (" 6 0.058320", " six 0.058320", "unreadable line"),
    (" 6 0.058320", " 6 small", "unreadable area"),
    ("FILLER_ASAP7_75t_SL CORE_SPACER", "FILLER_ASAP7_75t_SL CORE_FEEDTHRU", "of class CORE_FEEDTHRU"),
    ("SL CORE asap7sc7p5t_28_SL_1x_220121a", "SL CORE fast_cells", "no threshold for NAND2xp5_ASAP7_75t_SL"),
])
def test_floorplan_slvt_refuses_listing(tmp_path, old, new, message):
    text = (FLOORPLAN_CASES / "cells_lane_filled.txt").read_text()
    assert text.count(old) == 1
    path = tmp_path / "cells.txt"
    path.write_text(text.replace(old, new))
    with pytest.raises(check_floorplan.Failure, match=message):
        check_floorplan.check_thresholds(check_floorplan.Report(), check_floorplan.read_cell_listing(str(path)))


def test_cell_query_needs_layout_command(tmp_path, monkeypatch):
    monkeypatch.delenv("PNR", raising=False)
    with pytest.raises(check_floorplan.Failure, match="PNR is not set"):
        check_floorplan.query_cells(str(FLOORPLAN_CASES / "lane_filled.def"), [], check_floorplan.platform_dir(),
                                    str(tmp_path))


def needs_layout_tool():
    if not os.environ.get("PNR"):
        pytest.fail("PNR is not set; run the tests through make, which exports it")


def test_cell_query_sets_fill_and_taps_apart(tmp_path):
    needs_layout_tool()
    listing = check_floorplan.query_cells(str(FLOORPLAN_CASES / "lane_filled.def"), [],
                                          check_floorplan.platform_dir(), str(tmp_path))
    fresh = Path(listing).read_text().splitlines()
    kept = (FLOORPLAN_CASES / "cells_lane_filled.txt").read_text().splitlines()
    assert fresh[0].endswith("tests/cases/floorplan/lane_filled.def")
    assert fresh[1:] == kept[1:]


def test_cell_query_fails_on_unknown_master(tmp_path):
    needs_layout_tool()
    text = (FLOORPLAN_CASES / "lane_filled.def").read_text()
    broken = tmp_path / "broken.def"
    broken.write_text(text.replace("u_cell_4 NAND2xp5_ASAP7_75t_SL", "u_cell_4 NAND2xp5_ASAP7_75t_XL"))
    with pytest.raises(check_floorplan.Failure, match="ended with exit code"):
        check_floorplan.query_cells(str(broken), [], check_floorplan.platform_dir(), str(tmp_path))


# PIN TABLES
def test_pin_tables_are_those_of_the_floorplan_script():
    result = run_script("pin_tables.py", "--check", ROOT / "doc")
    assert result.returncode == 0, result.stdout
    assert "PASS  lane_pins.csv: 407 rows" in result.stdout


@pytest.fixture
def kept_tables(tmp_path):
    for name in ("lane_pins.csv", "top_pins.csv"):
        shutil.copy(ROOT / "doc" / name, tmp_path / name)
    return tmp_path


def test_pin_tables_refuse_moved_pin(kept_tables):
    table = kept_tables / "lane_pins.csv"
    text = table.read_text()
    assert text.count("\nin_data[0],input,M5,north,2.748,input link\n") == 1
    table.write_text(text.replace("in_data[0],input,M5,north,2.748", "in_data[0],input,M5,north,2.796"))
    result = run_script("pin_tables.py", "--check", kept_tables)
    assert result.returncode == 1, result.stdout
    assert "FAIL  lane_pins.csv: line 6" in result.stdout
    assert "PASS  top_pins.csv" in result.stdout


def test_pin_tables_refuse_missing_table(kept_tables):
    (kept_tables / "top_pins.csv").unlink()
    result = run_script("pin_tables.py", "--check", kept_tables)
    assert result.returncode == 1
    assert "FAIL  top_pins.csv: missing" in result.stdout


def test_pin_tables_need_rtl_reader(kept_tables):
    env = dict(os.environ, YOSYS="/nonexistent/reader")
    result = run_script("pin_tables.py", "--check", kept_tables, env=env)
    assert result.returncode == 2
    assert "did not run" in result.stdout


def test_lane_pin_groups_are_budget_groups():
    budgets = (ROOT / "doc" / "budgets.rst").read_text()
    groups = {row["group"] for row in csv.DictReader(line for line in open(ROOT / "doc" / "lane_pins.csv")
                                                      if not line.startswith("#"))}
    assert groups == {"input link", "output link", "reset", "scan", "clock"}
    for group in groups:
        assert re.search(rf"^{group}\s+``", budgets, re.M), group
