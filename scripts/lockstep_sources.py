#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LANE_DESIGN = "designs/fbc_lane.json"
TOP_DESIGN = "build/fbc8_eco/src/design.json"
SUFFIX = "_r20"

# Cells of the kit and the SRAM models are shared by both releases
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
MACRO_MODELS = {"fakeram7_64x256", "fakeregfile_64x64"}

IDENTIFIER = re.compile(r"(?<![\w$.'`\\])[A-Za-z_]\w*")
DECLARATION = re.compile(r"\b(?:module|macromodule)\s+([A-Za-z_]\w*)")
END_LABEL = re.compile(r"\bendmodule\s*:\s*([A-Za-z_]\w*)")
TYPEDEF = re.compile(r"\btypedef\b[^;]*?\b([A-Za-z_]\w*)\s*;", re.DOTALL)

# Words that can stand where an instantiation's module name stands, followed by
# a name and a parenthesis, without being one
KEYWORDS = set("""
always always_comb always_ff always_latch and assert assign assume automatic begin bind bit break buf bufif0 bufif1
byte case casex casez chandle checker class clocking cmos const constraint context continue cover covergroup
coverpoint cross deassign default defparam disable do edge else end endcase endfunction endgenerate endmodule
endtask enum event export extends extern final for force foreach forever fork function generate genvar highz0
highz1 if iff ifnone import inout input int integer interface join join_any join_none let local localparam logic
longint macromodule modport module nand negedge new nmos nor not notif0 notif1 null or output package packed
parameter pmos posedge primitive priority program property protected pull0 pull1 pulldown pullup rand randc
randcase real realtime ref reg release repeat return rnmos rpmos rtran rtranif0 rtranif1 scalared sequence
shortint shortreal signed small specify specparam static string strong0 strong1 struct super supply0 supply1
table task this throughout time timeprecision timeunit tran tranif0 tranif1 tri tri0 tri1 triand trior trireg
type typedef union unique unique0 unsigned use var vectored virtual void wait wait_order wand weak0 weak1 while
wire with within wor xnor xor
""".split())


class SourceError(Exception):
    pass


# SCANNING

# Comments and strings become blanks of the same length, so that positions in
# the masked text are positions in the source
def mask(text):
    out = list(text)
    index = 0
    length = len(text)
    while index < length:
        if text.startswith("//", index):
            end = text.find("\n", index)
            end = length if end < 0 else end
        elif text.startswith("/*", index):
            end = text.find("*/", index + 2)
            if end < 0:
                raise SourceError("unterminated block comment")
            end += 2
        elif text[index] == '"':
            end = index + 1
            while end < length and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            end += 1
        else:
            index += 1
            continue
        for position in range(index, min(end, length)):
            if out[position] != "\n":
                out[position] = " "
        index = end
    return "".join(out)


def skip_space(text, index):
    while index < len(text) and text[index].isspace():
        index += 1
    return index


