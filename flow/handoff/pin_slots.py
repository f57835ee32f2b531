#!/usr/bin/env python3
"""Pin list in a committed order, on the slots of another placement"""

import argparse
import csv
import os
import sys


class ParseError(Exception):
    pass


def read_pins(path):
    with open(path) as handle:
        rows = [line for line in handle if line.strip() and not line.startswith("#")]
    pins = list(csv.DictReader(rows))
    if not pins:
        raise ParseError(f"{path} lists no pin")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--order", required=True, help="pin list whose names, edges and order are kept")
    parser.add_argument("--slots", required=True, help="pin list of the new placement, whose positions are taken")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    order = read_pins(arguments.order)
    slots = read_pins(arguments.slots)
    print(f"pin slots: {len(order)} pins of {arguments.order} on the slots of {arguments.slots}", flush=True)

    # Each edge's slots, west to east or south to north
    by_edge = {}
    for pin in slots:
        key = float(pin["x"]) if pin["edge"] in ("south", "north") else float(pin["y"])
        by_edge.setdefault(pin["edge"], []).append((key, pin))
    rows = []
    for edge in sorted({pin["edge"] for pin in order} | set(by_edge)):
        wanted = sorted((pin for pin in order if pin["edge"] == edge), key=lambda pin: int(pin["order"]))
        free = [pin for _key, pin in sorted(by_edge.get(edge, []), key=lambda item: item[0])]
        if len(wanted) != len(free):
            raise ParseError(f"{edge} edge: {len(wanted)} pins in the order, {len(free)} slots")
        for pin, slot in zip(wanted, free):
            if slot["layer"] != pin["layer"]:
                raise ParseError(f"{pin['pin']} is on {pin['layer']}, its slot on {slot['layer']}")
            rows.append({**pin, "x": slot["x"], "y": slot["y"]})
        print(f"  {edge}: {len(wanted)} pins")
    index = {pin["pin"]: number for number, pin in enumerate(order)}
    rows.sort(key=lambda pin: index[pin["pin"]])

    with open(arguments.output, "w", newline="") as handle:
        handle.write(f"# Pin order of qrec's compact outline, written by flow/handoff/pin_slots.py: the names,\n"
                     f"# edges and order of {os.path.basename(arguments.order)} on the slots that the pin placer chose\n"
                     f"# for the compact floorplan; positions in um from the die origin\n")
        writer = csv.DictWriter(handle, fieldnames=["pin", "direction", "edge", "order", "layer", "x", "y"],
                                lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"pin slots: {len(rows)} pins written to {arguments.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ParseError, KeyError, ValueError) as error:
        print(f"pin slots: cannot read the inputs: {error}")
        sys.exit(2)
