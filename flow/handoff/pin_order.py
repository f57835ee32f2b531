#!/usr/bin/env python3
"""Pin names, directions, edges and order of one pin list against another's"""

import argparse
import csv
import sys


class ParseError(Exception):
    pass


def read_pins(path):
    pins = []
    with open(path) as handle:
        rows = [line for line in handle if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(rows)
    for field in ("pin", "direction", "edge", "order", "layer", "x", "y"):
        if field not in (reader.fieldnames or []):
            raise ParseError(f"{path} has no column {field}")
    for row in reader:
        pins.append((row["pin"], row["direction"], row["edge"], int(row["order"]), row["layer"],
                     float(row["x"]), float(row["y"])))
    if not pins:
        raise ParseError(f"{path} lists no pin")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True, help="pin list to check")
    parser.add_argument("--against", required=True, help="pin list whose names, edges and order it must keep")
    arguments = parser.parse_args()

    print(f"pin order: {arguments.pins} against {arguments.against}", flush=True)
    pins = read_pins(arguments.pins)
    reference = read_pins(arguments.against)
    keys = [pin[:5] for pin in pins]
    reference_keys = [pin[:5] for pin in reference]
    faults = []
    if len(keys) != len(reference_keys):
        faults.append(f"{len(keys)} pins against {len(reference_keys)}")
    for index, (key, expected) in enumerate(zip(keys, reference_keys)):
        if key != expected:
            faults.append(f"entry {index + 1} is {' '.join(map(str, key))}, "
                          f"expected {' '.join(map(str, expected))}")
    by_edge = {}
    for name, _direction, edge, order, _layer, x, y in pins:
        by_edge.setdefault(edge, []).append((order, x if edge in ("south", "north") else y, name))
    for edge, entries in sorted(by_edge.items()):
        entries.sort()
        positions = [position for _order, position, _name in entries]
        if positions != sorted(positions):
            faults.append(f"{edge} pins are not placed in their order")
        print(f"  {edge}: {len(entries)} pins from {min(positions):.3f} to {max(positions):.3f} um")
    for line in faults[:10]:
        print(f"  {line}")
    ok = not faults
    if ok:
        print(f"check pin_order: PASS {len(keys)} pins, names, directions, edges, order and layers as "
              f"{arguments.against}, and placed in that order")
    else:
        print(f"check pin_order: FAIL {len(keys)} pins, {len(faults)} differences from {arguments.against} "
              f"in names, directions, edges, order, layers or placement")
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ParseError, ValueError, KeyError) as error:
        print(f"pin order: cannot read the inputs: {error}")
        sys.exit(2)
