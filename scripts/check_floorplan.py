#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import floorplan as plan  # noqa: E402

# The placed lane, before the tree and hold buffers, which add 1.4 to 2.0
# points to reach the routed lane's 55 to 57% (runs d8-lane-5, g8-lane-5).
LANE_UTILIZATION = (53.0, 57.0)   # percent, placed
FREEZE_UTILIZATION = (55.0, 57.0) # percent, the specification's 56% at RTL freeze
DIE_RATIO = (1.9, 2.1)            # width over height
SLVT_LIMIT = 28.0                 # percent of the standard cells, fill and taps aside
CHANNEL_LIMIT = 10.0              # um, widest channel between lanes
TOLERANCE = 0.6                   # um, for gaps snapped to the grid
CHAIN_BALANCE = 1.05              # longest over shortest core chain
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "W": "R90", "FW": "MX90", "E": "R270", "FE": "MY90"}
CELL_SESSION = "flow/common/cell_listing.tcl"
CELL_LIMIT = 600                  # seconds for the cell query

# LEF classes of the cells in the SLVT share. Fill, decaps, taps, end caps,
# antenna cells and macros are set aside; any other class stops the check.
LOGIC_CLASSES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
ASIDE_CLASSES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}
ASIDE_PREFIXES = ("BLOCK", "ENDCAP", "PAD", "COVER", "RING")


class Failure(Exception):
    pass


def fail(text):
    raise Failure(text)


# LEF
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        macro = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif macro and fields[:1] == ["SIZE"] and len(fields) >= 4:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif macro and fields[:2] == ["END", macro]:
                    macro = None
    return sizes


# DEF
def statements(text):
    return [" ".join(item.split()) for item in text.split(";") if item.strip()]


def read_def(path):
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": []}

    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail(f"{path}: no UNITS line")
    scale = float(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        fail(f"{path}: no DIEAREA line")
    design["die"] = tuple(int(value) / scale for value in match.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    if not design["rows"]:
        fail(f"{path}: no rows")

    def section(name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not found:
            fail(f"{path}: no {name} section")
        return statements(found.group(1))

    placed = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for item in section("COMPONENTS"):
        head = re.match(r"- (\S+) (\S+)", item)
        where = placed.search(item)
        if not head or not where:
            fail(f"{path}: unplaced or unreadable component: {item[:80]}")
        design["components"][head.group(1)] = (head.group(2), int(where.group(1)) / scale,
                                               int(where.group(2)) / scale, where.group(3))

    for item in section("PINS"):
        head = re.match(r"- (\S+) \+ NET (\S+)", item)
        where = placed.search(item)
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if not head or not where or not layers:
            fail(f"{path}: unplaced or unreadable pin: {item[:80]}")
        x, y = int(where.group(1)) / scale, int(where.group(2)) / scale
        design["pins"][head.group(1)] = {"net": head.group(2), "x": x, "y": y,
                                         "layers": sorted({layer[0] for layer in layers}),
                                         "special": "+ SPECIAL" in item}

    for item in section("NETS"):
        head = re.match(r"- (\S+)((?: \( [^()]+ \))*)", item)
        if not head:
            fail(f"{path}: unreadable net: {item[:80]}")
        terms = re.findall(r"\( (\S+) (\S+) \)", head.group(2))
        design["nets"][head.group(1)] = terms

    for item in section("BLOCKAGES"):
        match = re.match(r"- PLACEMENT( \+ SOFT)? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", item)
        if match:
            box = tuple(int(value) / scale for value in match.groups()[1:])
            design["blockages"].append((bool(match.group(1)), box))
        elif not item.startswith("- LAYER"):
            fail(f"{path}: unreadable blockage: {item}")
    return design


def box_of(component, sizes):
    master, x, y, orientation = component
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orientation in ("W", "FW", "E", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second, slack=0.0005):
    # Boxes that only abut do not overlap, whatever the rounding of the sums.
    return (first[0] < second[2] - slack and second[0] < first[2] - slack and
            first[1] < second[3] - slack and second[1] < first[3] - slack)


def inside(inner, outer, slack=0.001):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack and
            inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'}  {name:<14} {text}")
        if not good:
            self.failed += 1


def check_utilization(report, level, design, sizes, macros, freeze=False):
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + plan.ROW_HEIGHT)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        box = box_of(component, sizes)
        used += (box[2] - box[0]) * (box[3] - box[1])
    percent = 100 * used / core_area
    text = f"{percent:.1f}% of {core_area:.0f} um2 (cells, taps and {len(macros)} macros)"
    if level == "lane":
        low, high = FREEZE_UTILIZATION if freeze else LANE_UTILIZATION
        report.item("utilization", low <= percent <= high, f"{text}, target {low:.0f} to {high:.0f}%")
    else:
        report.item("utilization", percent <= 100, f"{text}, lanes included")
    return core


def check_outline(report, level, design, sizes, variant):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    lane = plan.lane_outline(variant)
    if level == "lane":
        good = abs(width - lane[0]) < 0.001 and abs(height - lane[1]) < 0.001
        report.item("outline", good, f"{width:.3f} x {height:.3f} um, the plan's lane is "
                    f"{lane[0]:.3f} x {lane[1]:.3f} um")
        return
    faults = []
    if "fbc_lane" not in sizes:
        fail("no LEF size for fbc_lane")
    if max(abs(sizes["fbc_lane"][0] - lane[0]), abs(sizes["fbc_lane"][1] - lane[1])) > 0.001:
        faults.append(f"the lane abstract is {sizes['fbc_lane'][0]:.3f} x {sizes['fbc_lane'][1]:.3f} um, "
                      f"not the plan's {lane[0]:.3f} x {lane[1]:.3f} um")
    ratio = width / height
    low, high = DIE_RATIO
    if not low <= ratio <= high:
        faults.append(f"the die is {ratio:.2f} times as wide as tall, outside {low} to {high}")
    report.item("outline", not faults, "; ".join(faults) or
                f"{width:.3f} x {height:.3f} um ({width * height:.0f} um2), {ratio:.2f} to 1")


# CELL LISTING
def platform_dir():
    return os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))


