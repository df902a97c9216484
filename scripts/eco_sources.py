#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TARGET = re.compile(r"^\+\+\+ b/(\S+)", re.MULTILINE)


# PATCHED FILES
# Only the files that a patch touches are copied, so every other path of the
# design stays the committed one.
def patched_files(patches):
    names = []
    for patch in patches:
        found = TARGET.findall(Path(patch).read_text())
        if not found:
            raise ValueError(f"{patch} names no file")
        names += [name for name in found if name not in names]
    return names


def apply_patches(patches, out):
    if out.exists():
        shutil.rmtree(out)
    names = patched_files(patches)
    for name in names:
        source = ROOT / name
        if not source.is_file():
            raise ValueError(f"a patch changes {name}, which is not in the project")
        copy = out / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, copy)
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out),
                                 "-i", str(Path(patch).resolve())],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            raise ValueError(f"{patch} does not apply cleanly")
    return names


# DESIGN FILE
# The ECO's design file is the project's, or its patched copy, with every
# patched source named by its copy.
def write_design(names, out, lane_design=None):
    base = out / "design.json" if "design.json" in names else ROOT / "design.json"
    design = json.loads(base.read_text())
    prefix = out.relative_to(ROOT) if out.is_relative_to(ROOT) else out

    def moved(path):
        return str(prefix / path) if path in names else path

    design["files"] = [moved(path) for path in design["files"]]
    # A lane design's files take the place of the lane files of the same name
    if lane_design:
        lane_files = json.loads((ROOT / lane_design).read_text())["files"]
        by_name = {Path(path).name: path for path in lane_files}
        design["files"] = [by_name.get(Path(path).name, path) for path in design["files"]]
        missing = [path for path in lane_files if path not in design["files"]]
        if missing:
            raise ValueError(f"{lane_design} has files that the top's design does not name: {', '.join(missing)}")
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    (out / "design.json").write_text(json.dumps(design, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Applies the ECO's patches to copies of the files they change and "
                                                 "writes the design file that names the copies.")
    parser.add_argument("--out", required=True, help="folder for the patched copies and design.json")
    parser.add_argument("--lane-design", help="a lane design file whose files replace the lane files of the same name")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    if not out.is_absolute():
        out = ROOT / out
    try:
        names = apply_patches(args.patches, out)
        write_design(names, out, args.lane_design)
    except (OSError, ValueError) as error:
        print(f"eco_sources: {error}")
        return 1
    print(f"eco_sources: {len(names)} files patched into {out}: {', '.join(names)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
