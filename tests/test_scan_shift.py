import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "scan_shift.py"
CASES = ROOT / "tests" / "cases" / "scan"
SMALL = CASES / "fbc_lane_small.v"
SMALL_TOP = CASES / "fbc_top_small.v"
SMALL_TOP_CHAINS = CASES / "fbc_top_small_chains.txt"

# The placed lane's cases need the lane placed first, so the model check
# leaves them out by their mark and make scan-shift-lane runs them with the
# netlist named.
PLACED = Path(os.environ.get("SCAN_SHIFT_NETLIST") or ROOT / "build" / "flow" / "fbc_lane" / "3_place.v")
FLOP = re.compile(r"(SDF[HL]x\w+)\s+(\S+)\s*\((.*?)\);", re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def needs_simulator():
    if not os.environ.get("SIMULATE"):
        pytest.fail("SIMULATE is not set; run the tests through make, which exports it")


def needs_placed_lane():
    if not PLACED.is_file():
        pytest.fail(f"missing netlist {PLACED}; make scan-shift-lane places the lane first")


def run_check(netlist, out, *options, simulate=True, simulator=None):
    environment = dict(os.environ)
    if not simulate:
        environment.pop("SIMULATE", None)
    if simulator:
        environment["SIMULATE"] = simulator
    command = [sys.executable, str(SCRIPT), "--netlist", str(netlist), "--out", str(out), "--threads", "2",
               "--timeout", "240", *options]
    result = subprocess.run(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=300)
    print(result.stdout)
    return result


# NETLIST EDITS
def flops(text):
    """Scan flops in file order, each with its span in the text and its pins."""
    return [(match.span(3), match.group(2), dict(PIN.findall(match.group(3)))) for match in FLOP.finditer(text)]


def set_pin(text, flop, pin, net):
    (start, end), _, _ = flop
    body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end])
    assert count == 1
    return text[:start] + body + text[end:]


def edit_pins(text, changes):
    """Applies (flop, pin, net) changes from the end of the text backwards,
    so that the spans of the earlier flops stay valid."""
    for flop, pin, net in sorted(changes, key=lambda change: change[0][0][0], reverse=True):
        text = set_pin(text, flop, pin, net)
    return text


def linked_pair(items, skip=0):
    """A flop whose QN drives the SI of another flop directly."""
    by_input = {flop[2]["SI"]: flop for flop in items}
    for flop in items[skip:]:
        follower = by_input.get(flop[2]["QN"])
        if follower is not None:
            return flop, follower
    raise AssertionError("no flop drives another flop's SI directly")


def write_edit(tmp_path, source, text):
    path = tmp_path / Path(source).name
    path.write_text(text)
    return path


# SMALL NETLIST
def test_small_netlist_passes(tmp_path):
    needs_simulator()
    result = run_check(SMALL, tmp_path / "out")
    assert result.returncode == 0
    assert "scan shift: PASS" in result.stdout


def test_bypassed_flop_fails_without_simulator(tmp_path):
    text = SMALL.read_text()
    items = flops(text)
    first, second = linked_pair(items)
    bad = write_edit(tmp_path, SMALL, edit_pins(text, [(second, "SI", first[2]["SI"])]))
    result = run_check(bad, tmp_path / "out", simulate=False)
    assert result.returncode == 1
    assert "on no chain" in result.stdout


def test_flop_out_of_shift_fails(tmp_path):
    needs_simulator()
    text = SMALL.read_text()
    target = next(flop for flop in flops(text) if flop[1] == "\\chain3.first$_DFF_P_")
    bad = write_edit(tmp_path, SMALL, edit_pins(text, [(target, "SE", "1'b0")]))
    result = run_check(bad, tmp_path / "out")
    assert result.returncode == 1
    assert "0 faults in the chains' structure" in result.stdout
    assert re.search(r"[1-9]\d* bits lost or flipped", result.stdout)


def test_stopped_clock_gate_fails(tmp_path):
    needs_simulator()
    bad = write_edit(tmp_path, SMALL, SMALL.read_text().replace(".SE(enable));", ".SE(1'b0));"))
    result = run_check(bad, tmp_path / "out")
    assert result.returncode == 1
    assert re.search(r"[1-9]\d* bits lost or flipped", result.stdout)


def test_wrong_order_file_fails(tmp_path):
    order = tmp_path / "chains.txt"
    order.write_text("scan_in[0] scan_out[0] chain0.second$_DFF_P_ chain0.first$_DFF_P_\n")
    result = run_check(SMALL, tmp_path / "out", "--chains", str(order), simulate=False)
    assert result.returncode == 1


def test_missing_simulator_is_undecided(tmp_path):
    result = run_check(SMALL, tmp_path / "out", simulate=False)
    assert result.returncode == 2
    assert "SIMULATE is not set" in result.stdout


def test_failing_simulator_is_undecided(tmp_path):
    result = run_check(SMALL, tmp_path / "out", simulator="false")
    assert result.returncode == 2


def test_missing_netlist_is_undecided(tmp_path):
    result = run_check(tmp_path / "none.v", tmp_path / "out")
    assert result.returncode == 2


def test_unreadable_netlist_is_undecided(tmp_path):
    bad = write_edit(tmp_path, SMALL, SMALL.read_text().replace("endmodule", "endmodule\n`begin_keywords"))
    result = run_check(bad, tmp_path / "out", simulate=False)
    assert result.returncode == 2