def query_cells(database, extra_lefs, platform, folder):
    """Lists the instances of a database or DEF by master, in a layout tool session."""
    command = shlex.split(os.environ.get("PNR", ""))
    if not command:
        fail("PNR is not set: give the layout tool's command line")
    if not os.path.isfile(database):
        fail(f"missing database {database}")
    listing = os.path.join(folder, "cells.txt")
    log = os.path.join(folder, "cells.log")
    environment = dict(os.environ, CELL_DATABASE=os.path.abspath(database), CELL_LISTING=listing,
                       EXTRA_LEFS=" ".join(os.path.abspath(path) for path in extra_lefs), PLATFORM_DIR=platform)
    with open(log, "w") as output:
        try:
            session = subprocess.run(command + [CELL_SESSION], cwd=ROOT, env=environment, stdout=output,
                                     stderr=subprocess.STDOUT, timeout=CELL_LIMIT)
        except subprocess.TimeoutExpired:
            fail(f"the cell query of {database} ran over {CELL_LIMIT} s")
        except OSError as error:
            fail(f"the layout tool did not start: {error}")
    if session.returncode != 0:
        errors = [line.strip() for line in open(log) if re.search(r"error", line, re.IGNORECASE)]
        fail(f"the cell query of {database} ended with exit code {session.returncode}"
             + (f", first error: {errors[0]}" if errors else ""))
    return listing


def read_cell_listing(path):
    if not os.path.isfile(path):
        fail(f"missing cell listing {path}")
    cells, instances, closed = [], None, False
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if closed:
                fail(f"{path}:{number}: text after the end marker")
            if fields[:1] == ["database"] and len(fields) == 2:
                continue
            if fields[:1] == ["cell"] and len(fields) == 6 and re.fullmatch(r"\d+", fields[4]):
                try:
                    area = float(fields[5])
                except ValueError:
                    fail(f"{path}:{number}: unreadable area: {line.strip()}")
                cells.append({"master": fields[1], "class": fields[2], "library": fields[3],
                              "count": int(fields[4]), "area": area})
            elif fields[:1] == ["instances"] and len(fields) == 2 and fields[1].isdigit():
                instances = int(fields[1])
            elif fields == ["end", "of", "cells"]:
                closed = True
            else:
                fail(f"{path}:{number}: unreadable line: {line.strip()}")
    if not closed:
        fail(f"{path}: no end marker, the listing is cut short")
    if instances is None or instances != sum(cell["count"] for cell in cells):
        fail(f"{path}: the masters' counts do not add up to the instance count")
    return cells


