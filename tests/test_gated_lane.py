import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import check_floorplan  # noqa: E402
import enable_table  # noqa: E402
import scan_chains  # noqa: E402


# SCAN ORDER BY CLOCK GATE
def flop(name, x, y, gate):
    return (name, x, y, "clk_core", False, gate)


def test_gate_runs_keep_each_gate_together():
    chain = [flop("a0", 0, 0, "g_a"), flop("b0", 1, 0, "g_b"), flop("a1", 2, 0, "g_a"),
             flop("c0", 3, 0, "port:clk_core"), flop("b1", 4, 0, "g_b"), flop("a2", 5, 0, "g_a")]
    order = [item[0] for item in scan_chains.gate_runs(chain)]
    assert order == ["a0", "a1", "a2", "b0", "b1", "c0"]


def test_gate_runs_need_the_gate_column():
    with pytest.raises(SystemExit, match="no clock gate"):
        scan_chains.gate_runs([flop("a0", 0, 0, "g_a"), flop("b0", 1, 0, "")])


def test_columns_by_gate_hold_every_flop_once():
    flops = [flop(f"f{index}", index % 10, index // 10, f"g{index % 3}") for index in range(100)]
    plain = scan_chains.columns(flops, 4, True)
    grouped = scan_chains.columns(flops, 4, True, by_gate=True)
    assert [sorted(chain) for chain in plain] == [sorted(chain) for chain in grouped]
    for chain in grouped:
        gates = [item[5] for item in chain]
        changes = sum(1 for before, after in zip(gates, gates[1:]) if before != after)
        assert changes == len(set(gates)) - 1


def test_flop_table_takes_five_or_six_fields(tmp_path):
    table = tmp_path / "flops.tsv"
    table.write_text("a 1.0 2.0 clk_core 0\nb 1.0 2.0 clk_core 1 u_gate\n")
    assert scan_chains.read_flops(str(table)) == [("a", 1.0, 2.0, "clk_core", False, ""),
                                                  ("b", 1.0, 2.0, "clk_core", True, "u_gate")]
    table.write_text("a 1.0 2.0 clk_core 0 u_gate extra\n")
    with pytest.raises(SystemExit, match="unreadable line"):
        scan_chains.read_flops(str(table))


# PIN SIDES OF THE GATED LANE
# Release 2.1's output link takes the east 40.5 um of a 113.184 um lane, more
# than its east third.
def pin_design(x):
    return {"die": (0.0, 0.0, 113.184, 108.0),
            "pins": {"out_data[0]": {"x": x, "y": 107.86, "special": False}}}


@pytest.mark.parametrize("variant, x, good", [("fbc8lp", 74.0, True), ("fbc8", 74.0, False),
                                              ("fbc8lp", 71.0, False), ("fbc8lp", 112.0, True)])
def test_output_link_part_of_the_north_edge(capsys, variant, x, good):
    report = check_floorplan.Report()
    check_floorplan.check_pins(report, "lane", pin_design(x), variant)
    assert report.failed == (0 if good else 1), capsys.readouterr().out


# ENABLE TABLE
def baseline_rows():
    flops = [(f"u_receive.fifo_data[{entry}][{bit}]$_DFF_P_", 0.001) for entry in range(6) for bit in range(128)]
    flops += [(f"u_fetch.history[0][{bit}]", 0.001) for bit in range(604)]
    return flops


def all_gates(count):
    gates = {f"u_receive.g_entry[{entry}].u_clock_gate": count for entry in range(6)}
    gates.update({"u_fetch.u_history_clock_gate": count, "u_context.g_context[0].u_clock_gate": count,
                  "u_packer.g_coded_segment[0].u_clock_gate": count,
                  "u_packer.g_raw_segment[0].u_clock_gate": count, "u_packer.g_entry[0].u_clock_gate": count,
                  "u_send.u_data_clock_gate": count, "u_coder_clock_gate": 90})
    return gates


def test_enable_table_duty_and_saving():
    rows, tree_uw, coder_duty = enable_table.table(all_gates(10), 100, baseline_rows(), 0.0)
    fifo = rows[0]
    assert (fifo["bank"], fifo["gates"], fifo["flops"], fifo["release_2_0_flops"]) == ("input FIFO entry", 6, 768, 768)
    assert fifo["duty_pct"] == "10.0"
    assert float(fifo["saving_mw"]) == pytest.approx(0.768 * 0.9 - 6 * enable_table.GATE_UW * 1e-3, abs=1e-3)
    assert coder_duty == pytest.approx(0.9)


def test_enable_table_refuses_a_gate_in_no_bank():
    gates = all_gates(10)
    gates["u_send.u_spare_clock_gate"] = 3
    with pytest.raises(enable_table.NotRun, match="gates in no bank"):
        enable_table.table(gates, 100, baseline_rows(), 0.0)


def test_enable_table_refuses_a_bank_without_gates():
    gates = all_gates(10)
    del gates["u_send.u_data_clock_gate"]
    with pytest.raises(enable_table.NotRun, match="no gate of the bank output word"):
        enable_table.table(gates, 100, baseline_rows(), 0.0)


def test_enable_table_needs_the_simulator_setting(monkeypatch, tmp_path):
    monkeypatch.delenv("SIMULATE", raising=False)
    with pytest.raises(enable_table.NotRun, match="SIMULATE is not set"):
        enable_table.measure("designs/fbc8lp_lane.json", "signoff/fbc8lp_lane.toml", tmp_path)


def test_enable_table_script_writes_nothing_when_it_cannot_run(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "enable_table.py"), "--baseline",
                             str(tmp_path / "missing.tsv"), "--out", str(tmp_path / "table.csv")],
                            cwd=ROOT, capture_output=True, text=True, timeout=60, env={"PATH": "/usr/bin:/bin"})
    assert result.returncode == 2
    assert not (tmp_path / "table.csv").exists()