def skip_group(text, index, opening, closing):
    depth = 0
    while index < len(text):
        if text[index] == opening:
            depth += 1
        elif text[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise SourceError(f"unbalanced {opening}{closing}")


# Module name, optional parameters, instance name, optional array range, "("
def instantiations(masked, exclude=()):
    found = []
    for match in IDENTIFIER.finditer(masked):
        name = match.group(0)
        if name in KEYWORDS or name in exclude:
            continue
        index = skip_space(masked, match.end())
        if masked.startswith("#", index):
            index = skip_space(masked, index + 1)
            if not masked.startswith("(", index):
                continue
            index = skip_space(masked, skip_group(masked, index, "(", ")"))
        instance = IDENTIFIER.match(masked, index)
        if not instance or instance.group(0) in KEYWORDS:
            continue
        index = skip_space(masked, instance.end())
        if masked.startswith("[", index):
            index = skip_space(masked, skip_group(masked, index, "[", "]"))
        if masked.startswith("(", index):
            found.append((match.start(), name))
    return found


def shared(name):
    return bool(KIT_CELL.search(name)) or name in MACRO_MODELS


# RENAMING

def read_files(paths, root):
    texts = {}
    for path in paths:
        source = root / path
        if not source.is_file():
            raise SourceError(f"missing source {path}")
        texts[path] = source.read_text()
    return texts


def declared_modules(texts):
    modules = {}
    for path, text in texts.items():
        for match in DECLARATION.finditer(mask(text)):
            name = match.group(1)
            if name in modules:
                raise SourceError(f"module {name} is declared in both {modules[name]} and {path}")
            if shared(name):
                raise SourceError(f"{path} declares {name}, which both releases share")
            modules[name] = path
    return modules


def rename_text(path, text, renames):
    masked = mask(text)
    types = set(TYPEDEF.findall(masked))
    edits = []
    declared = [match for match in DECLARATION.finditer(masked)]
    for match in declared:
        edits.append((match.start(1), match.group(1)))
    for match in END_LABEL.finditer(masked):
        edits.append((match.start(1), match.group(1)))
    declaration_starts = {match.start() for match in declared}
    for position, name in instantiations(masked, types):
        if position in declaration_starts:
            continue
        if name in renames:
            edits.append((position, name))
        elif not shared(name):
            line = masked.count("\n", 0, position) + 1
            raise SourceError(f"{path}:{line} instantiates {name}, which no file of the design declares")
    for position, name in sorted(edits, reverse=True):
        if text[position:position + len(name)] != name:
            raise SourceError(f"{path}: the edit of {name} does not apply at offset {position}")
        text = text[:position] + renames[name] + text[position + len(name):]
    return text, len(edits)


def verify(path, text, renames):
    masked = mask(text)
    new_names = set(renames.values())
    for match in DECLARATION.finditer(masked):
        if match.group(1) not in new_names:
            raise SourceError(f"{path}: module {match.group(1)} kept its name")
    types = set(TYPEDEF.findall(masked))
    declaration_starts = {match.start() for match in DECLARATION.finditer(masked)}
    for position, name in instantiations(masked, types):
        if position not in declaration_starts and name not in new_names and not shared(name):
            raise SourceError(f"{path}: instance of {name} was not renamed")


def design_files(design_path, root):
    try:
        design = json.loads((root / design_path).read_text())
    except (OSError, ValueError) as error:
        raise SourceError(f"cannot read {design_path}: {error}")
    if not design.get("top") or not design.get("files"):
        raise SourceError(f"{design_path} names no top or no files")
    return design["top"], list(design["files"])


def clear_folder(out):
    if not out.exists():
        return
    if not (out / "design.json").is_file() and any(out.iterdir()):
        raise SourceError(f"{out} holds files but no design.json, so it is not a folder of copies")
    shutil.rmtree(out)


def write_sources(out, lane_design, top_design, suffix, root):
    lane_top, lane_files = design_files(lane_design, root)
    top_top, top_files = design_files(top_design, root)
    paths = list(top_files) + [path for path in lane_files if path not in top_files]
    texts = read_files(paths, root)
    modules = declared_modules(texts)
    for top, design in ((lane_top, lane_design), (top_top, top_design)):
        if top not in modules:
            raise SourceError(f"module {top}, the top of {design}, is not declared in its files")
    for name, path in modules.items():
        if name.endswith(suffix):
            raise SourceError(f"module {name} in {path} already ends in {suffix}")
    renames = {name: name + suffix for name in modules}

    clear_folder(out)
    copies = {}
    total = 0
    for path, text in texts.items():
        renamed, count = rename_text(path, text, renames)
        verify(path, renamed, renames)
        copy = out / (Path(path).relative_to("/") if Path(path).is_absolute() else Path(path))
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(renamed)
        copies[path] = str(copy)
        total += count

    record = {
        "suffix": suffix,
        "modules": renames,
        "lane": {"top": renames[lane_top], "design": lane_design, "files": [copies[path] for path in lane_files]},
        "top": {"top": renames[top_top], "design": top_design, "files": [copies[path] for path in top_files]},
    }
    (out / "design.json").write_text(json.dumps(record, indent=1) + "\n")
    return record, total


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Copies release 2.0's lane and top RTL with every module that the files declare renamed by a "
                    "suffix, and every instance of those modules renamed to match, so that release 2.0 and release "
                    "2.1 compile into one simulation. Cells of the kit and the SRAM models keep their names. Writes "
                    "design.json with the renamed tops and the copies' paths.")
    parser.add_argument("--out", default="build/lp_tb/r20", help="folder for the copies")
    parser.add_argument("--lane-design", default=LANE_DESIGN)
    parser.add_argument("--top-design", default=TOP_DESIGN)
    parser.add_argument("--suffix", default=SUFFIX)
    parser.add_argument("--root", default=str(ROOT), help="folder that the design files' paths start from")
    args = parser.parse_args(argv)

    root = Path(args.root)
    out = Path(args.out)
    if not out.is_absolute():
        out = root / out
    if not re.fullmatch(r"_\w+", args.suffix):
        print(f"lockstep_sources: suffix {args.suffix!r} is not an underscore and a word")
        return 1
    try:
        record, total = write_sources(out, args.lane_design, args.top_design, args.suffix, root)
    except (SourceError, OSError) as error:
        print(f"lockstep_sources: {error}")
        return 1
    print(f"lockstep_sources: {len(record['modules'])} modules renamed at {total} places into {out}: "
          f"{record['lane']['top']}, {record['top']['top']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
