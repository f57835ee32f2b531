#!/usr/bin/env python3
"""Shapes of the block's abstract, written once and compared later"""

import argparse
import re
import sys


def fail(message):
    print(f"check abstract_shapes: FAIL {message}")
    sys.exit(1)


# Read the outline, every pin's port shapes and the obstructions of the macro.
# Antenna figures and comments follow the routing, so they are left out.
def read_shapes(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, one expected")
    shapes = []
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    shapes.append(f"size {float(size.group(1)):.3f} {float(size.group(2)):.3f}")
    section = None
    layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "PIN":
            section = f"pin {words[1]}"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif words[0] == "END" and section and len(words) > 1 and section == f"pin {words[1]}":
            section = None
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] == "RECT" and section:
            try:
                box = [float(value) for value in words[1:5]]
            except ValueError:
                fail(f"{path}:{number}: can't read '{line.strip()}'")
            shapes.append(f"{section} {layer} " + " ".join(f"{value:.3f}" for value in box))
    if not any(shape.startswith("obs OVERLAP") for shape in shapes):
        fail(f"{path} has no OVERLAP shapes")
    return sorted(shapes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--write")
    parser.add_argument("--against")
    args = parser.parse_args()

    shapes = read_shapes(args.lef)
    if args.write:
        with open(args.write, "w") as out:
            out.write("# Shapes of the abstract of release 1.0.1, written by flow/handoff/abstract_shapes.py\n")
            out.write("# from that release's qrec.lef (make handoff, commit 90112bf)\n")
            out.write("\n".join(shapes) + "\n")
        print(f"abstract shapes: {len(shapes)} shapes written to {args.write}")
        return
    if not args.against:
        fail("give --write or --against")
    try:
        wanted = sorted(line.strip() for line in open(args.against) if line.strip() and not line.startswith("#"))
    except OSError as error:
        fail(f"can't read {args.against}: {error}")
    missing = sorted(set(wanted) - set(shapes))
    extra = sorted(set(shapes) - set(wanted))
    pins = len({shape.split()[1] for shape in shapes if shape.startswith("pin ")})
    obstructions = sum(shape.startswith("obs ") for shape in shapes)
    if missing or extra or len(shapes) != len(wanted):
        for shape in missing[:5]:
            print(f"  missing: {shape}")
        for shape in extra[:5]:
            print(f"  not in release 1.0.1: {shape}")
        fail(f"{args.lef}: {len(missing)} shapes missing and {len(extra)} new against {args.against}")
    print(f"check abstract_shapes: PASS {args.lef}: outline, {pins} pins and {obstructions} obstruction"
          f" shapes equal to {args.against}")


if __name__ == "__main__":
    main()
