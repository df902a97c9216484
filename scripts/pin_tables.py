#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import eco_sources  # noqa: E402
import floorplan  # noqa: E402

# Table, level, floorplan variant, design file, and the patches that make the
# level's top module from it. The derivative's top is the frozen top at
# NUM_LANES = 8.
TABLES = [("lane_pins.csv", "lane", "fbc", "designs/fbc_lane.json", []),
          ("top_pins.csv", "top", "fbc", "design.json", []),
          ("fbc8_lane_pins.csv", "lane", "fbc8", "designs/fbc_lane.json", []),
          ("fbc8_top_pins.csv", "top", "fbc8", "design.json", ["derivative/num_lanes.patch"]),
          ("fbc8lp_lane_pins.csv", "lane", "fbc8lp", "designs/fbc8lp_lane.json", []),
          ("fbc8lp_top_pins.csv", "top", "fbc8lp", "design.json", ["derivative/num_lanes.patch"])]
READER_LIMIT = 120                # seconds for the RTL reader and the floorplan script


class Unchecked(Exception):
    pass


# PORTS
def top_source(design):
    description = json.loads((ROOT / design).read_text())
    name = description["top"]
    sources = [path for path in description["files"]
               if re.search(rf"^\s*module\s+{name}\b", (ROOT / path).read_text(), re.M)]
    if len(sources) != 1:
        raise Unchecked(f"{design}: {len(sources)} files declare module {name}")
    return name, sources[0]


def read_ports(design, folder, patches):
    """Ports of the design's top module, one a bit, and its parameter defaults."""
    name, source = top_source(design)
    if patches:
        patched = folder / "patched"
        try:
            changed = eco_sources.apply_patches([ROOT / patch for patch in patches], patched)
        except ValueError as error:
            raise Unchecked(str(error))
        if source in changed:
            source = str(patched / source)
    dump = folder / f"{name}.json"

    # Only the header is elaborated, so the submodules and macros need no views.
    command = [os.environ.get("YOSYS", "yosys"), "-q", "-p", f"read_verilog -sv -lib {source}; write_json {dump}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=READER_LIMIT)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unchecked(f"the RTL reader did not run on {source}: {error}")
    if result.returncode != 0 or not dump.is_file():
        raise Unchecked(f"the RTL reader failed on {source}: {(result.stderr or result.stdout).strip()[-400:]}")
    module = json.loads(dump.read_text())["modules"].get(name)
    if not module:
        raise Unchecked(f"no module {name} in {source}")

    ports = []
    for port, entry in module["ports"].items():
        width = len(entry["bits"])
        if width == 1:
            ports.append((port, entry["direction"]))
        else:
            ports += [(f"{port}[{entry.get('offset', 0) + bit}]", entry["direction"]) for bit in range(width)]
    parameters = {key: int(value, 2) for key, value in module.get("parameter_default_values", {}).items()
                  if re.fullmatch(r"[01]+", value)}
    return ports, parameters


# TABLES
def generate(folder):
    tables = {}
    for table, level, variant, design, patches in TABLES:
        work = folder / table.removesuffix(".csv")
        work.mkdir()
        ports, parameters = read_ports(design, work, patches)
        lines = [f"port {name} {direction}" for name, direction in ports]

        # The top's pins follow from its outline, which the lane count sets.
        if level == "top":
            if "NUM_LANES" not in parameters:
                raise Unchecked(f"{design}: the top module gives no NUM_LANES")
            width, height = floorplan.lane_outline(variant)
            lines += [f"macro u_lane_{index} fbc_lane {width} {height}"
                      for index in range(parameters["NUM_LANES"])]
        objects = work / f"{level}_objects.tsv"
        objects.write_text("\n".join(lines) + "\n")

        out = work / table
        command = [sys.executable, "scripts/floorplan.py", level, str(objects), "--pin-table", str(out),
                   "--variant", variant]
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=READER_LIMIT)
        except subprocess.TimeoutExpired:
            raise Unchecked(f"the floorplan script ran over {READER_LIMIT} s on the {level}")
        if result.returncode != 0 or not out.is_file():
            raise Unchecked(f"the floorplan script failed on the {level}: {result.stderr.strip()}")
        tables[table] = out
    return tables


def compare(fresh, kept):
    if not kept.is_file():
        return f"missing {kept}"
    generated = fresh.read_text().splitlines()
    committed = kept.read_text().splitlines()
    for number, (old, new) in enumerate(zip(committed, generated), 1):
        if old != new:
            return f"line {number} is {old!r}, the floorplan script gives {new!r}"
    if len(committed) != len(generated):
        return f"{len(committed)} lines, the floorplan script gives {len(generated)}"
    return None


def main():
    parser = argparse.ArgumentParser()
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out", type=Path, help="folder to write the tables to")
    action.add_argument("--check", type=Path, help="folder whose tables must be those the script gives")
    args = parser.parse_args()

    differences = 0
    try:
        with tempfile.TemporaryDirectory() as work:
            tables = generate(Path(work))
            for name, fresh in tables.items():
                if args.out:
                    args.out.mkdir(parents=True, exist_ok=True)
                    shutil.copy(fresh, args.out / name)
                    print(f"wrote {args.out / name}")
                    continue
                fault = compare(fresh, args.check / name)
                rows = len(fresh.read_text().splitlines()) - 3
                print(f"{'FAIL' if fault else 'PASS'}  {name}: {fault or f'{rows} rows as generated'}")
                differences += bool(fault)
    except (Unchecked, OSError, ValueError) as error:
        print(f"FAIL  pin tables: {error}")
        return 2
    if args.check:
        print(f"{'FAIL' if differences else 'PASS'}  pin tables: {differences} of {len(TABLES)} differ "
              "from the floorplan script's")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
