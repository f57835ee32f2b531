#!/usr/bin/env python3
"""Planted metal change: a short wire on Metal1 to Metal3, or a stray Metal1 shape"""

import argparse
import os
import sys

import klayout.db as db

FINAL = "build/flow/final.gds"
# Layers searched for a free spot, every datatype: Metal1, Via1, Metal2, Via2, Metal3
CLEAR_LAYERS = (8, 19, 10, 29, 30)
CLEARANCE = 2.0
SEARCH_STEP = 7.0


def free_spot(layout, top, size):
    """Lower-left corner of the first square of this size, plus the clearance around
    it, that holds no shape on the searched layers.

    The search runs from the north edge, away from the keep-out at the
    south-east corner, which is free on every layer too."""
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer in CLEAR_LAYERS]
    dbu = layout.dbu
    margin = round(CLEARANCE / dbu)
    span = round(size / dbu)
    step = round(SEARCH_STEP / dbu)
    die = top.bbox()
    for y in range(die.top - 10 * step, die.bottom + 10 * step, -step):
        for x in range(die.left + 10 * step, die.right - 10 * step, step):
            window = db.Box(x - margin, y - margin, x + span + margin, y + span + margin)
            if all(top.begin_shapes_rec_touching(index, window).at_end() for index in indexes):
                return x, y
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", default=FINAL, help="final GDS of the base to copy")
    parser.add_argument("--output", default="build/flow/fault/gds_layers_fault.gds", help="where the changed copy goes")
    parser.add_argument("--stray-metal1", action="store_true",
                        help="also lay a Metal1 shape away from every Via1, which the comparison must refuse")
    arguments = parser.parse_args()

    print(f"gds layers fault: reading {arguments.input}")
    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.top_cell()
    dbu = layout.dbu

    # Find a free spot
    spot = free_spot(layout, top, 4.0)
    if spot is None:
        print("gds layers fault: no free spot on Metal1 to Metal3")
        return 2
    x, y = spot

    # Draw a Metal1 pad, Via1, a Metal2 wire up to a Via2, and a Metal3 wire east
    def box(left, bottom, right, top_edge):
        return db.Box(x + round(left / dbu), y + round(bottom / dbu), x + round(right / dbu), y + round(top_edge / dbu))

    shapes = {
        (8, 0): [box(0.045, -0.005, 0.255, 0.305)],
        (19, 0): [box(0.055, 0.055, 0.245, 0.245)],
        (10, 0): [box(0.05, 0.0, 0.25, 3.0)],
        (29, 0): [box(0.055, 2.755, 0.245, 2.945)],
        (30, 0): [box(0.0, 2.75, 3.0, 2.95)],
    }
    if arguments.stray_metal1:
        shapes[(8, 0)].append(box(2.0, 0.5, 2.21, 1.5))
    for (layer, datatype), boxes in shapes.items():
        index = layout.layer(layer, datatype)
        for item in boxes:
            top.shapes(index).insert(item)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    layout.write(arguments.output)
    print(f"gds layers fault: Metal1 pad, Via1, Metal2, Via2 and Metal3 wire at ({x * dbu:.2f}, {y * dbu:.2f}) um"
          + (f", stray Metal1 at ({x * dbu + 2.0:.2f}, {y * dbu + 0.5:.2f}) um" if arguments.stray_metal1 else "")
          + f", written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
