#!/usr/bin/env python3
"""Floorplan and scan check on the placed or final design"""

import argparse
import math
import os
import re
import sys
from collections import Counter

ASPECT_TOLERANCE = 0.005
UTILIZATION_TOLERANCE = 0.005
CHANNEL_RANGE = (100.0, 140.0)
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SOUTH_PORTS = re.compile(r"^(ev[0-3]_\w+|clk_core|rst_core_n|scan_en|scan_mode|scan_in)(\[\d+\])?$")
NORTH_PORTS = re.compile(r"^(hit_\w+|clk_link|rst_link_n|scan_out)(\[\d+\])?$")
CHAIN_CLOCKS = ["clk_core"] * 7 + ["clk_link"]
# The block keeps the kit's own spacing from the keep-out on the routing
# layers, where the router and the grid hold it from the obstructions, so the
# monitor's wiring can reach the corner's edges. Every other layer keeps
# QREC_KEEPOUT_CLEARANCE.
LAYER_SPACING = {
    "Metal2": 0.21, "Metal3": 0.21, "Metal4": 0.21, "Metal5": 0.21,
    "Via1": 0.22, "Via2": 0.22, "Via3": 0.22, "Via4": 0.22,
    "TopVia1": 0.42, "TopMetal1": 1.64, "TopVia2": 1.06, "TopMetal2": 2.00,
}
# The GDS writer draws the die area on this layer, the whole rectangle as
# the abstract's SIZE. It is on no mask.
DIE_AREA_LAYER = (189, 4)
SEARCH_REACH = 20.0
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
# A spare module's block must lie this near (Manhattan, um) its planned place
SPARE_PLACE_REACH = 100.0
# Pins of a spare cell that are not on the module's tie-low cells
UNTIED_PINS = ("CLK", "SCD", "SCE", "RESET_B")


class ParseError(Exception):
    pass


# Settings

def read_exports(path, settings):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
        for line in text.splitlines():
            match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)


