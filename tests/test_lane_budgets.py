import csv
import importlib.util
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "lane_budgets.py"
CASES = ROOT / "tests" / "cases" / "lane_budgets"
FAKE = f"{sys.executable} {CASES / 'fake_session.py'}"

spec = importlib.util.spec_from_file_location("lane_budgets", SCRIPT)
lane_budgets = importlib.util.module_from_spec(spec)
spec.loader.exec_module(lane_budgets)


def inputs(folder):
    paths = {}
    for name in ("top.v", "top.spef", "lane.v", "lane.spef"):
        paths[name] = folder / name
        paths[name].write_text("placeholder\n")
    paths["top.def"] = folder / "top.def"
    paths["top.def"].write_text((CASES / "top.def").read_text())
    return paths


def run(paths, out, outcome, pnr=FAKE, lanes=("u_lane_0", "u_lane_1"), budgets=""):
    env = dict(os.environ, PLATFORM_DIR="/nonexistent/platform", FAKE_SESSION=outcome, FAKE_LANES=" ".join(lanes),
               FAKE_BUDGETS=budgets)
    env.pop("PNR", None)
    if pnr is not None:
        env["PNR"] = pnr
    argv = ["--top-netlist", paths["top.v"], "--top-spef", paths["top.spef"], "--top-def", paths["top.def"],
            "--lane-netlist", paths["lane.v"], "--lane-spef", paths["lane.spef"], "--out", out]
    return subprocess.run([sys.executable, str(SCRIPT)] + [str(arg) for arg in argv], env=env,
                          capture_output=True, text=True, timeout=120)


def table(out):
    with open(out / "lane_budgets.csv", newline="") as file:
        return list(csv.DictReader(file))


# WHOLE RUNS ON A STAND-IN TOOL

def test_met_budgets_pass(tmp_path):
    result = run(inputs(tmp_path), tmp_path / "out", "meet")
    assert result.returncode == 0, result.stderr
    rows = table(tmp_path / "out")
    assert len(rows) == 2 * 2 * 2 * len(lane_budgets.GROUPS)
    assert {row["orientation"] for row in rows if row["lane"] == "u_lane_0"} == {"MX"}
    assert {row["orientation"] for row in rows if row["lane"] == "u_lane_1"} == {"R0"}
    assert {float(row["top_share_ps"]) for row in rows if row["direction"] == "input" and row["check"] == "setup"} \
        == {50.0}
    assert {float(row["top_share_ps"]) for row in rows if row["direction"] == "output" and row["check"] == "hold"} \
        == {10.0}
    assert "PASS" in (tmp_path / "out" / "summary.txt").read_text()
    assert "u_lane_1 (R0)" in (tmp_path / "out" / "lane_budgets.rst").read_text()


def test_missed_budget_fails_and_keeps_the_table(tmp_path):
    result = run(inputs(tmp_path), tmp_path / "out", "miss")
    assert result.returncode == 1, result.stderr
    missed = [row for row in table(tmp_path / "out") if float(row["top_share_ps"]) < 0]
    assert {(row["lane"], row["group"], row["check"]) for row in missed} == {("u_lane_1", "input link", "setup")}
    assert all(row["top_port"] == "in_data[0]" and float(row["top_share_ps"]) == -5.0 for row in missed)
    assert "u_lane_1 (R0) input link setup func: -5.0 ps at in_data[0], from u_distributor" in result.stdout


def test_group_without_path_fails(tmp_path):
    result = run(inputs(tmp_path), tmp_path / "out", "pathless")
    assert result.returncode == 1, result.stderr
    assert "u_lane_1 output credit setup func: no path at the top" in result.stdout
    assert "no path" in (tmp_path / "out" / "lane_budgets.rst").read_text()


@pytest.mark.parametrize("outcome", ["crash", "cut", "unreferenced", "stray_port", "unannotated"])
def test_broken_session_is_not_checked(tmp_path, outcome):
    result = run(inputs(tmp_path), tmp_path / "out", outcome)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "not checked" in result.stderr


@pytest.mark.parametrize("missing", ["top.def", "top.spef", "lane.spef", "lane.v"])
def test_missing_input_is_not_checked(tmp_path, missing):
    paths = inputs(tmp_path)
    paths[missing].unlink()
    result = run(paths, tmp_path / "out", "meet")
    assert result.returncode == 2
    assert missing in result.stderr


def test_unset_tool_is_not_checked(tmp_path):
    result = run(inputs(tmp_path), tmp_path / "out", "meet", pnr=None)
    assert result.returncode == 2
    assert "PNR" in result.stderr


# EIGHT PLACEMENTS
# Lanes 6 and 7 sit in a generate block, whose name comes in front of theirs.
EIGHT_LANES = [f"u_lane_{index}" for index in range(6)] + ["lanes_6_7.u_lane_6", "lanes_6_7.u_lane_7"]


def eight_lane_def(path, lanes=EIGHT_LANES):
    rows = [f"    - {name} fbc_lane + FIXED ( {18144 + 124848 * (index // 2)} {21600 + 116370 * (index % 2)} ) "
            f"{'FS' if index % 2 == 0 else 'N'} ;" for index, name in enumerate(lanes)]
    path.write_text("\n".join(["VERSION 5.8 ;", "DESIGN fbc_top ;", f"COMPONENTS {len(rows)} ;", *rows,
                               "END COMPONENTS", "END DESIGN"]) + "\n")


