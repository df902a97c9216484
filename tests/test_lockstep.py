import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import lockstep  # noqa: E402
import lockstep_sources  # noqa: E402

LEAF = """// Leaf with a parameter.
module leaf #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  output logic [WIDTH-1:0] value
);
  assign value = '0;
endmodule : leaf
"""

# Instances with and without parameters, in an array and in a generate
# loop, beside a kit cell, an SRAM model, a primitive and comments and a
# string that name the leaf
TOP = """// Top that instantiates leaf in several ways.
module top (
  input  logic clk,
  output logic done
);
  logic [3:0] value;
  logic [3:0] wide [2];
  logic gated;

  leaf u_plain (.clk (clk), .value (value));

  leaf #(.WIDTH(4)) u_parameter (
    .clk   (clk),
    .value (wide[0])
  );

  leaf u_array [1:0] (.clk (clk), .value ());

  for (genvar index = 0; index < 2; index++) begin : g_leaf
    leaf #(
      .WIDTH (4)
    ) u_generated (.clk (clk), .value ());
  end

  ICGx1_ASAP7_75t_R u_icg (.CLK (clk), .ENA (1'b1), .SE (1'b0), .GCLK (gated));
  fakeram7_64x256 u_macro (.clk (clk), .ce_in (1'b0), .we_in (1'b0), .addr_in ('0), .wd_in ('0), .rd_out ());
  and u_and (done, clk, gated);

  /* leaf u_comment (.clk (clk)); */
  initial $display("leaf u_string (clk)");
endmodule
"""


def design(folder, name, top, files):
    path = folder / name
    path.write_text(json.dumps({"top": top, "files": files}))
    return name


def project(tmp_path, top_text=TOP, leaf_text=LEAF):
    (tmp_path / "rtl").mkdir()
    (tmp_path / "rtl" / "leaf.sv").write_text(leaf_text)
    (tmp_path / "rtl" / "top.sv").write_text(top_text)
    lane = design(tmp_path, "lane.json", "leaf", ["rtl/leaf.sv"])
    top = design(tmp_path, "top.json", "top", ["rtl/leaf.sv", "rtl/top.sv"])
    return lane, top


def write(tmp_path, lane, top, suffix="_r20"):
    return lockstep_sources.write_sources(tmp_path / "out", lane, top, suffix, tmp_path)


def run_script(tmp_path, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "lockstep_sources.py"), "--root", str(tmp_path),
                           *arguments], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)


# RENAMING

def test_declarations_and_instances(tmp_path):
    lane, top = project(tmp_path)
    record, count = write(tmp_path, lane, top)
    assert record["modules"] == {"leaf": "leaf_r20", "top": "top_r20"}
    assert record["lane"]["top"] == "leaf_r20"
    assert record["top"]["top"] == "top_r20"
    text = (tmp_path / "out" / "rtl" / "top.sv").read_text()
    assert "module top_r20 (" in text
    for instance in ("u_plain", "u_parameter", "u_array", "u_generated"):
        assert re.search(rf"\bleaf_r20\b[^;]*?\b{instance}\b", text), instance
    assert count == 2 + 1 + 4   # two declarations, an end label and four instances


def test_shared_and_other_text_kept(tmp_path):
    lane, top = project(tmp_path)
    write(tmp_path, lane, top)
    text = (tmp_path / "out" / "rtl" / "top.sv").read_text()
    assert "ICGx1_ASAP7_75t_R u_icg" in text
    assert "fakeram7_64x256 u_macro" in text
    assert "and u_and" in text
    assert "/* leaf u_comment (.clk (clk)); */" in text
    assert '"leaf u_string (clk)"' in text
    assert "// Top that instantiates leaf in several ways." in text


def test_leaf_and_end_label(tmp_path):
    lane, top = project(tmp_path)
    write(tmp_path, lane, top)
    text = (tmp_path / "out" / "rtl" / "leaf.sv").read_text()
    assert "module leaf_r20 #(" in text
    assert "endmodule : leaf_r20" in text


def test_only_names_change(tmp_path):
    lane, top = project(tmp_path)
    write(tmp_path, lane, top)
    for name in ("leaf.sv", "top.sv"):
        source = (tmp_path / "rtl" / name).read_text()
        copy = (tmp_path / "out" / "rtl" / name).read_text()
        assert re.sub(r"\b(leaf|top)_r20\b", r"\1", copy) == source


def test_design_record(tmp_path):
    lane, top = project(tmp_path)
    write(tmp_path, lane, top)
    record = json.loads((tmp_path / "out" / "design.json").read_text())
    assert record["lane"]["files"] == [str(tmp_path / "out" / "rtl" / "leaf.sv")]
    assert record["top"]["files"] == [str(tmp_path / "out" / "rtl" / "leaf.sv"), str(tmp_path / "out" / "rtl" / "top.sv")]
    assert record["suffix"] == "_r20"