def threshold_of(cell):
    match = re.fullmatch(r"asap7sc7p5t_\d+_(R|L|SL)_\w+", cell["library"])
    if not match:
        fail(f"no threshold for {cell['master']} from its library {cell['library']}")
    return match.group(1)


def check_thresholds(report, cells):
    logic = fast = aside = 0
    for cell in cells:
        kind = cell["class"]
        if kind in LOGIC_CLASSES:
            logic += cell["count"]
            if threshold_of(cell) == "SL":
                fast += cell["count"]
        elif kind in ASIDE_CLASSES or kind.startswith(ASIDE_PREFIXES):
            aside += cell["count"]
        else:
            fail(f"{cell['master']} is of class {kind}, neither logic nor fill, tap or macro")
    if not logic:
        fail("no standard cells in the cell listing")
    share = 100 * fast / logic
    report.item("slvt", share <= SLVT_LIMIT, f"{fast} of {logic} cells ({share:.1f}%) are SLVT, "
                f"at most {SLVT_LIMIT:.0f}%, {aside} fill, tap and macro instances aside")


def check_keepouts(report, design, sizes, macros):
    faults = []
    hard = [box for soft, box in design["blockages"] if not soft]
    die = design["die"]
    for name, box in macros.items():
        zone = (max(box[0] - plan.MACRO_KEEPOUT, die[0]), max(box[1] - plan.MACRO_KEEPOUT, die[1]),
                min(box[2] + plan.MACRO_KEEPOUT, die[2]), min(box[3] + plan.MACRO_KEEPOUT, die[3]))
        if not any(inside(zone, blockage) for blockage in hard):
            faults.append(f"{name} has no blockage of {plan.MACRO_KEEPOUT} um round it")
        for other, component in design["components"].items():
            if other not in macros and overlap(box_of(component, sizes), zone):
                faults.append(f"{other} lies in the keep-out of {name}")
                break
    report.item("keep-outs", not faults, "; ".join(faults[:4]) or
                f"{len(macros)} macros clear by {plan.MACRO_KEEPOUT} um")


def edge_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, level, design, variant):
    die = design["die"]
    width = die[2] - die[0]
    # Release 2.1's narrower lane gives the output link more than a third
    output_start = width - plan.OUTLINES[variant].get("output_link", width / 3)
    faults = []
    signals = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    for name, pin in signals.items():
        edge = edge_of(pin, die)
        group = base(name)
        if level == "lane":
            third = ("west" if group.startswith("in_") else
                     "east" if group.startswith("out_") else "middle")
            span = {"west": (0, width / 3), "middle": (width / 3, output_start),
                    "east": (output_start, width)}[third]
            if edge != "north" or not span[0] <= pin["x"] - die[0] <= span[1]:
                faults.append(f"{name} at ({pin['x']:.2f}, {pin['y']:.2f}) is not in the {third} part of the north edge "
                              f"({span[0]:.2f} to {span[1]:.2f} um)")
        else:
            wanted = ("west" if group.startswith("pix_") else "east" if group.startswith("axi_") else
                      "north" if group.startswith("ahb_") else "south")
            if edge != wanted:
                faults.append(f"{name} is on the {edge} edge, not the {wanted}")
    report.item("pin sides", not faults, "; ".join(faults[:4]) or f"{len(signals)} signal pins on their edges")


