import importlib.util
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "views.py"
CASES = ROOT / "tests" / "cases" / "views"
FAKE = f"{sys.executable} {CASES / 'fake_read_session.py'}"

spec = importlib.util.spec_from_file_location("views", SCRIPT)
views = importlib.util.module_from_spec(spec)
spec.loader.exec_module(views)

GOOD_SDC = """# Port delays resolved against the propagated clock arrivals at the SS corner.
create_clock -name clk_core -period 909.000000 [get_ports {clk_core}]
set_propagated_clock [get_clocks {clk_core}]
set_input_delay 795.153100 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {in_valid}]
set_output_delay 418.964000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {out_valid}]
"""


# STAND-IN VIEWS

def write_gds(path, name, lanes=0):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(19, 0)
    lane = layout.create_cell("fbc_lane")
    lane.shapes(layer).insert(db.Box(0, 0, 139104, 95040))
    sram = layout.create_cell("fakeram7_64x256")
    lane.insert(db.CellInstArray(sram.cell_index(), db.Trans(db.Point(1000, 1000))))
    if name == "fbc_top":
        top = layout.create_cell("fbc_top")
        top.shapes(layer).insert(db.Box(0, 0, 468288, 230310))
        for index in range(lanes):
            top.insert(db.CellInstArray(lane.cell_index(), db.Trans(db.Point(150000 * (index % 3), 100000 * (index // 3)))))
    layout.write(str(path))


def top_netlist(lanes):
    names = [f"u_lane_{index}" for index in range(min(lanes, 6))]
    names += [f"\\lanes_6_7.u_lane_{index} " for index in range(6, lanes)]
    body = "".join(f"  fbc_lane {name} (.clk_core(clk_core));\n" for name in names)
    return f"module fbc_top (clk_core);\n  input clk_core;\n{body}endmodule\n"


def make_views(folder, lanes=6, netlist_lanes=None):
    """A views folder whose files stand in for the real ones."""
    folder.mkdir()
    (folder / "work").mkdir()
    for name, _ in views.view_files():
        path = folder / name
        if name.endswith(".sdc"):
            path.write_text(GOOD_SDC)
        elif not name.endswith(".gds"):
            path.write_text("placeholder\n")
    write_gds(folder / "fbc_lane.gds", "fbc_lane")
    write_gds(folder / "fbc_top.gds", "fbc_top", lanes)
    (folder / "fbc_top.v").write_text(top_netlist(lanes if netlist_lanes is None else netlist_lanes))
    for name in views.record_files():
        if name.endswith(".ports.txt"):
            first = "clk_core"
            ports = ("in_valid", "out_valid") if "fbc_lane" in name else ("pix_valid", "pix_ready")
            text = (f"port VDD none none\nport {first} none none\nport {ports[0]} 120.500 36.406\n"
                    f"port {ports[1]} 18.188 48.000\nend of ports\n")
        else:
            text = ("setup worst slack max 18.188\nsetup tns max 0.000\nhold worst slack min 36.406\n"
                    "hold tns min 0.000\nend of figures\n")
        (folder / name).write_text(text)
    return folder


def run_check(folder, outcome="good", pnr=FAKE, read_lanes=6):
    env = dict(os.environ, PLATFORM_DIR="/nonexistent/platform", FAKE_VIEWS=outcome, FAKE_LANES=str(read_lanes))
    env.pop("PNR", None)
    if pnr is not None:
        env["PNR"] = pnr
    return subprocess.run([sys.executable, str(SCRIPT), "check", "--views", str(folder)], env=env,
                          capture_output=True, text=True, timeout=300)


# WHOLE CHECKS ON A STAND-IN TOOL

def test_good_views_pass(tmp_path):
    folder = make_views(tmp_path / "views")
    result = run_check(folder)
    assert result.returncode == 0, result.stdout + result.stderr
    summary = (folder / "summary.txt").read_text()
    assert "PASS: every view read back" in summary
    assert "6 instances of fbc_lane" in summary
    assert "cells without layout: fakeram7_64x256" in summary


def test_missing_view_is_not_checked(tmp_path):
    folder = make_views(tmp_path / "views")
    (folder / "fbc_top.lef").unlink()
    result = run_check(folder)
    assert result.returncode == 2
    assert "fbc_top.lef" in result.stderr
    assert "NOT CHECKED" in (folder / "summary.txt").read_text()


def test_sdc_that_sources_a_file_fails(tmp_path):
    folder = make_views(tmp_path / "views")
    sdc = folder / "fbc_top_FF.shift.sdc"
    sdc.write_text("source /opt/signoff/sdc.tcl\n" + GOOD_SDC)
    result = run_check(folder)
    assert result.returncode == 1
    summary = (folder / "summary.txt").read_text()
    assert "fbc_top_FF.shift.sdc:1: sources another file" in summary
    assert "fbc_top_FF.shift.sdc:1: names the path /opt/" in summary
    assert not (folder / "check").exists()


@pytest.mark.parametrize("line, reason", [
    ("set_input_delay 1 -clock [get_clocks {clk_core}] -max [get_ports {a}] -reference_pin [get_pins {r/CLK}]",
     "reference pin"),
    ("set outside [at_mean_arrival clk_core]", "at_mean_arrival"),
    ("set_input_delay $budget -clock [get_clocks {clk_core}] -max [get_ports {a}]", "for a delay"),
    ("set_output_delay 4.0 -max [get_ports {b}]", "without a clock"),
    ("read_sdc {/work/main/constraints/fbc_lane.func.sdc}", "names the path /work/"),
])
def test_sdc_that_does_not_stand_alone_fails(tmp_path, line, reason):
    folder = make_views(tmp_path / "views")
    (folder / "fbc_lane_TT.func.sdc").write_text(GOOD_SDC + line + "\n")
    result = run_check(folder)
    assert result.returncode == 1
    assert reason in (folder / "summary.txt").read_text()


@pytest.mark.parametrize("outcome, reason", [
    ("unresolved", "2 cells without a timing view"),
    ("unannotated", "5 loaded nets without parasitics"),
    ("drift", "a port's worst slack moved by 41.812 ps"),
    ("no_chip_supply", "fbc_top.lef: VDD has no shape on M8"),
    ("obstructed", "fbc_top.lef: obstructions on M8, M9"),
])
def test_bad_read_back_fails(tmp_path, outcome, reason):
    folder = make_views(tmp_path / "views")
    result = run_check(folder, outcome)
    assert result.returncode == 1, result.stdout + result.stderr
    assert reason in (folder / "summary.txt").read_text()


def test_top_gds_without_six_lanes_fails(tmp_path):
    folder = make_views(tmp_path / "views", lanes=5, netlist_lanes=6)
    result = run_check(folder)
    assert result.returncode == 1
    assert "5 instances of fbc_lane, not 6" in (folder / "summary.txt").read_text()


# EIGHT LANES
# The lane count is that of the top netlist in the views.

def test_eight_lane_views_pass(tmp_path):
    folder = make_views(tmp_path / "views", lanes=8)
    result = run_check(folder, read_lanes=8)
    assert result.returncode == 0, result.stdout + result.stderr
    summary = (folder / "summary.txt").read_text()
    assert "8 instances of fbc_lane" in summary
    assert "8 lane instances in fbc_top.v" in summary


def test_top_gds_with_six_of_eight_lanes_fails(tmp_path):
    folder = make_views(tmp_path / "views", lanes=6, netlist_lanes=8)
    result = run_check(folder, read_lanes=8)
    assert result.returncode == 1
    assert "6 instances of fbc_lane, not 8 as in fbc_top.v" in (folder / "summary.txt").read_text()


def test_read_back_with_other_lane_count_fails(tmp_path):
    folder = make_views(tmp_path / "views", lanes=8)
    result = run_check(folder, read_lanes=6)
    assert result.returncode == 1
    assert "top func SS: 6 lane instances, not 8" in (folder / "summary.txt").read_text()


def test_top_netlist_without_lanes_is_not_checked(tmp_path):
    folder = make_views(tmp_path / "views")
    (folder / "fbc_top.v").write_text("module fbc_top (clk_core);\n  input clk_core;\nendmodule\n")
    result = run_check(folder)
    assert result.returncode == 2
    assert "no instance of fbc_lane" in result.stderr


@pytest.mark.parametrize("outcome", ["crash", "cut"])
def test_broken_session_does_not_pass(tmp_path, outcome):
    folder = make_views(tmp_path / "views")
    result = run_check(folder, outcome)
    assert result.returncode in (1, 2)
    assert "PASS" not in (folder / "summary.txt").read_text()


def test_unset_tool_is_not_checked(tmp_path):
    folder = make_views(tmp_path / "views")
    result = run_check(folder, pnr=None)
    assert result.returncode == 2
    assert "PNR" in result.stderr


# PARSING

def test_port_slacks_skip_supplies():
    slacks = views.parse_port_slacks("port VDD none none\nport a 1.500 none\nend of ports\n", "ports")
    assert slacks == {"a": (1.5, None)}


@pytest.mark.parametrize("text", ["port a 1.5 2.0\n", "port a 1.5\nend of ports\n", ""])
def test_bad_port_slacks_are_refused(text):
    with pytest.raises(views.Unchecked):
        views.parse_port_slacks(text, "ports")


def test_settings_of_make_variables():
    assert views.settings("RESULTS_DIR=build/flow/fbc_lane EXTRA_LEFS= EXTRA_LIBS=") == {
        "RESULTS_DIR": "build/flow/fbc_lane", "EXTRA_LEFS": "", "EXTRA_LIBS": ""}
    with pytest.raises(views.Unchecked):
        views.settings("RESULTS_DIR")


def test_write_leaves_a_foreign_folder_alone(tmp_path):
    (tmp_path / "notes.txt").write_text("keep\n")
    with pytest.raises(views.Unchecked):
        views.prepare(tmp_path)
    assert (tmp_path / "notes.txt").is_file()


# A port's slack is printed to 0.001 ps on both sides, so a drift of exactly
# the tolerance passes and one step more fails.
def session_results(level="top"):
    return {"level": level, "corner": "SS", "mode": "shift", "unresolved": 0, "physical": 0, "lanes": 6,
            "unannotated": 0, "partial": 0, "messages": 0, "gaps": 0, "figures": {"setup_wns": 235.122}}


@pytest.mark.parametrize("after, good", [(1.003, True), (1.004, False)])
def test_port_drift_at_the_tolerance(after, good):
    problems = views.judge_timing("top", "SS", "shift", session_results(), {"setup_wns": 235.122},
                                  {"a": [1.001, None]}, {"a": [after, None]}, 6)
    assert (problems == []) == good, problems
