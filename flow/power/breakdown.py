#!/usr/bin/env python3
# Workload power by class, unit and register group

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLASSES = ("clock", "sequential", "combinational", "macro")
REPORT_FIGURES = {
    "clock": "clock_power_mw",
    "sequential": "sequential_power_mw",
    "combinational": "combinational_power_mw",
    "macro": "macro_power_mw",
}
CLASS_TOLERANCE = 0.001

# Units by instance name prefix. The first match wins, and the rest of the
# name (bit and generate indices folded) names the register inside the unit.
UNITS = [
    (r"u_front\.g_stream\[(\d+)\]\.u_ingress\.", None, "ingress {0}"),
    (r"u_front\.u_reorder\.g_entry\[\d+\]\.u_entry\.", None, "reorder entries"),
    (r"u_front\.u_reorder\.", r"(key_|last_grant)", "reorder key"),
    (r"u_front\.u_reorder\.", None, "reorder release"),
    (r"u_front\.u_time_base\.", None, "time base"),
    (r"u_pipeline\.u_issue\.", r"table_", "in-flight table"),
    (r"u_pipeline\.u_issue\.", None, "issue"),
    (r"u_pipeline\.u_context\.", None, "context stages"),
    (r"u_pipeline\.u_interval\.", None, "interval"),
    (r"u_pipeline\.u_divider\.", None, "divider"),
    (r"u_pipeline\.u_multiplier\.", None, "multiplier"),
    (r"u_pipeline\.u_baseline\.", None, "baseline"),
    (r"u_pipeline\.u_pulse\.", None, "pulse"),
    (r"u_pipeline\.g_bank\[(\d+)\]\.u_bank\.", r"u_\w+\.u_macro", "bank {0} macros"),
    (r"u_pipeline\.g_bank\[(\d+)\]\.u_bank\.", r"\w+_(capture|data|reading)\b", "bank {0} capture"),
    (r"u_pipeline\.g_bank\[(\d+)\]\.u_bank\.", None, "bank {0} pins"),
    (r"u_pipeline\.u_config\.", None, "configuration"),
    (r"u_hit_path\.u_writer\.", None, "hit writer"),
    (r"u_hit_path\.u_fifo\.", r"u_sram_\w+\.u_macro", "hit FIFO macros"),
    (r"u_hit_path\.u_fifo\.", None, "hit FIFO"),
    (r"u_hit_path\.u_free\.", None, "hit free count"),
    (r"u_hit_path\.u_link\.", None, "hit link"),
    (r"u_(core|link)_reset\.", None, "reset synchronizers"),
]
UNITS = [(re.compile(prefix), re.compile(rest) if rest else None, name) for prefix, rest, name in UNITS]


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing input {path}")
    return path


def millis(watts):
    return watts * 1e3


# Read the kit's and the macros' pin directions

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", need(path).read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    cell = None
    owner = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, attribute, value = match.groups()
        if group:
            stack.append(group)
            argument = argument.strip().strip('"')
            if group == "cell":
                cell = cells.setdefault(argument, {"pins": {}, "clock_pins": set(), "gate": False})
            elif group in ("pin", "bus") and cell is not None and stack[-2] == "cell":
                owner = argument
                cell["pins"].setdefault(owner, None)
        elif close:
            if not stack:
                fail(f"{path}: unbalanced braces")
            group = stack.pop()
            if group == "cell":
                cell = None
            elif group in ("pin", "bus") and stack and stack[-1] == "cell":
                owner = None
        elif attribute and cell is not None and stack:
            value = value.strip()
            if stack[-1] in ("pin", "bus") and owner is not None:
                if attribute == "direction" and cell["pins"][owner] is None:
                    cell["pins"][owner] = value
                elif attribute == "clock" and value == "true":
                    cell["clock_pins"].add(owner)
            elif stack[-1] == "cell" and attribute == "clock_gating_integrated_cell":
                cell["gate"] = True
    if stack:
        fail(f"{path}: unbalanced braces")


def liberty_paths(power_script):
    text = need(power_script).read_text()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        fail(f"{power_script}: no list of Liberty files")
    return re.findall(r'"([^"]+)"', match.group(1))


# Read the routed netlist

NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|(\d+'[bhd][0-9a-fA-FxzXZ_]+)|([(){},.;])|(\S)")


def tokens(text):
    for match in NETLIST_TOKEN.finditer(text):
        escaped, word, index, constant, punctuation, other = match.groups()
        if other:
            fail(f"netlist: unexpected character {other!r} at offset {match.start()}")
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif index is not None:
            yield ("index", index.replace(" ", ""))
        elif constant is not None:
            yield ("constant", constant)
        else:
            yield ("punct", punctuation)


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", need(path).read_text(), flags=re.S)
    statements = []
    current = []
    for token in tokens(text):
        current.append(token)
        if token == ("punct", ";"):
            statements.append(current)
            current = []
        elif token == ("name", "endmodule") and len(current) == 1:
            current = []
    if any(token[0] != "punct" for token in current):
        fail("netlist: text after the last statement")

    ports = {}
    buses = {}
    instances = {}
    modules = 0
    for statement in statements:
        kind = statement[0][1]
        if kind == "module":
            modules += 1
            continue
        if kind in ("input", "output", "inout", "wire"):
            width = None
            names = []
            for token in statement[1:-1]:
                if token[0] == "index":
                    width = token[1]
                elif token[0] == "name":
                    names.append(token[1])
                elif token != ("punct", ","):
                    fail(f"netlist: unparsed declaration {statement[:6]}")
            for name in names:
                if width:
                    high, low = (int(value) for value in width.strip("[]").split(":"))
                    buses[name] = (high, low)
                if kind != "wire":
                    ports[name] = kind
            continue
        if len(statement) < 4 or statement[0][0] != "name" or statement[1][0] != "name" or statement[2] != ("punct", "("):
            fail(f"netlist: unparsed statement {' '.join(value for _, value in statement[:8])}")
        cell, name = statement[0][1], statement[1][1]
        connections = {}
        position = 3
        body = statement
        while position < len(body) and body[position] != ("punct", ")"):
            if body[position] == ("punct", ","):
                position += 1
                continue
            if body[position] != ("punct", ".") or body[position + 1][0] != "name" or body[position + 2] != ("punct", "("):
                fail(f"netlist: unparsed connection in {name}")
            pin = body[position + 1][1]
            position += 3
            nets = []
            depth = 0
            while True:
                token = body[position]
                if token == ("punct", "{"):
                    depth += 1
                elif token == ("punct", "}"):
                    depth -= 1
                elif token == ("punct", ")") and depth == 0:
                    break
                elif token[0] in ("name", "constant"):
                    nets.append(token[1])
                elif token[0] == "index":
                    nets[-1] = nets[-1] + token[1]
                elif token != ("punct", ","):
                    fail(f"netlist: unparsed net {token} in {name}.{pin}")
                position += 1
            position += 1
            connections[pin] = nets
        if body[position:] != [("punct", ")"), ("punct", ";")]:
            fail(f"netlist: unparsed end of {name}")
        instances[name] = (cell, connections)
    if modules != 1:
        fail(f"netlist: {modules} modules, expected one flat module")
    return ports, buses, instances


def expand_ports(ports, buses):
    bits = {}
    for name, direction in ports.items():
        if name in buses:
            high, low = buses[name]
            for bit in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{bit}]"] = direction
        else:
            bits[name] = direction
    return bits


# Read sign-off's power, classes and activity

def read_instances(path):
    rows = {}
    with need(path).open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
                fail(f"{path}:{number}: parts do not add up to the total")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_classes(path):
    clock = set()
    sequential = set()
    clocks = {}
    finished = False
    for number, line in enumerate(need(path).read_text().splitlines(), start=1):
        fields = line.split()
        if fields[:2] == ["GROUP", "clock"] and len(fields) == 3:
            clock.add(fields[2])
        elif fields[:2] == ["GROUP", "sequential"] and len(fields) == 3:
            sequential.add(fields[2])
        elif fields[:1] == ["CLOCK"] and len(fields) == 4:
            clocks[fields[1]] = float(fields[2])
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            fail(f"{path}:{number}: unparsed line {line!r}")
    if not finished:
        fail(f"{path}: the class listing did not finish")
    return clock, sequential, clocks


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity_table(path):
    activity = {}
    with need(path).open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["pin", "rate", "duty"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                activity[fields[0]] = (float(fields[1]), float(fields[2]))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not activity:
        fail(f"{path}: no pins")
    return activity


def read_activity(path):
    if Path(path).suffix == ".tsv":
        return read_activity_table(path)
    activity = {}
    trailer = False
    for number, line in enumerate(need(path).read_text().splitlines(), start=1):
        match = ACTIVITY_LINE.match(line)
        if match and not trailer:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line!r}")
        elif line.startswith("foreach {objects setter}"):
            trailer = True
        elif not trailer:
            fail(f"{path}:{number}: unparsed line {line!r}")
    if not trailer:
        fail(f"{path}: no annotation loop at the end, the file may be cut short")
    return activity