def check_macros(report, level, design, macros, variant):
    faults = []
    components = design["components"]
    die = design["die"]
    if level == "lane":
        roles = {"u_tile_ram_even": "MY", "u_tile_ram_odd": "MY", "u_pack_ram": "R0"}
        for role, orientation in roles.items():
            found = [name for name in macros if re.search(rf"(^|[./]){role}([./]|$)", name)]
            if len(found) != 1:
                faults.append(f"{len(found)} macros for {role}")
                continue
            name = found[0]
            turned = ORIENTATIONS[components[name][3]]
            box = macros[name]
            if turned != orientation:
                faults.append(f"{name} is {turned}, not {orientation}")
            if role.startswith("u_tile") and (box[2] > die[2] / 3 or box[3] < die[3] / 2):
                faults.append(f"{name} is not in the north-west")
            if role == "u_pack_ram" and box[0] < 2 * die[2] / 3 - 10:
                faults.append(f"{name} is not at the east edge")
        other = [name for name in macros if ORIENTATIONS[components[name][3]] not in ("R0", "MY")]
        if other:
            faults.append(f"macros turned other than R0 or MY: {other}")
        text = "tile RAMs MY at the north-west, pack RAM R0 at the east"
    else:
        lanes = {}
        for name in macros:
            match = re.search(r"(?:^|[./])u_lane_(\d+)$", name)
            if not match:
                faults.append(f"unexpected macro {name}")
                continue
            lanes[int(match.group(1))] = name
        count = len(lanes)
        planned = plan.LANE_COUNTS[variant]
        if sorted(lanes) != list(range(planned)):
            faults.append(f"lanes {sorted(lanes)}, not 0 to {planned - 1}")
        for index, name in lanes.items():
            turned = ORIENTATIONS[components[name][3]]
            wanted = "MX" if index % 2 == 0 else "R0"
            if turned != wanted:
                faults.append(f"{name} is {turned}, not {wanted}")
            partner = lanes.get(index ^ 1)
            if partner and abs(macros[name][0] - macros[partner][0]) > 0.001:
                faults.append(f"{name} and {partner} do not share a column")
            if index % 2 == 1 and partner and macros[name][1] <= macros[partner][1]:
                faults.append(f"{name} is not north of {partner}")
        text = f"{count} lanes in two rows, even lanes MX in the south row, odd lanes R0 in the north"
    report.item("macros", not faults, "; ".join(faults[:4]) or text)


def check_channels(report, design, macros, variant):
    gap_x, gap_y = plan.OUTLINES[variant]["gap"]
    lanes = sorted(macros.values())
    faults = []
    south = sorted((box for box in lanes if box[1] == min(b[1] for b in lanes)), key=lambda b: b[0])
    north = sorted((box for box in lanes if box[1] != min(b[1] for b in lanes)), key=lambda b: b[0])
    gaps_x = [right[0] - left[2] for row in (south, north) for left, right in zip(row, row[1:])]
    gaps_y = [top[1] - bottom[3] for bottom, top in zip(south, north)]
    for gap in gaps_x:
        if gap > CHANNEL_LIMIT or abs(gap - gap_x) > TOLERANCE:
            faults.append(f"a channel of {gap:.3f} um between lanes in a row")
    for gap in gaps_y:
        if gap > CHANNEL_LIMIT or abs(gap - gap_y) > TOLERANCE:
            faults.append(f"a channel of {gap:.3f} um between the rows")
    if not gaps_x or not gaps_y:
        faults.append("no channels found")
    widest = max(gaps_x + gaps_y) if gaps_x and gaps_y else 0
    report.item("channels", not faults, "; ".join(faults[:4]) or
                f"{min(gaps_x):.3f} um in a row, {min(gaps_y):.3f} um between rows, widest {widest:.3f} um")


def read_flop_table(path):
    if not os.path.isfile(path):
        fail(f"missing flop table {path}")
    flops = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if len(fields) not in (5, 6):
                fail(f"{path}:{number}: unreadable line")
            flops[fields[0]] = (fields[3], fields[4] == "1")
    return flops


def read_chain_lengths(path):
    """Flops of each lane chain, by its scan_out port, from the lane's chain file."""
    if not os.path.isfile(path):
        fail(f"missing lane chain file {path}")
    lengths = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if len(fields) < 3:
                fail(f"{path}:{number}: unreadable line")
            lengths[fields[1]] = len(fields) - 2
    return lengths