def test_lane_rtl_of_the_project(tmp_path):
    record, count = lockstep_sources.write_sources(tmp_path / "out", "designs/fbc_lane.json", "designs/fbc_lane.json",
                                                   "_r20", ROOT)
    assert record["lane"]["top"] == "fbc_lane_r20"
    assert "fbc_clock_gate" in record["modules"] and "fbc_ram_1p64x256" in record["modules"]
    assert "fakeram7_64x256" not in record["modules"]
    names = "|".join(record["modules"])
    for path, copy in zip(json.loads((ROOT / "designs" / "fbc_lane.json").read_text())["files"], record["lane"]["files"]):
        assert re.sub(rf"\b({names})_r20\b", r"\1", Path(copy).read_text()) == (ROOT / path).read_text()
    assert count >= len(record["modules"]) * 2 - 1


def test_script_writes_copies(tmp_path):
    lane, top = project(tmp_path)
    result = run_script(tmp_path, "--out", "out", "--lane-design", lane, "--top-design", top)
    assert result.returncode == 0, result.stdout
    assert "2 modules renamed" in result.stdout
    assert (tmp_path / "out" / "rtl" / "top.sv").is_file()


# LOUD FAILURES

def test_undeclared_module(tmp_path):
    lane, top = project(tmp_path, top_text=TOP.replace("leaf u_plain", "missing_leaf u_plain"))
    with pytest.raises(lockstep_sources.SourceError, match=r"top\.sv:\d+ instantiates missing_leaf"):
        write(tmp_path, lane, top)


def test_undeclared_module_exit_code(tmp_path):
    lane, top = project(tmp_path, top_text=TOP.replace("leaf u_plain", "missing_leaf u_plain"))
    result = run_script(tmp_path, "--out", "out", "--lane-design", lane, "--top-design", top)
    assert result.returncode == 1
    assert "instantiates missing_leaf" in result.stdout
    assert not (tmp_path / "out" / "design.json").exists()


def test_missing_top_module(tmp_path):
    lane, top = project(tmp_path)
    design(tmp_path, "lane.json", "fbc_lane", ["rtl/leaf.sv"])
    with pytest.raises(lockstep_sources.SourceError, match="module fbc_lane, the top of lane.json, is not declared"):
        write(tmp_path, lane, top)


def test_missing_file(tmp_path):
    lane, top = project(tmp_path)
    design(tmp_path, "top.json", "top", ["rtl/leaf.sv", "rtl/top.sv", "rtl/gone.sv"])
    result = run_script(tmp_path, "--out", "out", "--lane-design", lane, "--top-design", top)
    assert result.returncode == 1
    assert "missing source rtl/gone.sv" in result.stdout


def test_missing_design(tmp_path):
    lane, _ = project(tmp_path)
    result = run_script(tmp_path, "--out", "out", "--lane-design", lane, "--top-design", "build/none.json")
    assert result.returncode == 1
    assert "cannot read build/none.json" in result.stdout


def test_module_declared_twice(tmp_path):
    lane, top = project(tmp_path, top_text=TOP + LEAF)
    with pytest.raises(lockstep_sources.SourceError, match="module leaf is declared in both"):
        write(tmp_path, lane, top)


def test_shared_name_declared(tmp_path):
    lane, top = project(tmp_path, leaf_text=LEAF + LEAF.replace("module leaf", "module fakeram7_64x256")
                        .replace("endmodule : leaf", "endmodule"))
    with pytest.raises(lockstep_sources.SourceError, match="declares fakeram7_64x256, which both releases share"):
        write(tmp_path, lane, top)


def test_suffix_already_there(tmp_path):
    lane, top = project(tmp_path)
    with pytest.raises(lockstep_sources.SourceError, match="already ends in"):
        write(tmp_path, lane, top, suffix="af")


def test_foreign_folder_kept(tmp_path):
    lane, top = project(tmp_path)
    (tmp_path / "out").mkdir()
    (tmp_path / "out" / "notes.txt").write_text("keep")
    with pytest.raises(lockstep_sources.SourceError, match="not a folder of copies"):
        write(tmp_path, lane, top)
    assert (tmp_path / "out" / "notes.txt").read_text() == "keep"


def test_unterminated_comment(tmp_path):
    lane, top = project(tmp_path, top_text=TOP + "/* open")
    with pytest.raises(lockstep_sources.SourceError, match="unterminated block comment"):
        write(tmp_path, lane, top)


# LOCKSTEP RUNS AND MUTANTS

LANE_OUTPUT = """tiles 0 to 159 generated, contexts in the order '{'h6, 'h3}
tile 4: cover of context 6, mantissa spread 1
generated 160 tiles: 35 covers, 11 coding targets, 10 reuse tiles, 104 others; 97 coded and 12 raw out
generated tiles out: 32 of 32 contexts halved within a tile, 32 hit after 10 coding resets
compared 18693 clocks; 101 tiles and 865 words out, 4731 flits in, 870 credits given, 407 credit stalls, 20 resets
LOCKSTEP PASS
"""


