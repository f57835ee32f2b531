#!/usr/bin/env python3
"""Planted TopMetal2 fault: a wide line beside a supply strap"""

import argparse
import os
import sys

import klayout.db as db

FINAL = "build/flow/final.gds"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", default=FINAL, help="final GDS to copy")
    parser.add_argument("--output", default="build/flow/fault/tm2_fault.gds", help="where the damaged copy goes")
    parser.add_argument("--space", type=float, default=3.0, help="space to the strap (um)")
    parser.add_argument("--length", type=float, default=80.0, help="length of the planted line (um)")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.top_cell()
    metal = layout.find_layer(134, 0)
    if metal is None:
        print("tm2 fault: no TopMetal2 drawing layer in the input")
        return 2

    # Find the widest horizontal strap in the top cell
    straps = [shape.bbox() for shape in top.shapes(metal).each() if shape.bbox().width() > shape.bbox().height()]
    if not straps:
        print("tm2 fault: no horizontal TopMetal2 strap in the top cell")
        return 2
    strap = max(straps, key=lambda box: (box.height(), box.width()))

    # Lay a line as wide as the strap just above it, in the middle of its run
    dbu = layout.dbu
    gap = int(round(arguments.space / dbu))
    length = int(round(arguments.length / dbu))
    middle = strap.center().x
    line = db.Box(middle - length // 2, strap.top + gap, middle + length // 2, strap.top + gap + strap.height())
    top.shapes(metal).insert(line)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    layout.write(arguments.output)
    print(f"tm2 fault: a {strap.height() * dbu:.1f} um line of {arguments.length:.0f} um laid "
          f"{arguments.space:.1f} um above the strap at y {strap.bottom * dbu:.2f} um, written to "
          f"{arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
