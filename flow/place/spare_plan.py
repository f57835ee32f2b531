#!/usr/bin/env python3
"""Spare module places from a placed design"""

import argparse
import re
import sys

BIN = 20.0


def read_clocks(path):
    clocks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"spare plan: unparsed chain line in {path}: {line.rstrip()}")
            name = fields[3].replace("\\", "")
            if not name.startswith("spare_"):
                clocks[name] = fields[1]
    return clocks


def read_places(path, names):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"spare plan: no units in {path}")
    scale = float(units.group(1))
    places = {}
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for match in re.finditer(pattern, text):
        name = match.group(1).replace("\\", "")
        if name in names:
            places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    return places


def cover(points, reach):
    """Greedy cover: the bin middle that reaches most registers left takes the next module."""
    bins = {}
    for x, y in points:
        key = (int(x // BIN), int(y // BIN))
        bins[key] = (key[0] * BIN + BIN / 2, key[1] * BIN + BIN / 2)
    candidates = sorted(bins.values())
    left = list(points)
    modules = []
    while left:
        best, best_count = None, 0
        for cx, cy in candidates:
            count = sum(1 for x, y in left if abs(x - cx) + abs(y - cy) <= reach)
            if count > best_count:
                best, best_count = (cx, cy), count
        modules.append((best[0], best[1], best_count))
        left = [(x, y) for x, y in left if abs(x - best[0]) + abs(y - best[1]) > reach]
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF")
    parser.add_argument("--chains", required=True, help="chain list of the stitch step")
    parser.add_argument("--reach", type=float, required=True, help="planning reach, um (Manhattan)")
    parser.add_argument("--full", type=int, required=True,
                        help="a module that reaches at least this many registers gets the whole mix")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    clocks = read_clocks(arguments.chains)
    places = read_places(arguments.def_path, clocks)
    missing = [name for name in clocks if name not in places]
    if missing:
        sys.exit(f"spare plan: {len(missing)} chained flops not placed in {arguments.def_path}, "
                 f"first {missing[0]}")

    rows = []
    for clock in ("clk_core", "clk_link"):
        points = [places[name] for name in sorted(places) if clocks[name] == clock]
        print(f"spare plan: {len(points)} {clock} registers")
        for x, y, count in cover(points, arguments.reach):
            kind = "full" if count >= arguments.full else "flops"
            rows.append((clock, kind, x, y, count))

    with open(arguments.output, "w") as handle:
        handle.write("# Spare module places, written by flow/place/spare_plan.py\n")
        handle.write(f"# from {arguments.def_path.split('/')[-1]} at a reach of {arguments.reach:g} um, "
                     f"whole mix from {arguments.full} registers\n")
        handle.write("module,clock,kind,x_um,y_um,registers\n")
        for index, (clock, kind, x, y, count) in enumerate(rows):
            handle.write(f"spare_m{index:02d},{clock},{kind},{x:.2f},{y:.2f},{count}\n")
    full = sum(1 for row in rows if row[1] == "full")
    print(f"spare plan: {len(rows)} modules, {full} with the whole mix, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
