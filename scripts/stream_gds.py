#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block, after the platform's")
    parser.add_argument("--block-gds", action="append", default=[],
                        help="GDS of a hardened block, merged as a child cell")
    parser.add_argument("--allow-empty", default="",
                        help="pattern of the macros that may have no layout")
    args = parser.parse_args()

    # TECHNOLOGY
    # The layer map is the platform's. Its LEF paths are relative to the DEF,
    # so they are given here in full, or the vias are lost with a warning.
    technology = db.Technology()
    technology.load(f"{PLATFORM}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    config = options.lefdef_config
    lefs = [f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"]
    lefs += [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [f"{PLATFORM}/lef/{macro}.lef" for macro in ("fakeregfile_64x64", "fakeram7_64x256")]
    lefs += [os.path.abspath(path) for path in args.lef]
    config.lef_files = lefs
    config.read_lef_with_def = False

    # CELL LAYOUTS
    # Every cell takes its layout from a GDS file; a cell that has none is
    # left empty.
    libraries = []
    for vt in ("R", "L", "SL"):
        library = db.Layout()
        library.read(f"{PLATFORM}/gds/asap7sc7p5t_28_{vt}_220121a.gds")
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()

    # BLOCKS
    # A block's own cells are the same library cells as the top's, so its
    # instances are pointed at the top's copies and only its wiring is copied.
    for path in args.block_gds:
        merge_block(layout, path)

    # CHECKS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    renamed = []
    for cell in layout.each_cell():
        if "$" in cell.name:
            renamed.append(cell.name)
        if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_instances() == 0:
            if not allowed or not allowed.fullmatch(cell.name):
                empty.append(cell.name)
    if renamed:
        sys.exit(f"stream_gds.py: cells renamed in the merge: {renamed[:10]}")
    if empty:
        sys.exit(f"stream_gds.py: cells without a layout: {sorted(empty)[:10]}")

    # No time stamps, so that the same layout gives the same file and the
    # stage hashes and sign-off's record of its inputs stay put.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    cells = sum(1 for _ in top.each_inst())
    print(f"gds: {args.out}, top cell {top.name}, {cells} instances, {layout.cells()} cells")


def merge_block(layout, path):
    block_layout = db.Layout()
    block_layout.read(path)
    source = block_layout.top_cell()
    if not layout.has_cell(source.name):
        sys.exit(f"stream_gds.py: the design has no instance of {source.name}")
    target = layout.cell(source.name)
    target.clear()

    # Wiring and pins of the block itself.
    for index in block_layout.layer_indexes():
        info = block_layout.get_info(index)
        target.shapes(layout.layer(info)).insert(source.shapes(index))

    # Its instances, each on the top's cell of the same name.
    targets = {}
    for instance in source.each_inst():
        name = instance.cell.name
        if name not in targets:
            if not layout.has_cell(name):
                copy = layout.create_cell(name)
                mapping = db.CellMapping()
                mapping.for_single_cell(layout, copy.cell_index(), block_layout, instance.cell.cell_index())
                copy.copy_tree_shapes(instance.cell, mapping)
            targets[name] = layout.cell(name).cell_index()
        array = instance.cell_inst.dup()
        array.cell_index = targets[name]
        target.insert(array)
    print(f"gds: merged {path} as {source.name}")


if __name__ == "__main__":
    main()
