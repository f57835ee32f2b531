#!/usr/bin/env python3
# Read-back of the GDS and the corner order of the timing views

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--libs", nargs="+", default=[], help="Liberty views from the slowest corner to the fastest")
args = parser.parse_args()
failures = 0


def check(name, passed, detail):
    global failures
    print(f"check {name}: {'PASS' if passed else 'FAIL'} {detail}")
    if not passed:
        failures += 1


# Take the macro's name, origin and size from the abstract
with open(args.lef) as lef:
    text = lef.read()
macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", text, re.M)
if len(macros) != 1 or not size:
    print(f"check gds_top: FAIL {args.lef} holds macros {macros} and size {size and size.groups()}")
    sys.exit(1)
name = macros[0]
width, height = float(size.group(1)), float(size.group(2))
x0, y0 = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)

# Read the layout in the viewer's library and compare its top cell with the abstract
layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
check("gds_top", tops == [name], f"top cells {tops}, {name} expected")
if name in tops:
    box = layout.cell(name).dbbox()
    found = (box.left, box.bottom, box.right, box.top)
    wanted = (x0, y0, x0 + width, y0 + height)
    check("gds_size", all(abs(a - b) < 0.001 for a, b in zip(found, wanted)),
          "bounding box {:.3f} {:.3f} {:.3f} {:.3f} um against the LEF's {:.3f} {:.3f} {:.3f} {:.3f}".format(
              *found, *wanted))


def slowest_output(path):
    """Longest clock-to-output delay in a Liberty view, with its pin."""
    worst = (0.0, None)
    pin = None
    with open(path) as liberty:
        body = liberty.read()
    for chunk in re.split(r"\n\s*pin\(", body)[1:]:
        pin = chunk.split(")", 1)[0].strip('"')
        for arc in re.split(r"\n\s*timing\(", chunk)[1:]:
            if not re.search(r"timing_type\s*:\s*rising_edge", arc):
                continue
            for table in re.findall(r"cell_(?:rise|fall)\([^)]*\)\s*\{(.*?)\}", arc, re.S):
                values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
                if not values:
                    continue
                numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values.group(1))]
                if numbers and max(numbers) > worst[0]:
                    worst = (max(numbers), pin)
    return worst


# The views must slow down from the fast corner to the slow one. With several corners loaded
# in one session, the fast view takes the slow clock-to-output.
if args.libs:
    delays = [(path, *slowest_output(path)) for path in args.libs]
    for path, delay, pin in delays:
        print(f"handoff check: {path}: longest clock-to-output {delay:.3f} ns at {pin}")
    ordered = all(delay > 0 for _, delay, _ in delays) and all(
        slower[1] > faster[1] for slower, faster in zip(delays, delays[1:]))
    check("lib_corners", ordered, "longest clock-to-output " +
          " > ".join(f"{delay:.3f}" for _, delay, _ in delays) + " ns from the first view to the last")

if failures:
    print(f"handoff check: {failures} failed")
    sys.exit(1)
