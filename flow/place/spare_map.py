#!/usr/bin/env python3
"""Picture of the spare modules in a placed or final DEF"""

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

COLORS = {"macro": 0x9acd32, "keepout": 0x5c3a4e, "full": 0x1e90ff, "flops": 0xffa500, "taken": 0xff1493}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--size", required=True, help="figures of the floorplan sizing, for the keep-out")
    parser.add_argument("--plan", required=True, help="spare module plan")
    parser.add_argument("--taken", help="report of a change that lists the spares it takes")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    kinds = {}
    for line in open(arguments.plan):
        if line.startswith("spare_m"):
            fields = line.strip().split(",")
            kinds[fields[0]] = fields[2]
    taken = set()
    if arguments.taken:
        taken = set(re.findall(r"^\s+(spare_m\d+_\d+)\s", open(arguments.taken).read(), re.M))
    figures = {}
    for line in open(arguments.size):
        if line.strip() and not line.startswith("#"):
            name, value, _unit = line.split()
            figures[name] = float(value)

    layout = kdb.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("map")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLORS)}
    top.shapes(layers["keepout"]).insert(kdb.DBox(figures["keepout_llx"], figures["keepout_lly"], die[2], figures["keepout_ury"]))

    # Macros and spare cells, drawn larger than the cells so that they show
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    count = 0
    for match in re.finditer(pattern, text):
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        if master.startswith("RM_IHPSG13"):
            width, height = (784.48, 191.34) if "512x64" in master else (416.64, 191.34)
            if "2P" in master:
                width, height = 685.49, 219.77
            top.shapes(layers["macro"]).insert(kdb.DBox(x, y, x + width, y + height))
        module = re.match(r"(spare_m\d+)_\d+$", name)
        if module:
            layer = "taken" if name in taken else kinds.get(module.group(1), "flops")
            size = 6.0 if layer == "taken" else 3.0
            top.shapes(layers[layer]).insert(kdb.DBox(x - size, y - size, x + size, y + size))
            count += 1
    if count == 0:
        print(f"spare map: no spare cell in {arguments.def_path}")
        return 1

    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    for name, color in COLORS.items():
        properties = klay.LayerPropertiesNode()
        properties.source = f"{list(COLORS).index(name) + 1}/0"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.zoom_box(kdb.DBox(die[0], die[1], die[2], die[3]))
    view.save_image(arguments.output, 1600, int(1600 * (die[3] - die[1]) / (die[2] - die[0])))
    print(f"spare map: {count} spare cells, {len(taken)} taken, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
