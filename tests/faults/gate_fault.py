#!/usr/bin/env python3
"""Planted gate-level faults for the scan and reset checks"""

import argparse
import os
import re
import sys

RESULTS = "build/flow/results/ihp-sg13g2/qrec/base"
REPORTS = "build/flow/reports/ihp-sg13g2/qrec/base"


class FaultError(Exception):
    pass


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w$]", name) else name


def find_instance(text, name):
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped(name)) + r"\s*\(.*?\);", text, re.M | re.S)
    if not match:
        raise FaultError(f"instance {name} is not in the netlist")
    return match


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", statement)
    if not match:
        raise FaultError(f"pin {pin} is not connected in '{statement[:80]}'")
    return match


def set_pin(text, name, pin, net):
    instance = find_instance(text, name)
    statement = instance.group(0)
    old = pin_net(statement, pin)
    statement = statement[:old.start(1)] + net + statement[old.end(1):]
    return text[:instance.start()] + statement + text[instance.end():]


def tie_net(text, cell, pin):
    match = re.search(r"^\s*" + cell + r"\s+\S+\s*\(\s*\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", text, re.M)
    if not match:
        raise FaultError(f"no {cell} in the netlist")
    return match.group(1)


def scan_swap(text, chains, chain, position, distance):
    names = []
    with open(chains) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == str(chain):
                names.append(fields[3].replace("\\", ""))
    if position + distance >= len(names):
        raise FaultError(f"chain {chain} has {len(names)} flops, too few for positions {position} and "
                         f"{position + distance}")
    first, second = names[position], names[position + distance]
    first_net = pin_net(find_instance(text, first).group(0), "SCD").group(1)
    second_net = pin_net(find_instance(text, second).group(0), "SCD").group(1)
    text = set_pin(text, first, "SCD", second_net)
    text = set_pin(text, second, "SCD", first_net)
    return text, (f"scan inputs of chain {chain} positions {position} and {position + distance} swapped "
                  f"({first}, {second})")


def test_enable(text):
    gates = re.findall(r"^\s*sg13g2_slgcp_1\s+(\\\S+\s|\w+)\s*\(.*?\.GCLK\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)",
                       text, re.M | re.S)
    if not gates:
        raise FaultError("no clock gate in the netlist")

    # Take the gate that clocks the most flops
    loads = {}
    for net in re.findall(r"\.CLK\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", text):
        loads[net.strip()] = loads.get(net.strip(), 0) + 1
    name, clock = max(gates, key=lambda gate: loads.get(gate[1].strip(), 0))
    name = name.strip().lstrip("\\")
    low = tie_net(text, "sg13g2_tielo", "L_LO")
    text = set_pin(text, name, "SCE", low)
    return text, f"test enable of clock gate {name} ({loads.get(clock.strip(), 0)} clock pins) tied low"


def reset_cut(text, flop):
    statement = find_instance(text, flop).group(0)
    if "RESET_B" not in statement:
        raise FaultError(f"{flop} has no reset pin")
    high = tie_net(text, "sg13g2_tiehi", "L_HI")
    text = set_pin(text, flop, "RESET_B", high)
    return text, f"reset of {flop} tied high"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["scan_swap", "test_enable", "reset_cut"])
    parser.add_argument("--input", default=f"{RESULTS}/3_place.v", help="gate netlist to copy")
    parser.add_argument("--chains", default=f"{REPORTS}/3_scan_chains.rpt", help="chain report, for scan_swap")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--distance", type=int, default=10)
    parser.add_argument("--flop", default="u_pipeline.u_issue.sweep_active$_DFFE_PN1P_",
                        help="flop that loses its reset, for reset_cut")
    parser.add_argument("--output", help="damaged copy, build/gate/faults/FAULT.v unless given")
    arguments = parser.parse_args()
    output = arguments.output or f"build/gate/faults/{arguments.fault}.v"

    try:
        with open(arguments.input) as handle:
            text = handle.read()
        if arguments.fault == "scan_swap":
            text, message = scan_swap(text, arguments.chains, arguments.chain, arguments.position, arguments.distance)
        elif arguments.fault == "test_enable":
            text, message = test_enable(text)
        else:
            text, message = reset_cut(text, arguments.flop)
    except (FaultError, OSError) as error:
        print(f"gate fault: could not plant {arguments.fault}: {error}")
        return 2

    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write(text)
    print(f"gate fault: {message}, written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
