#!/usr/bin/env python3
import argparse
import math
import sys
from collections import defaultdict

ROW_BAND = 2.16   # um of height taken as one row of a serpentine


def read_flops(path):
    flops = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) not in (5, 6) or fields[4] not in ("0", "1"):
                sys.exit(f"scan_chains.py: {path}:{number}: unreadable line: {line.strip()}")
            name, x, y, clock, first = fields[:5]
            branch = fields[5] if len(fields) == 6 else ""
            flops.append((name, float(x), float(y), clock, first == "1", branch))
    return flops


def serpentine(flops, downward):
    """Rows of ROW_BAND, walked east and west in turn, from north to south or back."""
    rows = defaultdict(list)
    for flop in flops:
        rows[math.floor(flop[2] / ROW_BAND)].append(flop)
    order = []
    for turn, row in enumerate(sorted(rows, reverse=downward)):
        order += sorted(rows[row], key=lambda flop: (flop[1], flop[0]), reverse=bool(turn % 2))
    return order


def columns(flops, count, pins_north, by_gate=False):
    """Splits by x into equal slices; each chain runs away from the pins and back."""
    flops = sorted(flops, key=lambda flop: (flop[1], flop[2], flop[0]))
    chains = []
    for index in range(count):
        part = flops[len(flops) * index // count:len(flops) * (index + 1) // count]
        half = len(part) // 2
        outward = serpentine(part[:half], downward=pins_north)
        inward = serpentine(part[half:], downward=not pins_north)
        chain = outward + inward
        if by_gate:
            chain = gate_runs(chain)
        chains.append(chain)
    return chains


def gate_runs(chain):
    """The chain's flops of each clock gate as one run, runs in the order in
    which the chain first meets their gate, each in chain order."""
    runs = {}
    for flop in chain:
        if not flop[5]:
            sys.exit(f"scan_chains.py: {flop[0]} has no clock gate in the flop table")
        runs.setdefault(flop[5], []).append(flop)
    return [flop for run in runs.values() for flop in run]


def ring(flops, count, centre):
    """Orders by angle round the centre, from the south, and cuts into equal arcs."""
    def angle(flop):
        turn = math.atan2(flop[2] - centre[1], flop[1] - centre[0]) + math.pi / 2
        return (turn % (2 * math.pi), flop[0])
    flops = sorted(flops, key=angle)
    return [flops[len(flops) * index // count:len(flops) * (index + 1) // count]
            for index in range(count)]


def end_on_plain_flop(chain, label):
    """A chain never ends on the first stage of a synchronizer."""
    for index in range(len(chain) - 1, -1, -1):
        if not chain[index][4]:
            chain.append(chain.pop(index))
            return chain
    sys.exit(f"scan_chains.py: chain {label} holds only synchronizer first stages")


def read_lane_chains(options, script):
    """Lane chains that the top extends: lane scan_out pin, top scan_out port,
    pin centre and the flops that the chain already holds inside the lane."""
    chains = []
    for pin, port, x, y, length in options:
        try:
            chains.append((pin, port, float(x), float(y), int(length)))
        except ValueError:
            sys.exit(f"{script}: unreadable lane chain {pin} {port} {x} {y} {length}")
    return chains


def distance(point, other):
    return abs(point[0] - other[0]) + abs(point[1] - other[1])


def nearest_first(items, start, place, name):
    """Items in nearest-neighbour order from start; names break ties."""
    remaining = list(items)
    order = []
    here = start
    while remaining:
        step = min(remaining, key=lambda item: (distance(place(item), here), name(item)))
        remaining.remove(step)
        order.append(step)
        here = place(step)
    return order


def lane_share(flops, lane_chains, own_count):
    """Flops a chain of the clock should hold, the lanes' own included."""
    total = len(flops) + sum(chain[4] for chain in lane_chains)
    return total / (len(lane_chains) + own_count)


def flop_place(flop):
    return flop[1], flop[2]


def flop_name(flop):
    return flop[0]


def lane_segments(flops, lane_chains, own_count):
    """Top flops that extend each lane chain, so that the lane chains and the
    top's own chains of the clock come out near equal in length. Each segment
    takes the free flops nearest to its lane pin and runs from there in
    nearest-neighbour order. Returns the segments and the flops left over."""
    target = lane_share(flops, lane_chains, own_count)
    free = {flop[0]: flop for flop in flops}
    segments = []
    for pin, port, x, y, length in lane_chains:
        want = max(0, round(target - length))
        nearest = sorted(free.values(), key=lambda flop: (distance(flop_place(flop), (x, y)), flop[0]))[:want]
        for flop in nearest:
            del free[flop[0]]
        segments.append(nearest_first(nearest, (x, y), flop_place, flop_name))
    left = [flop for flop in flops if flop[0] in free]
    return segments, left


def chain_summary(lines, lane_chains):
    """Lengths of the own chains and of the lane chains, lane flops included."""
    inside = {chain[0]: chain[4] for chain in lane_chains}
    own, lanes = [], []
    for line in lines:
        fields = line.split()
        if fields[0] in inside:
            lanes.append(len(fields) - 2 + inside[fields[0]])
        else:
            own.append(len(fields) - 2)
    text = f"{len(own)} own chains of {min(own)} to {max(own)} flops"
    if lanes:
        text += f", {len(lanes)} lane chains of {min(lanes)} to {max(lanes)} flops with the lanes' own"
    return text


def group_by_clock(flops, chain_ports, script):
    """Flops and chain ports of each clock; every clock with flops needs a chain."""
    by_clock = defaultdict(list)
    for flop in flops:
        by_clock[flop[3]].append(flop)
    ports = defaultdict(list)
    for clock, scan_in, scan_out in chain_ports:
        ports[clock].append((scan_in, scan_out))
    unchained = sorted(set(by_clock) - set(ports))
    if unchained:
        sys.exit(f"{script}: flops of clocks {unchained} have no chain")
    return by_clock, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flops", help="table of name, x, y, clock and first-stage flag")
    parser.add_argument("order", help="file to write, one chain a line")
    parser.add_argument("--chain", nargs=3, action="append", required=True,
                        metavar=("CLOCK", "SCAN_IN", "SCAN_OUT"))
    parser.add_argument("--style", choices=["columns", "ring"], required=True)
    parser.add_argument("--pins", choices=["north", "south"], required=True)
    parser.add_argument("--centre", nargs=2, type=float, default=(0.0, 0.0))
    parser.add_argument("--group-by-gate", action="store_true",
                        help="keep the flops of each clock gate together in a chain (columns style)")
    parser.add_argument("--lane-chain", nargs=5, action="append", default=[],
                        metavar=("LANE_PIN", "SCAN_OUT", "X", "Y", "LENGTH"),
                        help="a lane chain of the first clock given, extended by top flops")
    args = parser.parse_args()

    by_clock, ports = group_by_clock(read_flops(args.flops), args.chain, "scan_chains.py")
    lane_chains = read_lane_chains(args.lane_chain, "scan_chains.py")
    lane_clock = args.chain[0][0]
    lines = []
    for clock in sorted(ports):
        count = len(ports[clock])
        flops = by_clock[clock]
        if clock == lane_clock and lane_chains:
            segments, flops = lane_segments(flops, lane_chains, count)
            for (pin, port, _, _, _), segment in zip(lane_chains, segments):
                if segment:
                    segment = end_on_plain_flop(segment, port)
                lines.append(" ".join([pin, port] + [flop[0] for flop in segment]))
        if len(flops) < count:
            sys.exit(f"scan_chains.py: {len(flops)} flops of {clock} for {count} chains")
        if args.style == "columns":
            chains = columns(flops, count, args.pins == "north", args.group_by_gate)
        else:
            chains = ring(flops, count, args.centre)
        for (scan_in, scan_out), chain in zip(ports[clock], chains):
            chain = end_on_plain_flop(chain, scan_out)
            lines.append(" ".join([scan_in, scan_out] + [flop[0] for flop in chain]))

    with open(args.order, "w") as order:
        order.write("\n".join(lines) + "\n")
    print("scan_chains.py: " + chain_summary(lines, lane_chains))


if __name__ == "__main__":
    main()