def check_chains(report, level, design, flops, macros, lane_inside):
    nets = design["nets"]
    net_of = {}
    for net, terms in nets.items():
        for component, pin in terms:
            net_of[(component, pin)] = net
    scan = sorted(name for name, component in design["components"].items() if component[0].startswith("SDFH"))
    plain = [name for name, component in design["components"].items()
             if re.match(r"DFF|DHL|DLL", component[0])]

    lanes = {}
    for name in macros:
        match = re.search(r"u_lane_(\d+)$", name)
        if match:
            lanes[int(match.group(1))] = name
    own = 4 if level == "lane" else 6
    first_own = 0 if level == "lane" else 4 * len(lanes)
    faults = []
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")

    def reach(net):
        """The terms of a net and of the nets behind its buffers and inverters."""
        terms, queue, visited = [], [net], {net}
        while queue:
            for component, pin in nets.get(queue.pop(), []):
                terms.append((component, pin))
                master = design["components"].get(component, ("",))[0]
                if pin == "A" and re.match(r"(BUF|INV|HB)", master):
                    output = net_of.get((component, "Y"))
                    if output and output not in visited:
                        visited.add(output)
                        queue.append(output)
        return terms

    def walk(net, end):
        """Top flops from a net to the port end, through lane chains; None on a break."""
        members, through = [], []
        while net is not None:
            terms = reach(net)
            if ("PIN", end) in terms:
                return members, through
            entries = [(component, pin) for component, pin in terms
                       if component in lane_names and re.fullmatch(r"scan_in\[\d\]", pin)]
            if len(entries) == 1:
                lane, pin = entries[0]
                through.append((lane, pin))
                net = net_of.get((lane, pin.replace("scan_in", "scan_out")))
                continue
            following = [component for component, pin in terms if pin == "SI"]
            if len(following) != 1 or entries:
                faults.append(f"{end} breaks at net {net} with {len(following)} scan inputs")
                return None, through
            members.append(following[0])
            net = net_of.get((following[0], "QN"))
        faults.append(f"{end} is never reached")
        return None, through

    lane_names = set(lanes.values())
    seen = set()
    core_lengths, lengths = [], []
    chain_count = first_own + own
    for chain in range(chain_count):
        end = f"scan_out[{chain}]"
        start = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        if start is None:
            faults.append(f"no net on scan_in[{chain}]")
            continue
        members, through = walk(start, end)
        if members is None:
            continue
        if chain < first_own:
            index, bit = divmod(chain, 4)
            expected = [(lanes.get(index), f"scan_in[{bit}]")]
            if through != expected:
                faults.append(f"chain {chain} runs through {through or 'no lane'}, not {expected}")
        elif through:
            faults.append(f"own chain {chain} runs through {through}")
        if not members and not through:
            faults.append(f"chain {chain} holds no flop")
            continue
        clocks = {flops.get(name, ("unknown", False))[0] for name in members}
        if through:
            clocks.add("clk_core")
        if len(clocks) != 1 or "unknown" in clocks:
            faults.append(f"chain {chain} mixes clocks {sorted(clocks)}")
        if members and flops.get(members[-1], ("", True))[1]:
            faults.append(f"chain {chain} ends on {members[-1]}, whose data comes straight from a port "
                          "or another clock, as at a synchronizer's first stage")
        if level == "top" and chain == chain_count - 1 and clocks != {"clk_fabric"}:
            faults.append(f"chain {chain} is not the fabric chain")
        seen.update(members)
        inside = sum(lane_inside.get(pin.replace("scan_in", "scan_out"), 0) for _, pin in through)
        lengths.append(len(members) + inside)
        if clocks == {"clk_core"}:
            core_lengths.append(len(members) + inside)

    # BALANCE
    # Chains of one clock shift together, so the longest sets the test time.
    if core_lengths and max(core_lengths) > CHAIN_BALANCE * min(core_lengths):
        faults.append(f"core chains of {min(core_lengths)} to {max(core_lengths)} flops are not balanced")
    missing = [name for name in scan if name not in seen]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    text = (f"{len(lengths)} chains, core chains of {min(core_lengths)} to {max(core_lengths)} flops"
            if core_lengths else "no chains")
    if lanes:
        text += f", lanes' own flops included, fabric chain of {lengths[-1]}"
    report.item("chains", not faults, "; ".join(faults[:4]) or text)


