#!/usr/bin/env python3
"""Planted floorplan faults: a flipped macro and a cell in the keep-out, a filler at the keep-out's edge, a keep-out sized from the die, or a spare module missing from a finger channel"""

import argparse
import os
import re
import sys

PLACED = "build/flow/results/ihp-sg13g2/qrec/base/3_place.def"
SIZE = "build/flow/reports/ihp-sg13g2/qrec/base/2_floorplan_size.rpt"
FILLER = "sg13g2_fill_1"
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")


def plant_filler(arguments):
    """Put a filler in the final GDS with its east edge on the keep-out's west edge, as rows that end there do."""
    import klayout.db as kdb

    figures = {}
    with open(arguments.size) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                name, value, _unit = line.split()
                figures[name] = float(value)
    layout = kdb.Layout()
    layout.read(arguments.input)
    top = layout.top_cells()[0]
    filler = layout.cell(FILLER)
    if filler is None:
        print(f"floorplan fault: {arguments.input} holds no {FILLER}")
        return 2
    width = filler.bbox().width() * layout.dbu
    x = figures["keepout_llx"] - 0.48
    y = figures["core_lly"] + 2 * 3.78
    top.insert(kdb.DCellInstArray(filler.cell_index(), kdb.DTrans(x, y)))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    layout.write(arguments.output)
    print(f"floorplan fault: {FILLER} ({width:.2f} um wide with its wells) placed at ({x:.2f}, {y:.2f}) um, "
          f"ending on the keep-out's west edge, written to {arguments.output}")
    return 0


