#!/usr/bin/env python3
import argparse
import math
import re
import sys

# ASAP7 GRID
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACK_OFFSET = 0.012       # M4 and M5
TRACK_PITCH = 0.048        # M4 and M5
LANE_X_GRID = 0.432        # common multiple of the site and the M5 pitch
LANE_Y_GRID = 2.16         # common multiple of the row and the M4 pitch

# LANE OUTLINE
# Fixed at RTL freeze from the routed lane of run trial-3: its cells, taps,
# tree and hold buffers and its three SRAMs take 7,121 um2, which is 56.0% of
# a core of 12,719 um2. Three columns of lanes make the die 3w + 51.0 um wide
# and two rows 2h + 40.2 um tall. A height of 44 grid steps and the width that
# then gives that core make the die 2.03 times as wide as tall.
LANE_WIDTH = 139.104
LANE_HEIGHT = 95.04
CORE_MARGIN = 1.08         # four rows, twenty sites
MACRO_KEEPOUT = 1.08
MACRO_GAP = 0.54           # between the two stacked tile RAMs

# TOP OUTLINE
# The channel between columns 1 and 2 carries the words of the south
# stations and the settings up to the merge. At 5.2 um the global route
# overflowed there on every run.
LANE_GAP_X = 7.0
LANE_GAP_Y = 4.0
# The west column holds the staging pool, the distributor and the skid, some
# 4,000 registers. At 12 um its clock leaves took detours in the global route
# that spread their arrivals by 100 ps, which asked for 4,800 hold buffers.
WEST_COLUMN_WIDTH = 18.0
# The east column carries the write FIFO's words up to the AXI pins. At 12 um
# global routing overflowed on 944 edges there, and at 18 um on about 20 in
# the whole die.
EAST_COLUMN_WIDTH = 18.0
STRIP_HEIGHT = 18.0

# PINS
PIN_DEPTH = 0.288
PIN_WIDTH = 0.024


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def fmt(value):
    return f"{value:.3f}"


def tcl_list(variable, entries):
    return f"set {variable} {{\n    " + "\n    ".join(entries) + "\n}"


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def read_objects(path):
    ports, macros = [], []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "port" and len(fields) == 3:
                ports.append((fields[1], fields[2]))
            elif fields[0] == "macro" and len(fields) == 5:
                macros.append((fields[1], fields[2], float(fields[3]), float(fields[4])))
            else:
                sys.exit(f"floorplan.py: {path}:{number}: unreadable line: {line.strip()}")
    return ports, macros


def ordered(ports, prefixes):
    """Ports whose base name is in prefixes, in the order of the prefixes and by bit."""
    chosen = []
    for prefix in prefixes:
        group = [name for name, _ in ports if bit_key(name)[0] == prefix]
        chosen.extend(sorted(group, key=lambda name: bit_key(name)[1]))
    return chosen