def read_report(path):
    try:
        figures = json.loads(need(path).read_text())["figures"]
        return {name: float(figures[key]) for name, key in REPORT_FIGURES.items()} | {"total": float(figures["power_mw"])}
    except (KeyError, ValueError, TypeError) as error:
        fail(f"{path}: no power figures ({error})")


# Name registers and units

def fold(name):
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def unit_of(instance):
    for prefix, rest, template in UNITS:
        match = prefix.match(instance)
        if not match:
            continue
        tail = instance[match.end():]
        if rest and not rest.match(tail):
            continue
        return template.format(*match.groups()), fold(tail)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder of one revision, or the folder of the inputs below")
    parser.add_argument("--netlist", help="routed netlist (default: the sign-off copy)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="", help="run name for the table titles")
    parser.add_argument("--report", help="figures in report.json's form (default: the sign-off report)")
    parser.add_argument("--instances", help="power of each instance (default: the sign-off listing)")
    parser.add_argument("--classes", help="clock and register classes (default: the sign-off listing)")
    parser.add_argument("--activity", help="toggle rates, as activity.tcl or a table pin, rate, duty")
    parser.add_argument("--liberty", action="append", help="Liberty file (default: those of the power check)")
    parser.add_argument("--port-clocks", action="store_true",
                        help="allow registers clocked straight from a clock port, as before the clock tree")
    arguments = parser.parse_args()
    signoff = Path(arguments.signoff)
    netlist_path = Path(arguments.netlist) if arguments.netlist else signoff / "layout" / "final.v"
    out = Path(arguments.out)

    # Read every input
    print(f"power breakdown: reading {signoff}", flush=True)
    report = read_report(arguments.report or signoff / "report.json")
    rows = read_instances(arguments.instances or signoff / "power" / "instances.tsv")
    clock_class, sequential_class, clock_periods = read_classes(arguments.classes or signoff / "power" / "clocks.log")
    activity = read_activity(arguments.activity or signoff / "activity" / "activity.tcl")
    cells = {}
    for path in arguments.liberty or liberty_paths(signoff / "power" / "power.tcl"):
        read_liberty(path, cells)
    print(f"power breakdown: reading {netlist_path}", flush=True)
    ports, buses, instances = read_netlist(netlist_path)
    port_bits = expand_ports(ports, buses)
    print(f"power breakdown: {len(rows)} instances with power, {len(instances)} in the netlist, "
          f"{len(activity)} annotated pins", flush=True)

    # Sort every instance into sign-off's classes
    klass = {}
    for name, (cell, *_values) in rows.items():
        if cell.startswith("RM_"):
            klass[name] = "macro"
        elif name in clock_class:
            klass[name] = "clock"
        elif name in sequential_class:
            klass[name] = "sequential"
        else:
            klass[name] = "combinational"
    totals = defaultdict(float)
    for name, (cell, internal, switching, leakage, total) in rows.items():
        totals[klass[name]] += millis(total)
    print("power breakdown: class totals against the report", flush=True)
    mismatch = []
    for name in CLASSES:
        difference = totals[name] - report[name]
        relative = difference / report[name] if report[name] else float(difference != 0)
        print(f"  {name:14s} {totals[name]:9.4f} mW  report {report[name]:9.4f} mW  difference {difference:+.2e} mW ({relative:+.4%})")
        if abs(relative) > CLASS_TOLERANCE:
            mismatch.append(name)
    whole = sum(totals.values())
    print(f"  {'total':14s} {whole:9.4f} mW  report {report['total']:9.4f} mW  difference {whole - report['total']:+.2e} mW")
    if abs(whole - report["total"]) > CLASS_TOLERANCE * report["total"]:
        mismatch.append("total")
    if mismatch:
        fail(f"class totals differ from the report by over {CLASS_TOLERANCE:.1%}: {', '.join(mismatch)}")

    # Check that the netlist and the power listing hold the same cells
    for name, (cell, _connections) in instances.items():
        if name not in rows:
            fail(f"netlist instance {name} has no power row")
        if rows[name][0] != cell:
            fail(f"instance {name} is {cell} in the netlist and {rows[name][0]} in the power listing")
        if cell not in cells:
            fail(f"no Liberty cell {cell}")
    physical = [name for name in rows if name not in instances]
    for name in physical:
        cell = rows[name][0]
        if cell not in cells or any(direction == "output" for direction in cells[cell]["pins"].values()):
            fail(f"power row {name} ({cell}) is not in the netlist and has an output")

    def direction(cell, pin):
        value = cells[cell]["pins"].get(pin.split("[")[0])
        if value not in ("input", "output", "inout"):
            fail(f"{cell} pin {pin} has no direction")
        return value

    def bus_pins(cell, pin, count):
        if count == 1:
            return [pin]
        return [f"{pin}[{bit}]" for bit in range(count - 1, -1, -1)]

    # Connect drivers and loads
    driver = {}
    loads = defaultdict(list)
    for name, net in ((name, name) for name, kind in port_bits.items() if kind == "input"):
        driver[net] = ("port", name)
    for name, kind in port_bits.items():
        if kind == "output":
            loads[name].append(("port", name))
    for name, (cell, connections) in instances.items():
        for pin, nets in connections.items():
            for bit_pin, net in zip(bus_pins(cell, pin, len(nets)), nets):
                if direction(cell, pin) == "output":
                    if net in driver:
                        fail(f"net {net} has two drivers")
                    driver[net] = (name, bit_pin)
                else:
                    loads[net].append((name, bit_pin))

    def output_nets(name):
        cell, connections = instances[name]
        return [net for pin, nets in connections.items() if direction(cell, pin) == "output" for net in nets]

    def pin_net(name, pin):
        nets = instances[name][1].get(pin)
        return nets[0] if nets and len(nets) == 1 else None

    def rate(name, pin):
        return activity.get(f"{name}.{pin}", (0.0, 0.0))[0]

    # Name each register and its unit
    register_of = {}
    for name in rows:
        if klass[name] in ("sequential", "macro"):
            found = unit_of(name)
            if found is None:
                fail(f"register {name} belongs to no unit")
            register_of[name] = found

    # Walk each clock tree from its port
    clock_ports = [name for name in clock_periods if name in port_bits]
    if len(clock_ports) != len(clock_periods):
        fail(f"clocks without a port: {sorted(set(clock_periods) - set(clock_ports))}")
    level = {}
    parent = {}
    domain = {}
    sink_pins = defaultdict(list)
    register_clock = {}
    for port in clock_ports:
        frontier = [(port, None, 0)]
        while frontier:
            net, source, depth = frontier.pop()
            for name, pin in loads.get(net, []):
                if name == "port":
                    continue
                cell = instances[name][0]
                if klass[name] == "clock" and pin not in ("SCE", "GATE"):
                    if name in level:
                        fail(f"clock cell {name} is reached twice")
                    level[name] = depth + 1
                    parent[name] = source
                    domain[name] = port
                    for out_net in output_nets(name):
                        frontier.append((out_net, name, depth + 1))
                elif klass[name] in ("sequential", "macro") and pin.split("[")[0] in cells[cell]["clock_pins"]:
                    if source is None and not arguments.port_clocks:
                        fail(f"register {name} is clocked straight from the port {port}")
                    sink_pins[source].append((name, pin))
                    register_clock[name] = (source, port, pin)
                elif klass[name] in ("sequential", "macro"):
                    fail(f"clock net {net} reaches the data pin {name}.{pin}")
    unreached = [name for name in rows if klass[name] == "clock" and name not in level]
    if unreached:
        fail(f"{len(unreached)} clock cells not reached from a clock port, for example {unreached[0]}")
    for name in rows:
        if klass[name] == "sequential" and name not in register_clock:
            fail(f"register {name} has no clock from the tree")
    print(f"power breakdown: {len(level)} clock cells on {len(clock_ports)} trees, "
          f"{len(register_clock)} clocked registers and macros", flush=True)

    # Find the gate of each clock cell and the registers behind each gate
    gate_cells = {name for name in level if cells[instances[name][0]]["gate"]}

    def gate_above(name):
        while name is not None:
            if name in gate_cells:
                return name
            name = parent[name]
        return None

    children = defaultdict(list)
    for name, above in parent.items():
        children[above].append(name)

    behind = {}

    def registers_behind(name):
        if name not in behind:
            found = Counter(register_of[sink] for sink, _pin in sink_pins.get(name, []))
            for child in children.get(name, []):
                found.update(registers_behind(child))
            behind[name] = found
        return behind[name]

    for name in level:
        registers_behind(name)

    # Spread each clock cell over the registers it clocks
    # A leaf is a buffer, inverter or gate that clocks registers or macros
    # itself. Leaves and gates go to the registers behind them by sink count,
    # every other cell stays with its tree level.
    share = defaultdict(lambda: defaultdict(float))
    power = {name: tuple(millis(value) for value in rows[name][1:]) for name in rows}

    def spread(name, column, weights):
        count = sum(weights.values())
        for register, weight in weights.items():
            share[register][column] += power[name][3] * weight / count

    trunk = defaultdict(float)
    for name in level:
        if name in gate_cells:
            spread(name, "gate", behind[name])
        elif sink_pins.get(name):
            spread(name, "leaf", behind[name])
        else:
            trunk[(domain[name], level[name])] += power[name][3]

    # Trace each combinational cell forward to the registers it feeds
    # The cell is split evenly between every register (named register of a
    # unit) that its fanout reaches through combinational cells. A gate's
    # enable counts for the registers behind that gate.
    register_index = {}
    register_list = []
    for register in sorted(set(register_of.values())):
        register_index[register] = len(register_list)
        register_list.append(register)
    extra = {}
    for label in ("output ports", "no load", "clock tree", "physical cells"):
        extra[label] = len(register_list)
        register_list.append((label, ""))
    sys.setrecursionlimit(100000)
    reach_memo = {}
    visiting = set()

    def reach_net(net):
        if net in reach_memo:
            return reach_memo[net]
        if net in visiting:
            fail(f"combinational loop through net {net}")
        visiting.add(net)
        mask = 0
        net_loads = loads.get(net, [])
        for name, pin in net_loads:
            if name == "port":
                mask |= 1 << extra["output ports"]
            elif klass[name] == "combinational":
                for out_net in output_nets(name):
                    mask |= reach_net(out_net)
            elif klass[name] in ("sequential", "macro"):
                mask |= 1 << register_index[register_of[name]]
            elif name in gate_cells:
                for register in behind[name]:
                    mask |= 1 << register_index[register]
            else:
                mask |= 1 << extra["clock tree"]
        visiting.discard(net)
        reach_memo[net] = mask
        return mask

    combinational_split = Counter()
    for name in rows:
        if klass[name] != "combinational":
            continue
        if name in instances and output_nets(name):
            mask = 0
            for out_net in output_nets(name):
                mask |= reach_net(out_net)
        else:
            mask = 1 << extra["physical cells"]
        if mask == 0:
            mask = 1 << extra["no load"]
        targets = [register_list[bit] for bit in range(mask.bit_length()) if mask >> bit & 1]
        if name in instances and output_nets(name):
            combinational_split[min(len(targets), 4)] += 1
        for register in targets:
            share[register]["combinational"] += power[name][3] / len(targets)

    # Add each register's own flops and macros
    flop_count = Counter()
    enable_count = Counter()
    clock_rates = defaultdict(list)
    data_rates = defaultdict(list)
    gates_of = defaultdict(Counter)
    for name, register in register_of.items():
        share[register][klass[name]] += power[name][3]
        if klass[name] != "sequential":
            continue
        flop_count[register] += 1
        if "$_DFFE_" in name or "$_SDFFE_" in name:
            enable_count[register] += 1
        source, port, pin = register_clock[name]
        clock_rates[register].append(rate(name, pin) / activity[port][0])
        data_rates[register].append(2 * rate(name, "Q") / activity[port][0])
        gate = gate_above(source)
        gates_of[register][re.sub(r"\.u_cell$", "", gate) if gate else "none"] += 1

    # Check that every milliwatt went somewhere
    placed = sum(sum(columns.values()) for columns in share.values()) + sum(trunk.values())
    if abs(placed - whole) > 1e-6 * whole:
        fail(f"the groups hold {placed:.6f} mW of {whole:.6f} mW")

    out.mkdir(parents=True, exist_ok=True)
    title = f" ({arguments.run})" if arguments.run else ""
    stamp = (f"generated by flow/power/breakdown.py (make power-breakdown) from {signoff}"
             f" and {netlist_path}{title}")
    columns = ("sequential", "gate", "leaf", "combinational", "macro")

    def domain_of(register):
        ports_seen = {register_clock[name][1] for name, found in register_of.items()
                      if found == register and name in register_clock}
        return "/".join(sorted(ports_seen))

    register_domain = defaultdict(set)
    for name, register in register_of.items():
        if name in register_clock:
            register_domain[register].add(register_clock[name][1])

    def describe_gates(counter):
        names = [name for name in counter if name != "none"]
        parts = []
        if counter.get("none"):
            parts.append("none" if not names else f"none ({counter['none']})")
        if len(names) == 1:
            parts.append(names[0])
        elif names:
            parts.append(f"{len(names)} gates ({fold(names[0])})" if len({fold(name) for name in names}) == 1
                         else f"{len(names)} gates")
        return ", ".join(parts)

    def register_row(key, unit, register):
        flops = flop_count[key]
        clock = clock_rates[key]
        data = data_rates[key]
        columns_mw = share[key]
        return {
            "unit": unit,
            "register": register,
            "clock": "/".join(sorted(register_domain[key])),
            "flops": flops,
            "enable_flops": enable_count[key],
            "gate": describe_gates(gates_of[key]) if flops else "",
            "clock_share": sum(clock) / len(clock) if clock else "",
            "data_share_mean": sum(data) / len(data) if data else "",
            "data_share_max": max(data) if data else "",
            "flop_mw": columns_mw["sequential"],
            "gate_mw": columns_mw["gate"],
            "leaf_mw": columns_mw["leaf"],
            "combinational_mw": columns_mw["combinational"],
            "macro_mw": columns_mw["macro"],
            "total_mw": sum(columns_mw[column] for column in columns),
        }

    # Write the register table
    register_rows = [register_row(key, *key) for key in register_list if sum(share[key].values()) or flop_count[key]]
    register_rows.sort(key=lambda row: -row["total_mw"])

    # Write the unit table
    unit_keys = defaultdict(list)
    for key in register_list:
        unit_keys[key[0]].append(key)
    unit_rows = []
    for unit, keys in unit_keys.items():
        flops = sum(flop_count[key] for key in keys)
        clock = [value for key in keys for value in clock_rates[key]]
        data = [value for key in keys for value in data_rates[key]]
        gates = Counter()
        for key in keys:
            gates.update(gates_of[key])
        row = {
            "unit": unit,
            "register": "",
            "clock": "/".join(sorted(set().union(*(register_domain[key] for key in keys)))),
            "flops": flops,
            "enable_flops": sum(enable_count[key] for key in keys),
            "gate": describe_gates(gates) if flops else "",
            "clock_share": sum(clock) / len(clock) if clock else "",
            "data_share_mean": sum(data) / len(data) if data else "",
            "data_share_max": max(data) if data else "",
        }
        for column in columns:
            row[f"{'flop' if column == 'sequential' else column}_mw"] = sum(share[key][column] for key in keys)
        row["total_mw"] = sum(row[f"{'flop' if column == 'sequential' else column}_mw"] for column in columns)
        if row["total_mw"] or flops:
            unit_rows.append(row)
    for (port, depth), value in sorted(trunk.items()):
        unit_rows.append({"unit": f"clock tree {port} level {depth}", "register": "", "clock": port,
                          "flops": 0, "enable_flops": 0, "gate": "", "clock_share": "", "data_share_mean": "",
                          "data_share_max": "", "flop_mw": 0.0, "gate_mw": 0.0, "leaf_mw": value,
                          "combinational_mw": 0.0, "macro_mw": 0.0, "total_mw": value})
    unit_rows.sort(key=lambda row: -row["total_mw"])

    # Write the clock tree by level
    level_rows = []
    by_level = defaultdict(list)
    for name in level:
        by_level[(domain[name], level[name])].append(name)
    for (port, depth), names in sorted(by_level.items()):
        types = Counter(instances[name][0] for name in names)
        type_power = defaultdict(float)
        for name in names:
            type_power[instances[name][0]] += power[name][3]
        level_rows.append({
            "clock": port,
            "level": depth,
            "cells": len(names),
            "gates": sum(name in gate_cells for name in names),
            "leaves": sum(bool(sink_pins.get(name)) and name not in gate_cells for name in names),
            "sinks": sum(len(sink_pins.get(name, [])) for name in names),
            "cell_types": " ".join(f"{cell}:{count}:{type_power[cell]:.4f}" for cell, count in types.most_common()),
            "internal_mw": sum(power[name][0] for name in names),
            "switching_mw": sum(power[name][1] for name in names),
            "leakage_mw": sum(power[name][2] for name in names),
            "total_mw": sum(power[name][3] for name in names),
        })

    # Write each leaf and each gate
    holdoff_registers = re.compile(r"bank \d pins$")
    leaf_rows = []
    for name in sorted(level, key=lambda name: (domain[name], level[name], name)):
        sinks = sink_pins.get(name, [])
        if not sinks or name in gate_cells:
            continue
        units = Counter(register_of[sink][0] for sink, _pin in sinks)
        baseline = sum(1 for sink, _pin in sinks
                       if holdoff_registers.match(register_of[sink][0]) and register_of[sink][1].startswith("baseline_"))
        gate = gate_above(name)
        leaf_rows.append({
            "leaf": name,
            "clock": domain[name],
            "level": level[name],
            "cell": instances[name][0],
            "sinks": len(sinks),
            "baseline_pin_sinks": baseline,
            "gate": re.sub(r"\.u_cell$", "", gate) if gate else "none",
            "units": " ".join(f"{unit}:{count}" for unit, count in units.most_common()),
            "clock_share": rate(name, next(pin for pin in cells[instances[name][0]]["pins"]
                                            if direction(instances[name][0], pin) == "output"))
                           / activity[domain[name]][0],
            "total_mw": power[name][3],
        })
    gate_rows = []
    for name in sorted(gate_cells):
        subtree = []
        stack = list(children.get(name, []))
        while stack:
            child = stack.pop()
            subtree.append(child)
            stack.extend(children.get(child, []))
        registers = behind[name]
        gate_rows.append({
            "gate": re.sub(r"\.u_cell$", "", name),
            "clock": domain[name],
            "level": level[name],
            "cell": instances[name][0],
            "open_share": rate(name, "GCLK") / activity[domain[name]][0],
            "direct_sinks": len(sink_pins.get(name, [])),
            "buffers_behind": len(subtree),
            "flops_behind": sum(registers.values()),
            "gate_mw": power[name][3],
            "buffers_mw": sum(power[child][3] for child in subtree),
        })

    def write_csv(file_name, table):
        path = out / file_name
        with path.open("w", newline="") as handle:
            handle.write(f"# {stamp}\n")
            if not table:
                print(f"power breakdown: wrote {path} (no rows)", flush=True)
                return
            writer = csv.DictWriter(handle, fieldnames=list(table[0]))
            writer.writeheader()
            for row in table:
                writer.writerow({key: f"{value:.6g}" if isinstance(value, float) else value
                                 for key, value in row.items()})
        print(f"power breakdown: wrote {path} ({len(table)} rows)", flush=True)

    class_rows = [{"class": name, "power_mw": totals[name], "report_mw": report[name],
                   "difference_mw": totals[name] - report[name]} for name in CLASSES]
    class_rows.append({"class": "total", "power_mw": whole, "report_mw": report["total"],
                       "difference_mw": whole - report["total"]})
    write_csv("classes.csv", class_rows)
    write_csv("units.csv", unit_rows)
    write_csv("registers.csv", register_rows)
    write_csv("clock_levels.csv", level_rows)
    write_csv("clock_leaves.csv", leaf_rows)
    write_csv("clock_gates.csv", gate_rows)

    # Write the short text tables
    def table(headers, body):
        widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *body)]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
        lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
        return lines + [rule, ""]

    def percent(value):
        return f"{value:.1%}" if value != "" else ""

    text = [f".. This file is {stamp}.", ""]
    heading = f"Workload power by class and unit{title}"
    text += [heading, "=" * len(heading), ""]
    text += ["Classes", "-------", ""]
    text += table(("Class", "Power (mW)", "Report (mW)", "Difference (mW)"),
                  [(row["class"], f"{row['power_mw']:.3f}", f"{row['report_mw']:.3f}", f"{row['difference_mw']:+.1e}")
                   for row in class_rows])
    text += ["Units", "-----", ""]
    text += table(("Unit", "Flops", "Gate", "Clock", "Data mean", "Data max", "Flop", "Gate", "Leaves", "Logic",
                   "Macro", "Total"),
                  [(row["unit"], row["flops"], row["gate"][:40], percent(row["clock_share"]),
                    percent(row["data_share_mean"]), percent(row["data_share_max"]), f"{row['flop_mw']:.3f}",
                    f"{row['gate_mw']:.3f}", f"{row['leaf_mw']:.3f}", f"{row['combinational_mw']:.3f}",
                    f"{row['macro_mw']:.3f}", f"{row['total_mw']:.3f}") for row in unit_rows])
    text += ["Registers", "---------", ""]
    text += table(("Unit", "Register", "Flops", "Enable", "Gate", "Clock", "Data mean", "Data max", "Flop", "Leaves",
                   "Logic", "Total"),
                  [(row["unit"], row["register"], row["flops"], row["enable_flops"], row["gate"][:40],
                    percent(row["clock_share"]), percent(row["data_share_mean"]), percent(row["data_share_max"]),
                    f"{row['flop_mw']:.3f}", f"{row['leaf_mw'] + row['gate_mw']:.3f}",
                    f"{row['combinational_mw']:.3f}", f"{row['total_mw']:.3f}") for row in register_rows[:40]])
    text += ["Clock tree", "----------", ""]
    text += table(("Clock", "Level", "Cells", "Gates", "Leaves", "Sinks", "Internal", "Switching", "Total"),
                  [(row["clock"], row["level"], row["cells"], row["gates"], row["leaves"], row["sinks"],
                    f"{row['internal_mw']:.3f}", f"{row['switching_mw']:.3f}", f"{row['total_mw']:.3f}")
                   for row in level_rows])
    text += table(("Clock", "Level", "Cell", "Cells", "Power (mW)"),
                  [(row["clock"], row["level"], *entry.split(":")[:2], f"{float(entry.split(':')[2]):.3f}")
                   for row in level_rows for entry in row["cell_types"].split()])
    def levels(group):
        low = min(row["level"] for row in group)
        high = max(row["level"] for row in group)
        return str(low) if low == high else f"{low} to {high}"

    kinds = defaultdict(list)
    for row in gate_rows:
        kinds[(row["clock"], fold(row["gate"]))].append(row)
    text += table(("Clock", "Gates", "Count", "Levels", "Open (mean)", "Buffers behind", "Flops behind", "Gates (mW)",
                   "Buffers (mW)"),
                  [(port, kind, len(group), levels(group),
                    percent(sum(row["open_share"] for row in group) / len(group)),
                    sum(row["buffers_behind"] for row in group), sum(row["flops_behind"] for row in group),
                    f"{sum(row['gate_mw'] for row in group):.3f}", f"{sum(row['buffers_mw'] for row in group):.3f}")
                   for (port, kind), group in sorted(kinds.items())])
    histogram = Counter((row["clock"], row["sinks"]) for row in leaf_rows)
    text += table(("Clock", "Sinks per leaf", "Leaves", "With baseline pin registers"),
                  [(port, sinks, count, sum(1 for row in leaf_rows if row["clock"] == port and row["sinks"] == sinks
                                            and row["baseline_pin_sinks"]))
                   for (port, sinks), count in sorted(histogram.items())])
    cell_power = defaultdict(lambda: [0, 0.0])
    for name in level:
        entry = cell_power[(domain[name], instances[name][0])]
        entry[0] += 1
        entry[1] += power[name][3]
    text += table(("Clock", "Cell", "Cells", "Power (mW)"),
                  [(port, cell, count, f"{value:.3f}")
                   for (port, cell), (count, value) in sorted(cell_power.items(), key=lambda item: -item[1][1])])
    (out / "breakdown.rst").write_text("\n".join(text))
    print(f"power breakdown: wrote {out / 'breakdown.rst'}", flush=True)
    print("power breakdown: logic cells by registers reached: "
          + ", ".join(f"{'4 or more' if count == 4 else count}: {number}" for count, number in sorted(combinational_split.items())))
    print("power breakdown: top units")
    for row in unit_rows[:15]:
        print(f"  {row['unit']:32s} {row['total_mw']:7.3f} mW")
    print("power breakdown: PASS")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power breakdown: FAIL {error}", file=sys.stderr)
        sys.exit(1)