def shrink_keepout(arguments):
    """Size the keep-out's blockages as fractions of the die, rounded outwards to the site grid."""
    width_fraction, height_fraction = arguments.keepout_fraction
    pairs = [(arguments.input, arguments.output)]
    if arguments.placed_input:
        pairs.append((arguments.placed_input, arguments.placed_output or arguments.placed_input))
    for source, target in pairs:
        with open(source) as handle:
            text = handle.read()
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not die:
            print(f"floorplan fault: no DIEAREA in {source}")
            return 2
        x1, y1, x2, y2 = map(int, die.groups())
        core_x, core_y = 11520, 11340
        left = core_x + (x2 - round(width_fraction * (x2 - x1)) - core_x) // 480 * 480
        top = core_y + -(-(y1 + round(height_fraction * (y2 - y1)) - core_y) // 3780) * 3780
        corner = re.compile(rf"RECT \( (-?\d+) {y1} \) \( {x2} (-?\d+) \)")
        text, count = corner.subn(f"RECT ( {left} {y1} ) ( {x2} {top} )", text)
        if not count:
            print(f"floorplan fault: no keep-out blockage in {source}")
            return 2
        os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(text)
        print(f"floorplan fault: {count} keep-out blockages of {source} set to {(x2 - left) / 1000:.2f} x "
              f"{(top - y1) / 1000:.2f} um ({width_fraction:g} by {height_fraction:g} of the die), written to {target}")
    return 0


def finger_channels(text):
    """Boxes between the two macros of each finger, from the DEF's macros and the kit's LEF sizes."""
    sizes = {}
    for path in sorted(os.listdir(SRAM_LEF)):
        if not path.endswith(".lef"):
            continue
        with open(os.path.join(SRAM_LEF, path)) as handle:
            for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S | re.M):
                sizes[name] = (round(float(width) * 1000), round(float(height) * 1000))
    macros = [(master, int(x), int(y), orient) for master, x, y, orient in
              re.findall(r"^    - \S+ (RM_IHPSG13\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)]
    channels = []
    for master, x, y, orient in macros:
        if orient != "FS":
            continue
        width, height = sizes[master]
        above = [(other_y, other_x + sizes[other][0]) for other, other_x, other_y, other_orient in macros
                 if other_x == x and other_orient == "N" and other_y > y]
        if above:
            upper_y, upper_right = min(above)
            channels.append((x, y + height, min(x + width, upper_right), upper_y))
    return channels


def drop_spare_module(arguments):
    """Take out the spare module in a finger channel that lies farthest from every other module."""
    with open(arguments.input) as handle:
        text = handle.read()
    channels = finger_channels(text)
    places = {}
    for name, x, y in re.findall(r"^    - (spare_m\d+)_\d+ \S+ \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        places.setdefault(name, []).append((int(x), int(y)))
    middles = {name: (sum(x for x, _y in points) / len(points), sum(y for _x, y in points) / len(points))
               for name, points in places.items()}
    inside = [name for name, (x, y) in middles.items()
              if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in channels)]
    if not channels or not inside:
        print(f"floorplan fault: {len(channels)} finger channels, {len(inside)} spare modules in them")
        return 2

    def isolation(name):
        x, y = middles[name]
        return min(abs(x - other_x) + abs(y - other_y) for other, (other_x, other_y) in middles.items() if other != name)

    module = arguments.module or max(inside, key=isolation)
    if module not in places:
        print(f"floorplan fault: no spare module {module} in {arguments.input}")
        return 2
    print(f"floorplan fault: {len(inside)} spare modules in {len(channels)} finger channels "
          f"({' '.join(sorted(inside))})")

    # Remove its components and their pins on nets
    pattern = re.compile(rf"^    - {module}_\d+ \S+ \+ [^;]*;\n", re.M)
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    components, removed = pattern.subn("", text[start:end])
    components = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - removed} ;",
                        components.lstrip("\n"), count=1, flags=re.M)
    text = text[:start] + "\n" + components + text[end:]
    text, pins = re.subn(rf"\( {module}_\d+ \S+ \) ?", "", text)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    x, y = middles[module]
    print(f"floorplan fault: {module} at ({x / 1000:.2f}, {y / 1000:.2f}) um, {isolation(module) / 1000:.1f} um from "
          f"the next module, taken out ({removed} cells, {pins} net pins), written to {arguments.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", default=PLACED, help="placed DEF to copy")
    parser.add_argument("--output", default=PLACED, help="where the damaged copy goes")
    parser.add_argument("--filler", action="store_true", help="plant the filler in a final GDS instead")
    parser.add_argument("--size", default=SIZE, help="figures of the floorplan sizing, for --filler")
    parser.add_argument("--keepout-fraction", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="size the keep-out as these fractions of the die instead")
    parser.add_argument("--placed-input", help="a second DEF whose keep-out is sized too, for --keepout-fraction")
    parser.add_argument("--placed-output", help="where its copy goes; default over it")
    parser.add_argument("--drop-spare-module", action="store_true",
                        help="take a spare module in a finger channel out of a placed or final DEF instead")
    parser.add_argument("--module", help="the spare module to take out; default the one in a finger channel "
                        "farthest from every other module")
    arguments = parser.parse_args()
    if arguments.filler:
        return plant_filler(arguments)
    if arguments.drop_spare_module:
        return drop_spare_module(arguments)
    if arguments.keepout_fraction:
        return shrink_keepout(arguments)

    with open(arguments.input) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        print("floorplan fault: no DIEAREA in the input")
        return 2
    x1, y1, x2, y2 = map(int, die.groups())

    # Flip the lowest record macro, so that its pins turn away from its channel
    macro = re.compile(r"^(    - \S*record\S* RM_IHPSG13_1P_512x64\S* \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )FS ;", re.M)
    text, flipped = macro.subn(r"\1N ;", text, count=1)

    # Move the first placed logic cell into the middle of the keep-out
    corner_x = (x2 - (x2 - x1) // 10) // 480 * 480
    corner_y = y1 + (y2 - y1) // 8
    cell = re.compile(r"^(    - \S+ sg13g2_(?!tie)\S+ \+ PLACED \( )-?\d+ -?\d+( \) \S+ ;)", re.M)
    text, moved = cell.subn(rf"\g<1>{corner_x} {corner_y}\2", text, count=1)

    if not flipped or not moved:
        print(f"floorplan fault: could not plant it (flipped {flipped}, moved {moved})")
        return 2
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"floorplan fault: record macro flipped to N, one cell moved to ({corner_x / 1000:.2f}, "
          f"{corner_y / 1000:.2f}) um, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