def lane_runs():
    return [(name, arguments.split()) for check, name, arguments in lockstep.RUNS if check == "lane"]


def test_locked_lane_runs_kept():
    assert [run for run in lockstep.RUNS if "+random=" not in run[2]][:5] == [
        ("lane", "seed 1", "+seed=1 +rounds=6 +resets=8"),
        ("lane", "seed 2", "+seed=2 +rounds=6 +resets=8"),
        ("lane", "seed 3 write queue", "+seed=3 +rounds=2 +more=write_queue +resets=8"),
        ("lane", "seed 4 raw threshold", "+seed=4 +rounds=2 +more=raw_threshold +resets=6"),
        ("lane", "seed 5 halving", "+seed=5 +rounds=2 +more=halving +resets=6"),
    ]


def test_generated_runs():
    generated = [(name, words) for name, words in lane_runs() if any(word.startswith("+random=") for word in words)]
    assert len(generated) >= 2
    assert any("+rounds=0" in words for _, words in generated)
    for name, words in generated:
        settings = dict(word.lstrip("+").split("=") for word in words if "=" in word)
        assert "+coding" in words, name
        # every other reset is a coding reset, and the eight groups of four contexts need one each
        assert int(settings["resets"]) // 2 >= 8, name


def test_coding_resets_need_generated_tiles():
    for name, words in lane_runs():
        if "+coding" in words:
            assert any(word.startswith("+random=") for word in words), name


def test_lane_seeds_and_names_unique():
    runs = lane_runs()
    seeds = [next(word for word in words if word.startswith("+seed=")) for _, words in runs]
    assert len(set(seeds)) == len(seeds)
    assert len({name for name, _ in runs}) == len(runs)


def test_lane_summary_keeps_generated_lines():
    summary = [line for line in LANE_OUTPUT.splitlines() if re.search(lockstep.SUMMARY["lane"], line)]
    assert summary == LANE_OUTPUT.splitlines()[2:5]
    assert lockstep.run_length("lane", LANE_OUTPUT) == "18693 clocks"
    assert lockstep.judge(0, LANE_OUTPUT, "LOCKSTEP PASS") == (lockstep.PASSED, [])


def test_coverage_miss_fails():
    output = ("BENCH FAIL test=random seed=9 edge=14443: contexts 4 11 never took 64 hits in a tile that came out\n"
              "ERROR: tb/lp/fbc_lane_lockstep_tb.sv:480: [ProcAssertFail] immediate assertion failed\n")
    verdict, notes = lockstep.judge(1, output, "LOCKSTEP PASS")
    assert verdict == lockstep.FAILED
    assert notes[0].startswith("BENCH FAIL")


@pytest.mark.parametrize("name", sorted(lockstep.MUTANTS))
def test_mutant_edits_one_place(tmp_path, name):
    original, copy = lockstep.make_mutant(name, tmp_path)
    before = (ROOT / original).read_text().splitlines()
    after = Path(copy).read_text().splitlines()
    changed = [index for index, (old, new) in enumerate(zip(before, after)) if old != new]
    assert len(before) == len(after)
    assert len(changed) == len(lockstep.MUTANTS[name]["edits"])


@pytest.mark.parametrize("name, index", [("context_reset", 11), ("context_halve", 26)])
def test_context_mutants_name_their_instance(tmp_path, name, index):
    mutant = lockstep.MUTANTS[name]
    _, copy = lockstep.make_mutant(name, tmp_path)
    text = Path(copy).read_text()
    assert text.count(f"index == {index}") == 1
    assert f"g_context[{index}]" in mutant["what"]
    # the edit sits inside the generate loop over the contexts
    loop = text.index("for (genvar index = 0; index < CONTEXTS; index++) begin : g_context")
    assert loop < text.index(f"index == {index}") < text.index("// STATE READ")


def test_halve_mutant_keeps_the_width():
    _, new = lockstep.MUTANTS["context_halve"]["edits"][0]
    fields = re.search(r"\{([^}]*)\}", new)[1].split(", ")
    widths = []
    for field in fields:
        if field == "1'b1":
            widths.append(1)
        else:
            high, low = re.fullmatch(r"mantissa_total\[(\d+):(\d+)\]", field).groups()
            widths.append(int(high) - int(low) + 1)
    assert sum(widths) == 16
    # the forced bit is bit 8 of the state, between total bits 16:10 and 8:1
    assert fields == ["mantissa_total[16:10]", "1'b1", "mantissa_total[8:1]"]


def test_mutant_edit_missing(tmp_path, monkeypatch):
    monkeypatch.setitem(lockstep.MUTANTS, "gone", {"file": "rtl/lane_lp/fbc_lane_context.sv",
                                                   "edits": [("no such line", "x")], "what": "nothing"})
    with pytest.raises(lockstep.NotRun, match="found 0 times"):
        lockstep.make_mutant("gone", tmp_path)
