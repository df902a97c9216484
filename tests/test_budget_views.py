import importlib.util
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "budget_views.py"
CASES = ROOT / "tests" / "cases" / "budget_views"
FAKE = f"{sys.executable} {ROOT / 'tests' / 'cases' / 'lane_budgets' / 'fake_session.py'}"

spec = importlib.util.spec_from_file_location("budget_views", SCRIPT)
budget_views = importlib.util.module_from_spec(spec)
spec.loader.exec_module(budget_views)

# What the stand-in tool reports for the lane
INPUTS = {"in_valid", "in_data[0]", "out_credit", "rst_core_n", "scan_in[0]"}
OUTPUTS = {"in_credit", "out_ready", "out_data[0]", "scan_out[0]"}
SHARES = {"input": {"setup": 120.5, "hold": 19.2}, "output": {"setup": 18.2, "hold": 37.5}}
SPREAD = 246.6 - 208.4
OUTPUT_SETUP_GUARD = 25.0
INPUT_SETUP_GUARD = 4.0
INPUT_HOLD_GUARD = 2.0
OUTPUT_HOLD_GUARD = -3.0
DERATES = {"early": 0.95, "late": 1.05}


def inputs(folder):
    paths = {"views": folder / "views", "sdc": folder / "top.sdc", "lane.v": folder / "lane.v",
             "lane.spef": folder / "lane.spef"}
    paths["views"].mkdir()
    for corner in ("SS", "FF"):
        shutil.copy(CASES / f"fbc_lane_{corner}.lib", paths["views"])
    shutil.copy(CASES / "top.sdc", paths["sdc"])
    for name in ("lane.v", "lane.spef"):
        paths[name].write_text("placeholder\n")
    return paths


def run(paths, out, outcome, pnr=FAKE):
    env = dict(os.environ, FAKE_SESSION=outcome)
    env.pop("PNR", None)
    if pnr is not None:
        env["PNR"] = pnr
    argv = ["--lane-netlist", paths["lane.v"], "--lane-spef", paths["lane.spef"], "--views", paths["views"],
            "--top-sdc", paths["sdc"],
            "--setup-guard-input", INPUT_SETUP_GUARD, "--setup-guard-output", OUTPUT_SETUP_GUARD,
            "--hold-guard-input", INPUT_HOLD_GUARD, "--hold-guard-output", OUTPUT_HOLD_GUARD, "--out", out]
    return subprocess.run([sys.executable, str(SCRIPT)] + [str(arg) for arg in argv], env=env,
                          capture_output=True, text=True, timeout=60)