def read_settings(path, outline=None):
    """The flow settings, with the outline's own file read over them.

    The outline is the one named, else QREC_OUTLINE from the environment, else
    the settings' default."""
    settings = {}
    read_exports(path, settings)
    outline = outline or os.environ.get("QREC_OUTLINE") or settings.get("QREC_OUTLINE")
    if not outline:
        raise ParseError(f"{path} names no outline (QREC_OUTLINE)")
    outline_path = os.path.join(os.path.dirname(path), "outline", outline + ".mk")
    if not os.path.exists(outline_path):
        raise ParseError(f"no settings of the outline {outline} at {outline_path}")
    read_exports(outline_path, settings)
    settings["QREC_OUTLINE"] = outline
    for key in ("QREC_UTILIZATION", "QREC_ASPECT", "QREC_KEEPOUT_SIZE", "QREC_FINGER_CHANNEL",
                "MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "QREC_CORE_CHAINS"):
        if key not in settings:
            raise ParseError(f"{path} and {outline_path} set no {key}")
    return settings


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, value, _unit = line.split()
            figures[name] = float(value)
    return figures


# Library views

def read_lef(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            pin_y = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[pin_name] = (direction.group(1) if direction else "INPUT",
                                  use.group(1) if use else "SIGNAL")
                if not use or use.group(1) == "SIGNAL":
                    for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body):
                        pin_y.append((float(rect[1]) + float(rect[3])) / 2)
            cells[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "pins": pins,
                "pin_y": sum(pin_y) / len(pin_y) if pin_y else None,
            }
    return cells


def routing_layers(tech_lef):
    with open(tech_lef) as handle:
        text = handle.read()
    return re.findall(r"^LAYER (\S+)\s+TYPE\s+ROUTING", text, re.M)


# DEF

def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ParseError(f"no {name} section")
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ParseError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"scale": scale, "die": tuple(int(value) / scale for value in die.groups())}

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {
            "master": master,
            "placed": place is not None,
            "status": place.group(1) if place else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, _net, rest = match.groups()
        use = re.search(r"\+ USE (\w+)", rest)
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }
    design["pins"] = pins

    blockages = []
    if re.search(r"^BLOCKAGES \d+ ;", text, re.M):
        for entry in section(text, "BLOCKAGES").split(";"):
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if not rect:
                continue
            layer = re.search(r"- LAYER (\S+)", entry)
            kind = "layer" if layer else ("soft" if "SOFT" in entry or "PARTIAL" in entry else "placement")
            blockages.append((kind, layer.group(1) if layer else None,
                              tuple(int(value) / scale for value in rect.groups())))
    design["blockages"] = blockages

    rows = []
    row_spans = {}
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
        rows.append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))
        row_spans.setdefault(round(int(y) / scale, 3), []).append(
            (int(x) / scale, (int(x) + int(count_x) * int(step_x)) / scale, orient, int(step_x) / scale))
    design["rows"] = rows
    design["row_spans"] = row_spans

    wires = []
    if re.search(r"^SPECIALNETS \d+ ;", text, re.M):
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+)(?: \S+)? \) \( (\*|-?\d+) (\*|-?\d+)",
                                 section(text, "SPECIALNETS")):
            layer, width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2
            xs = sorted((int(x1), int(x2)))
            ys = sorted((int(y1), int(y2)))
            if xs[0] == xs[1]:
                box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
            else:
                box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            wires.append((layer, tuple(value / scale for value in box)))
    design["supply_wires"] = wires

    nets = {}
    routed_layers = set()
    for entry in section(text, "NETS").split(";\n"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", rest))
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    return design


# Geometry

def box_of(component, cells):
    cell = cells[component["master"]]
    width, height = cell["width"], cell["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def contains(outer, inner, slack=1e-3):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def pin_edge(component, cells):
    """Return the macro edge (south or north) that holds its signal pins."""
    cell = cells[component["master"]]
    low = cell["pin_y"] < cell["height"] / 2
    flipped = component["orient"] in ("FS", "S")
    return "south" if low != flipped else "north"


# Final GDS

def kit_layer_names(path):
    """Layer names by GDS layer and datatype, from the kit's layer properties."""
    names = {}
    with open(path) as handle:
        text = handle.read()
    for name, layer, datatype in re.findall(r"<name>(\w+)\.\w+</name>\s*<source>(\d+)/(\d+)", text):
        names[(int(layer), int(datatype))] = name
    return names


def keepout_gaps(gds_path, keepout, die, names, default):
    """Nearest shape of each layer to the keep-out, against the clearance that it needs.

    Returns (layer, datatype, name, gap, needed, fits), where a negative gap
    is how far the layer reaches into the keep-out and None means nothing
    within SEARCH_REACH um."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ParseError(f"{gds_path} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu
    x1, y1, x2, y2 = (round(value / dbu) for value in keepout)
    corner = kdb.Box(x1, y1, x2, y2)
    reach = round(SEARCH_REACH / dbu)
    window = kdb.Box(x1 - reach, y1, x2, y2 + reach)
    die_box = kdb.Box(*(round(value / dbu) for value in die))
    gaps = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        name = names.get(key, f"{info.layer}/{info.datatype}")
        needed = LAYER_SPACING.get(name, default)
        shapes = kdb.Region(top.begin_shapes_rec_touching(index, window))
        if key == DIE_AREA_LAYER:
            shapes -= kdb.Region(die_box)
        shapes.merge()
        near = shapes & kdb.Region(window)
        if near.is_empty():
            gaps.append((info.layer, info.datatype, name, None, needed, True))
            continue
        gap = None
        for polygon in near.each():
            box = polygon.bbox()
            inside = kdb.Region(polygon) & kdb.Region(corner)
            if not inside.is_empty():
                part = inside.bbox()
                distance = -min(part.right - x1, y2 - part.bottom)
            else:
                distance = max(x1 - box.right, box.bottom - y2)
            gap = distance if gap is None else min(gap, distance)
        zone = kdb.Region(kdb.Box(x1 - round(needed / dbu), y1, x2, y2 + round(needed / dbu)))
        fits = (near & zone).is_empty()
        gaps.append((info.layer, info.datatype, name, gap * dbu, needed, fits))
    return gaps


# Connectivity

class Netlist:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.pin_net = {}
        self.drivers = {}
        self.loads = {}
        for net, pins in design["nets"].items():
            for owner, pin in pins:
                if owner == "PIN":
                    port = design["pins"].get(pin)
                    if port is None:
                        raise ParseError(f"net {net} names an unknown port {pin}")
                    if self.port_direction(pin) == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                self.pin_net[(owner, pin)] = net
                master = design["components"][owner]["master"]
                direction = cells[master]["pins"].get(pin, ("INPUT", "SIGNAL"))[0]
                if direction == "OUTPUT":
                    self.drivers[net] = (owner, pin)
                else:
                    self.loads.setdefault(net, []).append((owner, pin))

    def port_direction(self, port):
        return self.design["port_directions"].get(port, "INPUT")

    def master(self, inst):
        return self.cells[self.design["components"][inst]["master"]]

    def is_scan_flop(self, inst):
        pins = self.master(inst)["pins"]
        return "SCD" in pins and "SCE" in pins and "CLK" in pins

    def is_flop(self, inst):
        pins = self.master(inst)["pins"]
        return "CLK" in pins and "D" in pins and "GATE" not in pins

    def single_input(self, inst):
        inputs = [pin for pin, (direction, use) in self.master(inst)["pins"].items()
                  if direction == "INPUT" and use == "SIGNAL"]
        outputs = [pin for pin, (direction, use) in self.master(inst)["pins"].items()
                   if direction == "OUTPUT"]
        return inputs[0] if len(inputs) == 1 and len(outputs) == 1 else None

    def clock_of(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in self.drivers:
                return None
            owner, pin = self.drivers[net]
            if owner == "PIN":
                return pin
            pins = self.master(owner)["pins"]
            if "GATE" in pins and "CLK" in pins:
                net = self.pin_net.get((owner, "CLK"))
            elif self.single_input(owner):
                net = self.pin_net.get((owner, self.single_input(owner)))
            else:
                return None
        return None

    def source_port(self, net):
        """Follow buffers and inverters back from a net to a port."""
        for _ in range(64):
            if net is None or net not in self.drivers:
                return None
            owner, pin = self.drivers[net]
            if owner == "PIN":
                return pin
            single = self.single_input(owner)
            if single is None or self.is_flop(owner):
                return None
            net = self.pin_net.get((owner, single))
        return None

    def next_scan_flops(self, net):
        """Scan inputs reached from a net through buffers and inverters."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.loads.get(current, []):
                if owner == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SCD" and self.is_scan_flop(owner):
                    found.append((owner, pin))
                elif self.single_input(owner) == pin and not self.is_flop(owner):
                    output = [name for name, (direction, _use) in self.master(owner)["pins"].items()
                              if direction == "OUTPUT"][0]
                    queue.append(self.pin_net.get((owner, output)))
        return found

    def first_stage(self, inst, clock, clocks):
        """True for a synchronizer's first stage: constant data, or data from another clock."""
        net = self.pin_net.get((inst, "D"))
        if net is None or net not in self.drivers:
            return True
        owner, _pin = self.drivers[net]
        if owner != "PIN" and not [pin for pin, (direction, use) in self.master(owner)["pins"].items()
                                   if direction == "INPUT" and use == "SIGNAL"]:
            return True
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen or current not in self.drivers:
                continue
            seen.add(current)
            owner, _pin = self.drivers[current]
            if owner == "PIN":
                continue
            if owner in clocks:
                if clocks[owner] != clock:
                    return True
                continue
            for pin, (direction, use) in self.master(owner)["pins"].items():
                if direction == "INPUT" and use == "SIGNAL" and (owner, pin) in self.pin_net:
                    queue.append(self.pin_net[(owner, pin)])
        return False


# Spare modules

def setting_path(value, config):
    """A path setting of the flow, with its make functions of the flow folder resolved."""
    value = value.replace("$(FLOW_DIR)", os.path.dirname(os.path.abspath(config)) + "/")
    match = re.fullmatch(r"\$\(abspath (.*)\)", value)
    path = match.group(1) if match else value
    if "$(" in path:
        raise ParseError(f"cannot resolve the setting {value}")
    return os.path.abspath(path)


def read_spare_plan(path):
    modules = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#") or line.startswith("module,"):
                continue
            fields = line.split(",")
            if len(fields) != 6 or fields[2] not in ("full", "flops") or not re.fullmatch(r"spare_m\d+", fields[0]):
                raise ParseError(f"{path}: cannot read the plan line {line!r}")
            name, clock, kind, x, y, _registers = fields
            if name in modules:
                raise ParseError(f"{path}: module {name} planned twice")
            modules[name] = {"clock": clock, "kind": kind, "x": float(x), "y": float(y)}
    if not modules:
        raise ParseError(f"{path} plans no spare module")
    return modules


def read_mix(value, cells):
    mix = Counter()
    for item in value.split():
        master, count = item.split(":")
        if master not in cells:
            raise ParseError(f"no LEF view of the spare cell {master}")
        mix[master] += int(count)
    if not mix:
        raise ParseError("an empty spare mix")
    return mix


def tied_low_pins(mix, cells):
    return sum(count for master, count in mix.items() for pin, (direction, use) in cells[master]["pins"].items()
               if direction == "INPUT" and use == "SIGNAL" and pin not in UNTIED_PINS)


def block_count(boxes):
    """Number of groups of boxes that touch or overlap one another."""
    groups = list(range(len(boxes)))

    def root(index):
        while groups[index] != index:
            groups[index] = groups[groups[index]]
            index = groups[index]
        return index

    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            a, b = boxes[first], boxes[second]
            if a[0] <= b[2] + 1e-3 and b[0] <= a[2] + 1e-3 and a[1] <= b[3] + 1e-3 and b[1] <= a[3] + 1e-3:
                groups[root(first)] = root(second)
    return len({root(index) for index in range(len(boxes))})


def check_spares(check, arguments, settings, design, cells, netlist, clocks, covered, listed, keepout, macro_boxes, core):
    plan_path = os.environ.get("QREC_SPARE_PLAN") or setting_path(settings["QREC_SPARE_PLAN"], arguments.config)
    print(f"floorplan check: spare plan {plan_path}", flush=True)
    plan = read_spare_plan(plan_path)
    mixes = {"full": read_mix(settings["QREC_SPARE_MODULE"], cells),
             "flops": read_mix(settings["QREC_SPARE_FLOP_MODULE"], cells)}
    fanout = int(settings["QREC_SPARE_TIE_FANOUT"])
    reach = float(settings["QREC_SPARE_REACH"])
    halo = (float(settings["QREC_HALO_SIDE"]), float(settings["QREC_HALO_PIN"]))

    # Expected cells of each kind of module, tie cells included
    expected = {}
    for kind, mix in mixes.items():
        expected[kind] = mix + Counter({"sg13g2_tielo": math.ceil(tied_low_pins(mix, cells) / fanout),
                                        "sg13g2_tiehi": 1})

    # Count the spare cells by module
    members = {}
    strays = []
    for name, component in design["components"].items():
        if not name.startswith("spare_m"):
            continue
        module = name.rsplit("_", 1)[0]
        if module not in plan:
            strays.append(name)
            continue
        members.setdefault(module, []).append(name)
    count_faults = []
    for module, planned in sorted(plan.items()):
        found = Counter(design["components"][name]["master"] for name in members.get(module, []))
        if found != expected[planned["kind"]]:
            short = expected[planned["kind"]] - found
            extra = found - expected[planned["kind"]]
            count_faults.append(f"{module} ({planned['kind']}, {planned['clock']}) lacks "
                                f"{sum(short.values())} and has {sum(extra.values())} cells beyond its mix"
                                + (f" (first missing {sorted(short)[0]})" if short else ""))
    if strays:
        count_faults.append(f"{len(strays)} spare cells of no planned module (first {strays[0]})")
    tie_loads = []
    for names in members.values():
        for name in names:
            master = design["components"][name]["master"]
            if master in ("sg13g2_tielo", "sg13g2_tiehi"):
                pin = "L_LO" if master == "sg13g2_tielo" else "L_HI"
                tie_loads.append((len(netlist.loads.get(netlist.pin_net.get((name, pin)), [])), name))
    crowded = [name for loads, name in tie_loads if loads > fanout]
    if crowded:
        count_faults.append(f"{len(crowded)} tie cells drive more than {fanout} pins (first {crowded[0]})")
    by_master = Counter(design["components"][name]["master"] for names in members.values() for name in names)
    ties = {master: by_master.pop(master, 0) for master in ("sg13g2_tielo", "sg13g2_tiehi")}
    kinds = Counter(planned["kind"] for planned in plan.values())
    check.report("spare_count", not count_faults,
                 f"{sum(by_master.values())} spare cells and {sum(ties.values())} tie cells in {len(members)} of "
                 f"{len(plan)} planned modules ({kinds['full']} full, {kinds['flops']} flops only), "
                 f"{len(count_faults)} faults")
    for line in count_faults[:10]:
        print(f"  {line}")

    # Figures of the spare cells
    def area(master):
        return cells[master]["width"] * cells[master]["height"]

    spare_area = sum(area(master) * count for master, count in by_master.items())
    tie_area = sum(area(master) * count for master, count in ties.items())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print("  spare cells by type: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    print(f"  tie cells: {ties['sg13g2_tielo']} sg13g2_tielo and {ties['sg13g2_tiehi']} sg13g2_tiehi, "
          f"{sum(loads for loads, _name in tie_loads)} pins tied, at most {max(tie_loads, default=(0, ''))[0]} "
          f"on one tie cell")
    print(f"  spare area: {spare_area:.1f} um2 of spare cells, {spare_area + tie_area:.1f} um2 with their tie cells "
          f"({(spare_area + tie_area) / core_area * 100:.2f} points of the core)")
    print(f"  modules: {kinds['full']} full, {kinds['flops']} flops only, "
          f"{sum(1 for planned in plan.values() if planned['clock'] == 'clk_link')} of them on clk_link")

    # Module blocks on legal rows at their planned places
    place_faults = []
    largest = (0.0, None)
    for module, names in sorted(members.items()):
        boxes = [box_of(design["components"][name], cells) for name in names]
        for name, box in zip(names, boxes):
            component = design["components"][name]
            spans = design["row_spans"].get(round(component["y"], 3), [])
            legal = [span for span in spans if span[0] - 1e-3 <= box[0] and box[2] <= span[1] + 1e-3
                     and abs((box[0] - span[0]) / span[3] - round((box[0] - span[0]) / span[3])) < 1e-3
                     and span[2] == component["orient"]]
            if component["status"] != "FIXED":
                place_faults.append(f"{name} is {component['status'] or 'unplaced'}, not FIXED")
            if not legal:
                place_faults.append(f"{name} at ({component['x']:.2f}, {component['y']:.2f}) is on no legal row site")
            if overlaps(box, keepout):
                place_faults.append(f"{name} lies in the keep-out")
            for macro, macro_box in macro_boxes.items():
                if overlaps(box, (macro_box[0] - halo[0], macro_box[1] - halo[1],
                                  macro_box[2] + halo[0], macro_box[3] + halo[1])):
                    place_faults.append(f"{name} lies in the halo of {macro}")
        if block_count(boxes) != 1:
            place_faults.append(f"{module} is split into {block_count(boxes)} blocks")
        middle = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                  (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        distance = abs(middle[0] - plan[module]["x"]) + abs(middle[1] - plan[module]["y"])
        if distance > SPARE_PLACE_REACH:
            place_faults.append(f"{module} lies {distance:.1f} um from its planned place")
        if distance >= largest[0]:
            largest = (distance, module)
    check.report("spare_places", not place_faults and members,
                 f"{len(members)} modules held to one block on legal row sites, FIXED and clear of the keep-out "
                 f"and the macro halos, {len(place_faults)} faults, largest distance of a block's middle from its "
                 f"planned place {largest[0]:.1f} um ({largest[1]}) against {SPARE_PLACE_REACH:.0f} um")
    for line in place_faults[:10]:
        print(f"  {line}")

    # Reach from every register to a spare flop of its own clock
    spare_flops = {}
    for module, names in members.items():
        for name in names:
            if netlist.is_flop(name):
                component = design["components"][name]
                spare_flops.setdefault(plan[module]["clock"], []).append((component["x"], component["y"]))
    # A revision is held to the reach of its base's registers, where the base's
    # chain list is given: an ECO's new flops are placed by their pins.
    source = listed
    if arguments.reach_chains:
        source = {}
        with open(arguments.reach_chains) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                chain, clock, _position, name = line.split()
                source.setdefault(int(chain), []).append((clock, name))
    registers = [(clock, name) for chain in source.values() for clock, name in chain if not name.startswith("spare_m")]
    unknown = [name for _clock, name in registers if name not in design["components"]]
    worst = (0.0, None)
    beyond = 0
    for clock, name in registers:
        if name not in design["components"]:
            continue
        component = design["components"][name]
        distance = min((abs(component["x"] - x) + abs(component["y"] - y) for x, y in spare_flops.get(clock, [])),
                       default=math.inf)
        if distance > reach:
            beyond += 1
        if distance >= worst[0]:
            worst = (distance, name)
    check.report("spare_reach", not beyond and not unknown and registers,
                 f"{len(registers)} registers of the {'base' if arguments.reach_chains else 'chain'} list, worst {worst[0]:.1f} um ({worst[1]}) to a spare flop "
                 f"of its own clock, cell origin to cell origin (Manhattan), {beyond} beyond {reach:.0f} um"
                 + (f", {len(unknown)} not in the layout (first {unknown[0]})" if unknown else ""))

    # Spare flops on a chain and a clock tree of their own clock
    chain_faults = []
    faulty = set()
    flops = [(module, name) for module, names in sorted(members.items()) for name in sorted(names)
             if netlist.is_flop(name)]
    for module, name in flops:
        clock = plan[module]["clock"]
        if name not in covered:
            chain_faults.append(f"{name} is on no chain")
        elif CHAIN_CLOCKS[covered[name]] != clock:
            chain_faults.append(f"{name} of {clock} is on chain {covered[name]} of {CHAIN_CLOCKS[covered[name]]}")
        if clocks.get(name) != clock:
            chain_faults.append(f"{name} of {clock} is clocked from {clocks.get(name)}")
        if chain_faults and chain_faults[-1].startswith(name + " "):
            faulty.add(name)
    check.report("spare_chains", not chain_faults and flops,
                 f"{len(flops)} spare flops, {len(flops) - len(faulty)} on a chain and a clock of their "
                 f"module's own clock")
    for line in chain_faults[:10]:
        print(f"  {line}")


# Checks

class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, ok, detail):
        print(f"check {name}: {'PASS' if ok else 'FAIL'} {detail}", flush=True)
        if not ok:
            self.failures += 1


def macro_roles(components, cells):
    roles = {}
    for name, component in components.items():
        master = component["master"]
        if "_2P_512x32_" in master:
            kind = "fifo"
        elif "_1P_512x64_" in master:
            kind = "record"
        elif "_1P_512x32_" in master and re.search("base", name, re.I):
            kind = "baseline"
        elif "_1P_512x32_" in master and re.search("pulse", name, re.I):
            kind = "pulse"
        else:
            continue
        if kind == "fifo" and re.search("low", name, re.I):
            index = "0"
        elif kind == "fifo" and re.search("high", name, re.I):
            index = "1"
        else:
            match = re.search(r"(\d+)", name)
            if not match:
                raise ParseError(f"macro {name} carries no index")
            index = match.group(1)
        role = kind + index
        if role in roles:
            raise ParseError(f"macros {roles[role]} and {name} both take the role {role}")
        roles[role] = name
    return roles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", help="outline whose settings are read over the config's; "
                        "default QREC_OUTLINE from the environment, else the config's")
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--blockages", help="DEF whose blockages hold the keep-out; default the placed one")
    parser.add_argument("--size", required=True, help="figures of the floorplan sizing")
    parser.add_argument("--chains", required=True, help="chain list of the stitch step")
    parser.add_argument("--reach-chains", help="chain list whose registers the spare reach holds; default --chains")
    parser.add_argument("--gds", help="final GDS, cells merged, whose every layer is held clear of the keep-out")
    parser.add_argument("--layer-names", help="the kit's layer properties; default the kit's KLayout file")
    parser.add_argument("--lef", nargs="*", help="LEF files; default the platform's and the SRAMs'")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    tech_lef = os.path.join(platform, "lef", "sg13g2_tech.lef")
    lefs = arguments.lef or [os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [
        os.path.join(sram, name + ".lef") for name in (
            "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
            "RM_IHPSG13_2P_512x32_c2_bm_bist")]

    print("floorplan check: reading settings, views and layouts", flush=True)
    settings = read_settings(arguments.config, arguments.outline)
    figures = read_figures(arguments.size)
    cells = read_lef(lefs)
    layers = routing_layers(tech_lef)
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    blockages = read_def(arguments.blockages)["blockages"] if arguments.blockages else placed["blockages"]
    for design, path in ((floorplan, arguments.floorplan), (placed, arguments.placed)):
        with open(path) as handle:
            text = handle.read()
        design["port_directions"] = dict(re.findall(r"- (\S+) \+ NET \S+[^;]*?\+ DIRECTION (\w+)", text))
        for name, component in design["components"].items():
            if component["master"] not in cells:
                raise ParseError(f"{path}: no LEF view of {component['master']} ({name})")
    check = Checker()

    # Die shape
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    target_aspect = float(settings["QREC_ASPECT"])
    check.report("die_aspect", abs(aspect / target_aspect - 1) <= ASPECT_TOLERANCE,
                 f"{width:.2f} x {height:.2f} um, {aspect:.4f} against {target_aspect} within {ASPECT_TOLERANCE:.1%}")
    check.report("die_size", abs(width - figures["die_width"]) < 0.01 and abs(height - figures["die_height"]) < 0.01
                 and floorplan["die"] == die,
                 f"placed die equals the sized die {figures['die_width']:.2f} x {figures['die_height']:.2f} um")

    # Utilization after the scan swap, before buffering
    core = (figures["core_llx"], figures["core_lly"], figures["core_urx"], figures["core_ury"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    rows_inside = all(core[0] - 1e-3 <= x and x + length <= core[2] + 1e-3 and core[1] - 1e-3 <= y < core[3]
                      for x, y, length in floorplan["rows"])
    area = sum(cells[c["master"]]["width"] * cells[c["master"]]["height"] for c in floorplan["components"].values())
    utilization = area / core_area
    target = float(settings["QREC_UTILIZATION"])
    check.report("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE and rows_inside,
                 f"{utilization:.2%} of {core_area / 1e6:.3f} mm2 core (keep-out included) against "
                 f"{target:.0%} within {UTILIZATION_TOLERANCE * 100:.1f} points, {len(floorplan['rows'])} rows inside the core")
    floorplan_netlist_flops = [name for name, c in floorplan["components"].items()
                               if "CLK" in cells[c["master"]]["pins"] and "D" in cells[c["master"]]["pins"]
                               and "GATE" not in cells[c["master"]]["pins"]]
    plain = [name for name in floorplan_netlist_flops if "SCD" not in cells[floorplan["components"][name]["master"]]["pins"]]
    check.report("scan_swap", not plain and floorplan_netlist_flops,
                 f"{len(floorplan_netlist_flops)} flops at the floorplan, {len(plain)} without scan"
                 + (f" (first {plain[0]})" if plain else ""))

    # Keep-out
    # The keep-out is set as an absolute size. Its placement blockage must
    # cover it and be no larger than it rounded outwards to the next site and
    # row, from the die's south-east corner.
    keepout_width, keepout_height = (float(value) for value in settings["QREC_KEEPOUT_SIZE"].split())
    keepout = (die[2] - keepout_width, die[1], die[2], die[1] + keepout_height)
    corner_blocks = [box for kind, _layer, box in blockages
                     if kind == "placement" and abs(box[2] - die[2]) < 1e-3 and abs(box[1] - die[1]) < 1e-3]
    sized = [box for box in corner_blocks
             if keepout_width - 1e-3 <= box[2] - box[0] < keepout_width + SITE_WIDTH - 1e-3
             and keepout_height - 1e-3 <= box[3] - box[1] < keepout_height + ROW_HEIGHT - 1e-3]
    reported = (figures["keepout_urx"] - figures["keepout_llx"], figures["keepout_ury"] - figures["keepout_lly"])
    check.report("keepout_size", len(corner_blocks) == 1 and sized
                 and abs(reported[0] - (sized[0][2] - sized[0][0])) < 1e-3
                 and abs(reported[1] - (sized[0][3] - sized[0][1])) < 1e-3,
                 f"{' '.join(f'{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f}' for box in corner_blocks) or 'no'} um "
                 f"placement blockage at the south-east corner, set {keepout_width:.2f} x {keepout_height:.2f} um "
                 f"({keepout_width / width:.1%} of the width by {keepout_height / height:.1%} of the height), "
                 f"sizing report {reported[0]:.2f} x {reported[1]:.2f} um")
    placement_blocked = any(kind == "placement" and contains(box, keepout) for kind, _layer, box in blockages)
    unblocked = [layer for layer in layers
                 if not any(kind == "layer" and name == layer and contains(box, keepout)
                            for kind, name, box in blockages)]
    check.report("keepout_blockages", placement_blocked and not unblocked,
                 f"{keepout[2] - keepout[0]:.2f} x {keepout[3] - keepout[1]:.2f} um at the south-east corner, "
                 f"placement {'blocked' if placement_blocked else 'open'}, "
                 f"{len(layers) - len(unblocked)} of {len(layers)} routing layers blocked"
                 + (f" (open: {' '.join(unblocked)})" if unblocked else ""))
    inside = [name for name, c in placed["components"].items() if c["placed"] and overlaps(box_of(c, cells), keepout)]
    wires = [layer for layer, box in placed["supply_wires"] if overlaps(box, keepout)]
    check.report("keepout_empty", not inside and not wires,
                 f"{len(inside)} cells or macros and {len(wires)} supply wires inside"
                 + (f" (first {inside[0]})" if inside else ""))

    # Every layer of the final GDS clear of the keep-out
    if arguments.gds:
        print(f"floorplan check: reading {arguments.gds}", flush=True)
        corner = (figures["keepout_llx"], figures["keepout_lly"], figures["keepout_urx"], figures["keepout_ury"])
        names = kit_layer_names(arguments.layer_names or os.path.join(
            os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"))
        default = float(settings["QREC_KEEPOUT_CLEARANCE"])
        gaps = keepout_gaps(arguments.gds, corner, die, names, default)
        short = [item for item in gaps if not item[5]]
        nearest = [item for item in gaps if item[3] is not None]
        check.report("keepout_layers", not short and gaps,
                     f"{len(gaps)} layers, {len(nearest)} within {SEARCH_REACH:.0f} um of the keep-out, "
                     f"{len(short)} closer than their clearance ({default:.2f} um unless the layer's spacing is kept)")
        for layer, datatype, name, gap, needed, fits in sorted(nearest, key=lambda item: item[3]):
            where = f"{-gap:.3f} um inside" if gap < 0 else f"{gap:.3f} um outside"
            print(f"  {name} ({layer}/{datatype}) {where}, needs {needed:.2f} um{'' if fits else ', too close'}")

    # Pin sides
    roles = macro_roles(placed["components"], cells)
    macros = {role: placed["components"][name] for role, name in roles.items()}
    middle = (die[0] + die[2]) / 2
    west = [box_of(m, cells) for m in macros.values() if box_of(m, cells)[2] < middle]
    east = [box_of(m, cells) for m in macros.values() if box_of(m, cells)[0] > middle]
    west_edge = max(box[2] for box in west)
    east_edge = min(box[0] for box in east)
    north_half = (die[1] + die[3]) / 2
    north_west_edge = max(box[2] for box in west if box[1] > north_half)
    north_east_edge = min(box[0] for box in east if box[1] > north_half)
    misplaced = []
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        if pin["layer"] not in SIGNAL_LAYERS:
            misplaced.append(f"{name} on {pin['layer']}")
        side = min((pin["y"] - die[1], "south"), (die[3] - pin["y"], "north"),
                   (pin["x"] - die[0], "west"), (die[2] - pin["x"], "east"))[1]
        if SOUTH_PORTS.match(name):
            if side != "south" or not west_edge < pin["x"] < keepout[0]:
                misplaced.append(f"{name} at ({pin['x']:.1f}, {pin['y']:.1f}) not south between {west_edge:.1f} and {keepout[0]:.1f}")
        elif NORTH_PORTS.match(name):
            if side != "north" or not north_west_edge < pin["x"] < north_east_edge:
                misplaced.append(f"{name} at ({pin['x']:.1f}, {pin['y']:.1f}) not north between {north_west_edge:.1f} and {north_east_edge:.1f}")
        else:
            misplaced.append(f"{name} has no side")
    streams = []
    for stream in range(4):
        xs = [pin["x"] for name, pin in placed["pins"].items() if name.startswith(f"ev{stream}_") and pin["x"] is not None]
        streams.append((min(xs), max(xs)) if xs else (0, 0))
    ordered = all(streams[k][1] < streams[k + 1][0] for k in range(3))
    check.report("pin_sides", not misplaced and ordered,
                 f"{len(placed['pins'])} pins, {len(misplaced)} misplaced, streams 0 to 3 "
                 f"{'west to east' if ordered else 'out of order'}")
    for line in misplaced[:10]:
        print(f"  {line}")

    # Macro comb
    faults = []
    expected = set(f"{kind}{index}" for kind in ("record", "baseline", "pulse") for index in range(4)) | {"fifo0", "fifo1"}
    if set(roles) != expected:
        faults.append(f"roles found: {' '.join(sorted(roles))}")
    fingers = [("west", ["record0"], ["record1"]), ("west", ["record2"], ["record3"]),
               ("west", ["pulse0", "baseline0"], ["pulse1", "baseline1"]),
               ("east", ["baseline2", "pulse2"], ["baseline3", "pulse3"]), ("east", ["fifo0"], ["fifo1"])]
    channels = []
    previous_top = {"west": core[1], "east": keepout[3]}
    for stack, lower, upper in fingers:
        if not set(lower + upper) <= set(roles):
            continue
        lower_boxes = [box_of(macros[role], cells) for role in lower]
        upper_boxes = [box_of(macros[role], cells) for role in upper]
        for role in lower:
            if macros[role]["orient"] != "FS" or pin_edge(macros[role], cells) != "north":
                faults.append(f"{role} is {macros[role]['orient']}, its pins do not face north into its channel")
        for role in upper:
            if macros[role]["orient"] != "N" or pin_edge(macros[role], cells) != "south":
                faults.append(f"{role} is {macros[role]['orient']}, its pins do not face south into its channel")
        for box in lower_boxes + upper_boxes:
            if (stack == "west") != (box[2] < middle):
                faults.append(f"a macro of the {stack} finger {lower[0]} lies in the other stack")
        channel = min(box[1] for box in upper_boxes) - max(box[3] for box in lower_boxes)
        shared = min(max(b[2] for b in lower_boxes), max(b[2] for b in upper_boxes)) - \
            max(min(b[0] for b in lower_boxes), min(b[0] for b in upper_boxes))
        channels.append(channel)
        if not CHANNEL_RANGE[0] <= channel <= CHANNEL_RANGE[1] or shared <= 0:
            faults.append(f"finger {lower[0]}/{upper[0]} channel {channel:.1f} um, facing over {shared:.1f} um")
        bottom = min(box[1] for box in lower_boxes)
        if bottom < previous_top[stack] - 1e-3:
            faults.append(f"finger {lower[0]}/{upper[0]} is out of the south to north order")
        previous_top[stack] = max(box[3] for box in upper_boxes)
    site_row = ROW_HEIGHT
    if "fifo1" in macros and core[3] - box_of(macros["fifo1"], cells)[3] > site_row:
        faults.append("the hit FIFO finger is not flush with the north edge")
    if "record0" in macros and box_of(macros["record0"], cells)[0] - core[0] > 1e-3:
        faults.append("the west stack is not flush with the west edge")
    spine = [name for name, c in placed["components"].items()
             if c["master"] in cells and cells[c["master"]]["pin_y"] is not None and "_bm_bist" in c["master"]
             and overlaps(box_of(c, cells), (west_edge, die[1], east_edge, die[3]))]
    if spine:
        faults.append(f"macros in the spine: {' '.join(spine)}")
    check.report("macro_comb", not faults,
                 f"{len(roles)} macros, channels {min(channels, default=0):.1f} to {max(channels, default=0):.1f} um, "
                 f"spine {east_edge - west_edge:.1f} um wide")
    for line in faults:
        print(f"  {line}")

    # Scan chains
    netlist = Netlist(placed, cells)
    scan_flops = [name for name in placed["components"] if netlist.is_scan_flop(name)]
    clocks = {name: netlist.clock_of(name) for name in placed["components"] if netlist.is_flop(name)}
    listed = {}
    with open(arguments.chains) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, clock, _position, name = line.split()
            listed.setdefault(int(chain), []).append((clock, name))
    chain_count = int(settings["QREC_CORE_CHAINS"]) + 1
    covered = {}
    chain_faults = []
    for chain in range(chain_count):
        port_net = [net for net, pins in placed["nets"].items() if ("PIN", f"scan_in[{chain}]") in pins]
        if not port_net:
            chain_faults.append(f"scan_in[{chain}] drives nothing")
            continue
        net = port_net[0]
        members = []
        while True:
            reached = netlist.next_scan_flops(net)
            flops = [owner for owner, pin in reached if owner != "PIN"]
            ports = [pin for owner, pin in reached if owner == "PIN"]
            if len(flops) > 1:
                chain_faults.append(f"chain {chain} forks after {len(members)} flops")
                break
            if not flops:
                if f"scan_out[{chain}]" not in ports:
                    chain_faults.append(f"chain {chain} ends after {len(members)} flops without reaching scan_out[{chain}]")
                break
            flop = flops[0]
            if flop in covered or len(members) > len(scan_flops):
                chain_faults.append(f"chain {chain} meets {flop} a second time")
                break
            covered[flop] = chain
            members.append(flop)
            net = netlist.pin_net.get((flop, "Q"))
        expected_clock = CHAIN_CLOCKS[chain]
        wrong = [name for name in members if clocks.get(name) != expected_clock]
        if wrong:
            chain_faults.append(f"chain {chain} holds {len(wrong)} flops not on {expected_clock} (first {wrong[0]})")
        if members and netlist.first_stage(members[-1], expected_clock, clocks):
            chain_faults.append(f"chain {chain} ends on a synchronizer's first stage {members[-1]}")
        if len(members) != len(listed.get(chain, [])):
            chain_faults.append(f"chain {chain} has {len(members)} flops, the stitch list {len(listed.get(chain, []))}")
        print(f"  chain {chain}: {len(members)} flops on {expected_clock}")
    missing = [name for name in scan_flops if name not in covered]
    if missing:
        chain_faults.append(f"{len(missing)} scan flops on no chain (first {missing[0]})")
    enables = [name for name in scan_flops if netlist.source_port(netlist.pin_net.get((name, "SCE"))) != "scan_en"]
    if enables:
        chain_faults.append(f"{len(enables)} scan enables not driven from scan_en (first {enables[0]})")
    check.report("scan_chains", not chain_faults,
                 f"{chain_count} chains over {len(covered)} of {len(scan_flops)} scan flops")
    for line in chain_faults:
        print(f"  {line}")

    # Spare modules, where the outline plans them
    if "QREC_SPARE_PLAN" in settings:
        macro_boxes = {role: box_of(macro, cells) for role, macro in macros.items()}
        check_spares(check, arguments, settings, placed, cells, netlist, clocks, covered, listed, keepout,
                     macro_boxes, core)

    # Routing layers
    top = settings["MAX_ROUTING_LAYER"]
    bottom = settings["MIN_ROUTING_LAYER"]
    above = sorted(layer for layer in placed["routed_layers"] if layer not in SIGNAL_LAYERS)
    check.report("routing_layers", top == "Metal5" and bottom in SIGNAL_LAYERS and not above,
                 f"signals on {bottom} to {top}" + (f", routed on {' '.join(above)}" if above else ""))

    if check.failures:
        print(f"floorplan check: {check.failures} failed")
        return 1
    print("floorplan check: all passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ParseError, KeyError, ValueError, IndexError, AttributeError) as error:
        print(f"floorplan check: cannot read the inputs: {error}")
        sys.exit(2)