def check_layers(report, level, design, limits):
    routing = limits.get("routing", {})
    if "top_layer" not in routing or "top_supply_layer" not in routing:
        fail("the limits file gives no [routing] layers")
    top, supply = routing["top_layer"], routing["top_supply_layer"]
    number = lambda layer: int(layer[1:])
    script = f"flow/{level}/place.tcl"
    if not os.path.isfile(script):
        fail(f"missing {script}")
    settings = re.findall(r"^set_routing_layers (.*)$", open(script).read(), re.M)
    if len(settings) != 1:
        fail(f"{script} holds {len(settings)} set_routing_layers lines")
    ranges = re.findall(r"-(signal|clock) M(\d+)-M(\d+)", settings[0])
    faults = []
    if {kind for kind, _, _ in ranges} != {"signal", "clock"}:
        faults.append(f"unreadable set_routing_layers line: {settings[0]}")
    for kind, low, high in ranges:
        if int(high) > number(top):
            faults.append(f"{kind} nets route up to M{high}, over {top}")
    for name, pin in design["pins"].items():
        layers = [number(layer) for layer in pin["layers"]]
        if pin["special"] and pin["layers"] != [supply]:
            faults.append(f"supply pin {name} on {pin['layers']}, not {supply}")
        if not pin["special"] and max(layers) > number(top):
            faults.append(f"pin {name} on {pin['layers']}, over {top}")
    if not any(pin["special"] for pin in design["pins"].values()):
        faults.append("no supply pins")
    report.item("layers", not faults, "; ".join(faults[:4]) or
                f"signals and clocks up to {top}, supply pins on {supply}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("results", help="the level's build folder")
    parser.add_argument("--def", dest="def_path", help="placed DEF, by default 3_place.def there")
    parser.add_argument("--freeze", action="store_true",
                        help="the DEF is the routed lane at RTL freeze, with its tree and hold buffers")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--database", help="database (.odb) or DEF whose cells make the SLVT share, "
                        "by default the DEF that is checked")
    source.add_argument("--cells", help="cell listing written by the cell query, instead of a query")
    parser.add_argument("--variant", choices=sorted(plan.OUTLINES), default="fbc",
                        help="six-lane block of release 1.2 (fbc) or the eight-lane derivative (fbc8)")
    args = parser.parse_args()

    lane_name = f"{args.variant}_lane"
    name = lane_name if args.level == "lane" else f"{args.variant}_top"
    platform = platform_dir()
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [f"{platform}/lef/fakeregfile_64x64.lef", f"{platform}/lef/fakeram7_64x256.lef"]
    block_lefs = []
    if args.level == "top":
        lane_folder = os.path.join(os.path.dirname(os.path.normpath(args.results)), lane_name)
        block_lefs.append(os.path.join(lane_folder, "fbc_lane.lef"))
    lefs += block_lefs
    try:
        limits_path = f"signoff/{name}.limits.toml"
        if not os.path.isfile(limits_path):
            fail(f"missing {limits_path}")
        with open(limits_path, "rb") as limits_file:
            limits = tomllib.load(limits_file)
        sizes = read_lef_sizes(lefs)
        def_path = args.def_path or os.path.join(args.results, "3_place.def")
        if args.cells:
            cells = read_cell_listing(args.cells)
        else:
            with tempfile.TemporaryDirectory() as folder:
                cells = read_cell_listing(query_cells(args.database or def_path, block_lefs, platform, folder))
        design = read_def(def_path)
        flops = read_flop_table(os.path.join(args.results, "3_flops.tsv"))
        macros = {name: box_of(component, sizes) for name, component in design["components"].items()
                  if component[0] in ("fakeregfile_64x64", "fakeram7_64x256", "fbc_lane")}

        report = Report()
        check_outline(report, args.level, design, sizes, args.variant)
        check_utilization(report, args.level, design, sizes, macros, args.freeze)
        check_thresholds(report, cells)
        check_keepouts(report, design, sizes, macros)
        check_pins(report, args.level, design, args.variant)
        check_macros(report, args.level, design, macros, args.variant)
        if args.level == "top":
            check_channels(report, design, macros, args.variant)
        lane_inside = {}
        if args.level == "top":
            lane_inside = read_chain_lengths(os.path.join(os.path.dirname(os.path.normpath(args.results)),
                                                          lane_name, "3_chains.txt"))
        check_chains(report, args.level, design, flops, macros, lane_inside)
        check_layers(report, args.level, design, limits)
    except Failure as error:
        print(f"FAIL  {name}: {error}")
        return 2
    print(f"{'FAIL' if report.failed else 'PASS'}  {name}: {report.failed} of the checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