# Every values table of a view, by pin, arc number, timing type and table
def tables(text):
    found = {}
    pin = kind = table = values = None
    arc = 0
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("pin("):
            pin = stripped.split('"')[1]
            arc = 0
        elif stripped.startswith("timing()"):
            arc += 1
        elif stripped.startswith("timing_type"):
            kind = stripped.split(":")[1].strip(" ;")
        elif pin and re.fullmatch(r"\w+\(\w+\) \{", stripped):
            table = stripped.split("(")[0]
        if stripped.startswith("values("):
            values = []
        if values is not None:
            values += [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", stripped)]
            if stripped.endswith(");"):
                found[(pin, arc, kind, table)] = values
                values = None
    return found


def expected_shift(corner, pin, kind, table):
    delay = table in ("cell_rise", "cell_fall")
    if corner == "SS" and pin in INPUTS and kind == "setup_rising":
        return SHARES["input"]["setup"] + SPREAD + INPUT_SETUP_GUARD
    if corner == "SS" and pin in OUTPUTS and kind == "rising_edge" and delay:
        return (SHARES["output"]["setup"] + SPREAD + OUTPUT_SETUP_GUARD) / DERATES["late"]
    if corner == "FF" and pin in INPUTS and kind == "hold_rising":
        return SHARES["input"]["hold"] + SPREAD + INPUT_HOLD_GUARD
    if corner == "FF" and pin in OUTPUTS and kind == "rising_edge" and delay:
        return -(SHARES["output"]["hold"] + SPREAD + OUTPUT_HOLD_GUARD) / DERATES["early"]
    return 0.0


def body(text):
    return text[text.index("*/") + 2:].lstrip("\n")


@pytest.fixture(scope="module")
def met(tmp_path_factory):
    folder = tmp_path_factory.mktemp("met")
    result = run(inputs(folder), folder / "out", "meet")
    return result, folder / "out"


# WHOLE RUNS ON A STAND-IN TOOL

@pytest.mark.parametrize("corner", ["SS", "FF"])
def test_arcs_move_by_share_spread_and_guard(met, corner):
    result, out = met
    assert result.returncode == 0, result.stderr
    source = (CASES / f"fbc_lane_{corner}.lib").read_text()
    written = body((out / f"fbc_lane_{corner}.lib").read_text())
    before, after = tables(source), tables(written)
    assert set(after) == set(before)

    moved = 0
    for key, values in before.items():
        shift = expected_shift(corner, key[0], key[2], key[3])
        if shift:
            moved += 1
            assert after[key] == pytest.approx([value + shift for value in values], abs=6e-4), key
        else:
            assert after[key] == values, key
    assert moved == 20

    # outside the values tables only the library line may differ
    changed = [(old, new) for old, new in zip(source.splitlines(), written.splitlines()) if old != new]
    assert len(written.splitlines()) == len(source.splitlines())
    assert all(new.lstrip().startswith(("values(", '"')) or old.startswith("library") for old, new in changed)


def test_one_arc_in_figures(met):
    result, out = met
    assert result.returncode == 0, result.stderr
    slow = tables(body((out / "fbc_lane_SS.lib").read_text()))
    fast = tables(body((out / "fbc_lane_FF.lib").read_text()))
    assert slow[("out_ready", 2, "rising_edge", "cell_fall")][:3] == [415.634, 429.414, 590.064]
    assert slow[("in_valid", 2, "setup_rising", "rise_constraint")][:2] == [183.31, 194.47]
    assert slow[("in_valid", 1, "hold_rising", "rise_constraint")][:2] == [54.21, 44.1]
    assert fast[("in_valid", 1, "hold_rising", "rise_constraint")][:2] == [93.01, 86.74]
    assert fast[("clk_core", 3, "max_clock_tree_path", "cell_rise")] == [136.8, 141.28, 171.53]


def test_header_names_the_command(met):
    result, out = met
    assert result.returncode == 0, result.stderr
    for corner in ("SS", "FF"):
        text = (out / f"fbc_lane_{corner}.lib").read_text()
        header = text[:text.index("*/")]
        assert text.startswith("/*")
        assert "python3 scripts/budget_views.py --lane-netlist" in header
        assert (f"--setup-guard-input {INPUT_SETUP_GUARD} --setup-guard-output {OUTPUT_SETUP_GUARD} "
                f"--hold-guard-input {INPUT_HOLD_GUARD} --hold-guard-output {OUTPUT_HOLD_GUARD}") in header
    summary = (out / "summary.txt").read_text()
    assert "SS: reference u_packer.queue_data[6][38]$_DFFE_PP_/CLK early 208.4 ps, late 246.6 ps" in summary


def test_library_takes_the_budget_name(met):
    result, out = met
    assert result.returncode == 0, result.stderr
    for corner in ("SS", "FF"):
        text = (out / f"fbc_lane_{corner}.lib").read_text()
        assert re.search(rf"^library \(fbc_lane_budget_{corner}\) \{{$", text, re.MULTILINE), corner
        assert f"fbc_lane_{corner})" not in text
        assert 'cell ("fbc_lane") {' in text


# REFUSALS

def drop_setup_arc(text):
    start = text.index("timing_type : setup_rising", text.index('pin("in_valid")'))
    start = text.rindex("      timing() {", 0, start)
    end = text.index("\n      }\n", start) + len("\n      }\n")
    return text[:start] + text[end:]


def edit_view(paths, corner, edit):
    path = paths["views"] / f"fbc_lane_{corner}.lib"
    text = path.read_text()
    edited = edit(text)
    assert edited != text
    path.write_text(edited)


CLOSE = '"371.3,386.24,595.38");'
BREAKS = {
    "missing view": (lambda paths: (paths["views"] / "fbc_lane_FF.lib").unlink(), "fbc_lane_FF.lib"),
    "no derate": (lambda paths: paths["sdc"].write_text("set_timing_derate -early 0.95 -cell_delay\n"), "derate"),
    "cut table": (lambda paths: edit_view(paths, "SS", lambda text: text[:text.index(CLOSE)]), "does not end"),
    "open table": (lambda paths: edit_view(paths, "SS", lambda text: text.replace(CLOSE, CLOSE[:-2] + ",\\")),
                   "does not end"),
    "no setup arc": (lambda paths: edit_view(paths, "SS", drop_setup_arc), "no setup_rising table for in_valid"),
}


@pytest.mark.parametrize("name", sorted(BREAKS))
def test_broken_input_is_not_written(tmp_path, name):
    paths = inputs(tmp_path)
    breaker, message = BREAKS[name]
    breaker(paths)
    result = run(paths, tmp_path / "out", "meet")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "not written" in result.stderr
    assert message in result.stderr


@pytest.mark.parametrize("outcome, message", [("crash", "session exit 3"),
                                              ("no_reference", "no clock arrival at the reference register")])
def test_broken_session_is_not_written(tmp_path, outcome, message):
    result = run(inputs(tmp_path), tmp_path / "out", outcome)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "not written" in result.stderr
    assert message in result.stderr


def test_unset_tool_is_not_written(tmp_path):
    result = run(inputs(tmp_path), tmp_path / "out", "meet", pnr=None)
    assert result.returncode == 2
    assert "not written" in result.stderr and "PNR" in result.stderr


# PARTS

def test_ports_at_or_below_zero_keep_their_arcs():
    ports = {"clk_core": {"direction": "input", "setup": 18.2, "hold": 36.4},
             "in_valid": {"direction": "input", "setup": 0.0, "hold": 4.0},
             "rst_core_n": {"direction": "input", "setup": None, "hold": None},
             "out_credit": {"direction": "input", "setup": 1.0, "hold": -0.5},
             "out_ready": {"direction": "output", "setup": -3.0, "hold": 0.0},
             "out_data[0]": {"direction": "output", "setup": 0.5, "hold": 6.0}}
    setup_guards = {"input": INPUT_SETUP_GUARD, "output": OUTPUT_SETUP_GUARD}
    setup = budget_views.port_shifts(ports, "setup", DERATES, SPREAD, setup_guards)
    assert setup == {"out_credit": {"setup_rising": pytest.approx(43.2)},
                     "out_data[0]": {"rising_edge": pytest.approx(63.7 / 1.05)}}
    hold_guards = {"input": INPUT_HOLD_GUARD, "output": OUTPUT_HOLD_GUARD}
    hold = budget_views.port_shifts(ports, "hold", DERATES, SPREAD, hold_guards)
    assert hold == {"in_valid": {"hold_rising": pytest.approx(44.2)},
                    "out_data[0]": {"rising_edge": pytest.approx(-41.2 / 0.95)}}

    text = (CASES / "fbc_lane_SS.lib").read_text()
    written, moved, _ = budget_views.shift_library(text, setup, "SS", "fbc_lane_SS.lib")
    before, after = tables(text), tables(written)
    assert set(moved) == {("out_credit", "setup_rising"), ("out_data[0]", "rising_edge")}
    for key, values in before.items():
        if key[0] in ("clk_core", "in_valid", "rst_core_n", "out_ready"):
            assert after[key] == values, key
    assert after[("out_credit", 2, "setup_rising", "rise_constraint")] == [57.72, 68.23, 44.81, 55.32]


def test_derates_need_both_sides(tmp_path):
    assert budget_views.cell_derates(CASES / "top.sdc") == DERATES
    sdc = tmp_path / "top.sdc"
    sdc.write_text("set_timing_derate -late 1.05 -cell_delay\nset_timing_derate -early 0.95 -net_delay\n")
    with pytest.raises(budget_views.Unchecked):
        budget_views.cell_derates(sdc)