def test_eight_placements_pass(tmp_path):
    paths = inputs(tmp_path)
    eight_lane_def(paths["top.def"])
    result = run(paths, tmp_path / "out", "meet", lanes=EIGHT_LANES[6:] + EIGHT_LANES[:6])
    assert result.returncode == 0, result.stderr
    rows = table(tmp_path / "out")
    assert len(rows) == 2 * 2 * len(EIGHT_LANES) * len(lane_budgets.GROUPS)
    assert {row["orientation"] for row in rows if row["lane"] == "lanes_6_7.u_lane_6"} == {"MX"}
    assert {row["orientation"] for row in rows if row["lane"] == "lanes_6_7.u_lane_7"} == {"R0"}
    head = next(line for line in (tmp_path / "out" / "lane_budgets.rst").read_text().splitlines()
                if "port group" in line)
    orientations = ["MX" if index % 2 == 0 else "R0" for index in range(len(EIGHT_LANES))]
    assert head.split()[5:] == [word for lane, turn in zip(EIGHT_LANES, orientations) for word in (lane, f"({turn})")]


def test_lane_missing_from_the_layout_is_not_checked(tmp_path):
    paths = inputs(tmp_path)
    eight_lane_def(paths["top.def"], EIGHT_LANES[:7])
    result = run(paths, tmp_path / "out", "meet", lanes=EIGHT_LANES)
    assert result.returncode == 2
    assert "lanes_6_7.u_lane_7" in result.stderr


def test_output_link_with_two_budgets_is_reported_by_half(tmp_path):
    result = run(inputs(tmp_path), tmp_path / "out", "meet", budgets="derivative")
    assert result.returncode == 0, result.stderr
    rows = table(tmp_path / "out")
    groups = {row["group"] for row in rows}
    assert "output link" not in groups
    assert {"output size", "station link"} <= groups
    assert len(rows) == 2 * 2 * 2 * (len(lane_budgets.GROUPS) + 1)
    station = {row["budget_ps"] for row in rows if row["group"] == "station link" and row["check"] == "setup"}
    assert station == {"563.6", "6200.0"}
    assert {row["ports"] for row in rows if row["group"] == "output size"} == {"2"}
    text = (tmp_path / "out" / "lane_budgets.rst").read_text()
    assert "station link" in text and "output size" in text


def test_uneven_budgets_within_a_half_are_not_checked(tmp_path):
    result = run(inputs(tmp_path), tmp_path / "out", "meet", budgets="uneven")
    assert result.returncode == 2
    assert "the ports of output size have different setup budgets in func" in result.stderr


def test_orientations_keep_the_generate_block(tmp_path):
    eight_lane_def(tmp_path / "top.def")
    found = lane_budgets.lane_orientations(tmp_path / "top.def")
    assert sorted(found) == sorted(EIGHT_LANES)
    assert found["lanes_6_7.u_lane_7"] == "R0"


# PARTS

def test_every_lane_port_name_has_one_group():
    assert lane_budgets.group_of("in_data[127]") == ("input link", "input")
    assert lane_budgets.group_of("in_credit") == ("input credit", "output")
    assert lane_budgets.group_of("out_size[4]") == ("output link", "output")
    assert lane_budgets.group_of("out_credit") == ("output credit", "input")
    assert lane_budgets.group_of("scan_in[3]") == ("scan in", "input")
    assert lane_budgets.group_of("scan_en") == (None, None)
    assert lane_budgets.group_of("in_data") == (None, None)


def test_shares_count_from_the_reference_register():
    budget = {"max": 545.4, "min": 0.0}
    record = {"kind": "input", "check": "setup", "time": 921.629395, "common": 12.475159}
    assert lane_budgets.top_share(record, (434.758240, 509.077515), budget, 909.0) == pytest.approx(71.004)
    record = {"kind": "output", "check": "hold", "time": 292.350342, "common": 12.483261}
    assert lane_budgets.top_share(record, (241.448959, 281.095062), {"max": 636.3, "min": 0.0}, 909.0) \
        == pytest.approx(-38.418, abs=1e-3)


def test_orientations_come_from_the_components(tmp_path):
    assert lane_budgets.lane_orientations(CASES / "top.def") == {"u_lane_0": "MX", "u_lane_1": "R0"}
    empty = tmp_path / "empty.def"
    empty.write_text("COMPONENTS 0 ;\nEND COMPONENTS\n")
    with pytest.raises(lane_budgets.Unchecked):
        lane_budgets.lane_orientations(empty)


def test_budget_without_reference_is_refused():
    line = "set_input_delay 545.4000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {in_valid}]"
    with pytest.raises(lane_budgets.Unchecked):
        lane_budgets.parse_budgets(line + "\n", "constraints.sdc")


def test_cut_flat_results_are_refused():
    text = "level flat\ncorner SS\nmode func\nperiod 909.000000\nlanes 1 u_lane_0\n"
    with pytest.raises(lane_budgets.Unchecked):
        lane_budgets.parse_flat(text, "results.txt")