def edge_pins(names, edge, start, end, die_width, die_height):
    """Pin entries (name, layer, centre, size) spread evenly on tracks from start to end."""
    if not names:
        return []
    tracks = int((end - start) / TRACK_PITCH)
    step = max(1, tracks // len(names))
    if step * (len(names) - 1) > tracks:
        sys.exit(f"floorplan.py: {len(names)} pins do not fit between {start} and {end} on the {edge} edge")
    first = snap_up(start - TRACK_OFFSET, TRACK_PITCH) + TRACK_OFFSET
    first += snap_down((tracks - step * (len(names) - 1)) / 2, 1) * TRACK_PITCH
    lines = []
    for index, name in enumerate(names):
        along = first + index * step * TRACK_PITCH
        if edge == "north":
            layer, x, y, size = "M5", along, die_height - PIN_DEPTH / 2, (PIN_WIDTH, PIN_DEPTH)
        elif edge == "south":
            layer, x, y, size = "M5", along, PIN_DEPTH / 2, (PIN_WIDTH, PIN_DEPTH)
        elif edge == "west":
            layer, x, y, size = "M4", PIN_DEPTH / 2, along, (PIN_DEPTH, PIN_WIDTH)
        else:
            layer, x, y, size = "M4", die_width - PIN_DEPTH / 2, along, (PIN_DEPTH, PIN_WIDTH)
        lines.append(f"{{{name}}} {layer} {fmt(x)} {fmt(y)} {fmt(size[0])} {fmt(size[1])}")
    return lines


def lane_outline():
    width = snap_down(LANE_WIDTH, LANE_X_GRID)
    height = snap_down(LANE_HEIGHT, LANE_Y_GRID)
    return width, height


def lane_plan(ports, macros):
    width, height = lane_outline()
    core = (CORE_MARGIN, CORE_MARGIN, width - CORE_MARGIN, height - CORE_MARGIN)
    out = [f"set die_area {{0 0 {fmt(width)} {fmt(height)}}}",
           f"set core_area {{{' '.join(fmt(value) for value in core)}}}",
           f"set macro_keepout {fmt(MACRO_KEEPOUT)}"]

    # MACROS
    # The tile RAMs stack at the west edge under the input pins, mirrored so
    # that their pins face the coder. The pack RAM keeps R0 at the east edge,
    # so its west pin edge faces the packer, and leaves the north-east corner
    # to the output registers.
    roles = {"u_tile_ram_even": None, "u_tile_ram_odd": None, "u_pack_ram": None}
    for name, master, macro_width, macro_height in macros:
        for role in roles:
            if re.search(rf"(^|[./]){role}([./]|$)", name):
                if roles[role]:
                    sys.exit(f"floorplan.py: two macros for {role}")
                roles[role] = (name, macro_width, macro_height)
    missing = [role for role, found in roles.items() if not found]
    if missing or len(macros) != 3:
        sys.exit(f"floorplan.py: lane macros not as planned, missing {missing}, found {len(macros)}")

    name, macro_width, macro_height = roles["u_tile_ram_even"]
    even_y = snap_down(core[3] - macro_height, TRACK_PITCH)
    macro_places = [f"{{{name}}} {fmt(core[0])} {fmt(even_y)} MY"]
    name, macro_width, macro_height = roles["u_tile_ram_odd"]
    odd_y = snap_down(even_y - MACRO_GAP - macro_height, TRACK_PITCH)
    macro_places.append(f"{{{name}}} {fmt(core[0])} {fmt(odd_y)} MY")
    name, macro_width, macro_height = roles["u_pack_ram"]
    # The pack RAM's pins lie on M4 tracks only when its origin is on the
    # track pitch, or the router finds no way into them.
    pack_x = snap_down(core[2] - macro_width, SITE_WIDTH)
    pack_y = snap_up(core[1], TRACK_PITCH)
    macro_places.append(f"{{{name}}} {fmt(pack_x)} {fmt(pack_y)} R0")
    out.append(tcl_list("macro_places", macro_places))

    # PINS
    # All signal pins are on the north edge: the input link over the west
    # third, clock, reset and scan in the middle, the output link over the
    # east third.
    third = width / 3
    input_link = ordered(ports, ["in_valid", "in_credit", "in_data"])
    middle = ordered(ports, ["scan_in", "rst_core_n", "clk_core", "scan_en", "scan_out"])
    output_link = ordered(ports, ["out_credit", "out_ready", "out_size", "out_raw",
                                  "out_valid", "out_last", "out_data"])
    placed = set(input_link + middle + output_link)
    stray = [name for name, _ in ports if name not in placed]
    if stray:
        sys.exit(f"floorplan.py: lane ports without a planned place: {stray[:8]}")
    pins = edge_pins(input_link, "north", core[0], third, width, height)
    pins += edge_pins(middle, "north", third + 10, 2 * third - 10, width, height)
    pins += edge_pins(output_link, "north", 2 * third, core[2], width, height)
    out.append(tcl_list("pin_places", pins))
    return out


def top_plan(ports, macros):
    lane_width, lane_height = lane_outline()
    gap_x = snap_up(LANE_GAP_X, LANE_X_GRID)
    gap_y = snap_up(LANE_GAP_Y, ROW_HEIGHT)
    west_column = snap_up(WEST_COLUMN_WIDTH, LANE_X_GRID)
    east_column = snap_up(EAST_COLUMN_WIDTH, LANE_X_GRID)
    strip = snap_up(STRIP_HEIGHT, ROW_HEIGHT)

    lanes = {}
    for name, master, macro_width, macro_height in macros:
        match = re.search(r"(?:^|[./])u_lane_(\d+)$", name)
        if not match or master != "fbc_lane":
            sys.exit(f"floorplan.py: unexpected macro {name} ({master}) at the top")
        lanes[int(match.group(1))] = name
    count = len(lanes)
    if count not in (6, 8) or sorted(lanes) != list(range(count)):
        sys.exit(f"floorplan.py: lanes {sorted(lanes)} are not 0 to 5 or 0 to 7")
    columns = count // 2

    width = west_column + east_column + columns * lane_width + (columns - 1) * gap_x
    height = 2 * strip + 2 * lane_height + gap_y
    core = (CORE_MARGIN, CORE_MARGIN, width - CORE_MARGIN, height - CORE_MARGIN)
    out = [f"set die_area {{0 0 {fmt(width)} {fmt(height)}}}",
           f"set core_area {{{' '.join(fmt(value) for value in core)}}}",
           f"set macro_keepout {fmt(MACRO_KEEPOUT)}"]

    # LANES
    # Column c holds lane 2c in the south row, mirrored so that its pins face
    # the south strip, and lane 2c+1 in the north row facing the north strip.
    south_y = strip
    north_y = strip + lane_height + gap_y
    macro_places = []
    for index in range(count):
        x = west_column + (index // 2) * (lane_width + gap_x)
        y, orientation = (south_y, "MX") if index % 2 == 0 else (north_y, "R0")
        macro_places.append(f"{{{lanes[index]}}} {fmt(x)} {fmt(y)} {orientation}")
    out.append(tcl_list("macro_places", macro_places))

    # RING
    west = (core[0], core[1], west_column, core[3])
    east = (width - east_column, core[1], core[2], core[3])
    south = (west_column, core[1], width - east_column, south_y)
    north = (west_column, north_y + lane_height, width - east_column, core[3])
    for label, box in (("west", west), ("east", east), ("south", south), ("north", north)):
        out.append(f"set ring_{label} {{{' '.join(fmt(value) for value in box)}}}")
    channels = []
    for index in range(columns - 1):
        x0 = west_column + (index + 1) * lane_width + index * gap_x
        channels.append((x0, south_y, x0 + gap_x, north_y + lane_height))
    channels.append((west_column, south_y + lane_height, width - east_column, north_y))
    out.append("set lane_channels {" + " ".join(
        "{" + " ".join(fmt(value) for value in box) + "}" for box in channels) + "}")

    # PINS
    # The stream enters at the west and the AXI port leaves at the east, each
    # centred on the die. The AHB pins sit over the middle of the north strip,
    # the clock, reset and scan pins under the middle of the south strip.
    stream = ordered(ports, ["pix_valid", "pix_sof", "pix_ready", "pix_data"])
    axi = ordered(ports, ["axi_awvalid", "axi_awready", "axi_awaddr", "axi_awlen", "axi_awsize",
                          "axi_awburst", "axi_awid", "axi_bvalid", "axi_bready", "axi_bresp",
                          "axi_wvalid", "axi_wready", "axi_wlast", "axi_wstrb", "axi_wdata"])
    ahb = ordered(ports, ["ahb_hsel", "ahb_hready", "ahb_htrans", "ahb_hwrite", "ahb_hsize",
                          "ahb_haddr", "ahb_hwdata", "ahb_hrdata", "ahb_hreadyout", "ahb_hresp",
                          "ahb_irq"])
    control = ordered(ports, ["scan_in", "scan_en", "rst_fabric_n", "clk_fabric", "clk_core",
                              "rst_core_n", "scan_mode", "scan_out"])
    placed = set(stream + axi + ahb + control)
    stray = [name for name, _ in ports if name not in placed]
    if stray:
        sys.exit(f"floorplan.py: top ports without a planned place: {stray[:8]}")
    middle = width / 2
    pins = edge_pins(stream, "west", core[1] + 4, core[3] - 4, width, height)
    pins += edge_pins(axi, "east", core[1] + 4, core[3] - 4, width, height)
    pins += edge_pins(ahb, "north", middle - 40, middle + 40, width, height)
    pins += edge_pins(control, "south", middle - 40, middle + 40, width, height)
    out.append(tcl_list("pin_places", pins))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("objects", help="table of ports and macros dumped by the flow")
    parser.add_argument("plan", help="Tcl file to write")
    args = parser.parse_args()

    ports, macros = read_objects(args.objects)
    if not ports:
        sys.exit(f"floorplan.py: no ports in {args.objects}")
    lines = lane_plan(ports, macros) if args.level == "lane" else top_plan(ports, macros)
    with open(args.plan, "w") as plan:
        plan.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