# SMALL TOP
def test_small_top_passes(tmp_path):
    needs_simulator()
    result = run_check(SMALL_TOP, tmp_path / "out", "--lane-netlist", str(SMALL), "--chains", str(SMALL_TOP_CHAINS))
    assert result.returncode == 0
    assert "3 chains agree" in result.stdout


def test_small_top_with_mixed_clocks_fails(tmp_path):
    text = SMALL_TOP.read_text()
    target = next(flop for flop in flops(text) if flop[1] == "\\u_top.own[1]$_DFF_P_")
    bad = write_edit(tmp_path, SMALL_TOP, edit_pins(text, [(target, "CLK", "fabric_clock")]))
    result = run_check(bad, tmp_path / "out", "--lane-netlist", str(SMALL), simulate=False)
    assert result.returncode == 1
    assert "mixes clocks clk_core, clk_fabric" in result.stdout


def test_small_top_with_dropped_lane_chain_fails(tmp_path):
    bad = write_edit(tmp_path, SMALL_TOP, SMALL_TOP.read_text().replace(
        "assign scan_out[1] = lane0_out[1];", "assign scan_out[1] = 1'b0;"))
    result = run_check(bad, tmp_path / "out", "--lane-netlist", str(SMALL), simulate=False)
    assert result.returncode == 1
    assert "u_lane_0/scan_out[1]" in result.stdout


def test_small_top_against_other_order_fails(tmp_path):
    order = tmp_path / "chains.txt"
    order.write_text(SMALL_TOP_CHAINS.read_text().replace("u_lane_0/", "u_lane_1/"))
    result = run_check(SMALL_TOP, tmp_path / "out", "--lane-netlist", str(SMALL), "--chains", str(order),
                       simulate=False)
    assert result.returncode == 1
    assert "does not pass u_lane_1/scan_out[0]" in result.stdout


# Lanes 6 and 7 of the eight-lane top sit in a generate block, whose name
# comes in front of theirs as an escaped identifier.
def generate_block_top(tmp_path):
    netlist = write_edit(tmp_path, SMALL_TOP, SMALL_TOP.read_text().replace(
        " fbc_lane u_lane_0 (", " fbc_lane \\lanes_6_7.u_lane_6  ("))
    assert "lanes_6_7.u_lane_6" in netlist.read_text()
    return netlist


def test_small_top_with_lane_in_generate_block_agrees(tmp_path):
    order = tmp_path / "chains.txt"
    order.write_text(SMALL_TOP_CHAINS.read_text().replace("u_lane_0/", "lanes_6_7.u_lane_6/"))
    result = run_check(generate_block_top(tmp_path), tmp_path / "out", "--lane-netlist", str(SMALL),
                       "--chains", str(order), simulate=False)
    assert "3 chains agree" in result.stdout
    assert "FAULT" not in result.stdout


def test_small_top_with_lane_in_generate_block_against_other_lane_fails(tmp_path):
    order = tmp_path / "chains.txt"
    order.write_text(SMALL_TOP_CHAINS.read_text().replace("u_lane_0/", "lanes_6_7.u_lane_7/"))
    result = run_check(generate_block_top(tmp_path), tmp_path / "out", "--lane-netlist", str(SMALL),
                       "--chains", str(order), simulate=False)
    assert result.returncode == 1
    assert "does not pass lanes_6_7.u_lane_7/scan_out[0]" in result.stdout


# PLACED LANE
@pytest.mark.placed_lane
def test_placed_lane_passes(tmp_path):
    needs_placed_lane()
    needs_simulator()
    result = run_check(PLACED, tmp_path / "out")
    assert result.returncode == 0
    assert "scan shift: PASS" in result.stdout


@pytest.mark.placed_lane
def test_placed_lane_with_swapped_inputs_fails(tmp_path):
    needs_placed_lane()
    needs_simulator()
    text = PLACED.read_text()
    items = flops(text)
    one, other = items[len(items) // 5], items[3 * len(items) // 4]
    assert one[2]["SI"] != other[2]["SI"]
    bad = write_edit(tmp_path, PLACED, edit_pins(text, [(one, "SI", other[2]["SI"]), (other, "SI", one[2]["SI"])]))
    result = run_check(bad, tmp_path / "out")
    assert result.returncode == 1
    assert "scan shift: FAIL" in result.stdout


@pytest.mark.placed_lane
def test_placed_lane_with_bypassed_flop_fails(tmp_path):
    needs_placed_lane()
    needs_simulator()
    text = PLACED.read_text()
    items = flops(text)
    first, second = linked_pair(items, skip=len(items) // 3)
    bad = write_edit(tmp_path, PLACED, edit_pins(text, [(second, "SI", first[2]["SI"])]))
    result = run_check(bad, tmp_path / "out")
    assert result.returncode == 1
    assert "on no chain" in result.stdout


@pytest.mark.placed_lane
def test_placed_lane_with_flop_out_of_shift_fails(tmp_path):
    needs_placed_lane()
    needs_simulator()
    text = PLACED.read_text()
    items = flops(text)
    _, follower = linked_pair(items, skip=len(items) // 2)
    bad = write_edit(tmp_path, PLACED, edit_pins(text, [(follower, "SE", "1'b0")]))
    result = run_check(bad, tmp_path / "out")
    assert result.returncode == 1
    assert "0 faults in the chains' structure" in result.stdout
    assert re.search(r"[1-9]\d* bits lost or flipped", result.stdout)
