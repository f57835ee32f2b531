#!/usr/bin/env python3
# Port dump check

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"port dump check: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# Read the block's inputs from the netlist's port declarations
def netlist_inputs(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path}: no module {top}")
    inputs = []
    for declaration in re.finditer(r"\binput\s+(?:wire\s+)?(\[[^\]]*\]\s*)?([^;]+);", module.group(1)):
        inputs += [name.strip() for name in declaration.group(2).split(",") if name.strip()]
    if not inputs:
        fail(f"{path}: {top} has no inputs")
    return inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="the block's scope, as top/bench/dut")
    parser.add_argument("--netlist", required=True, help="netlist whose top module gives the inputs")
    parser.add_argument("--top", default="qrec")
    parser.add_argument("--clock", action="append", default=[], help="a clock port that must toggle")
    arguments = parser.parse_args()
    if not Path(arguments.vcd).is_file():
        fail(f"missing {arguments.vcd}")

    # Collect the variables of the scope
    wanted = arguments.scope.split("/")
    scope = []
    codes = {}
    with open(arguments.vcd) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                scope.append(fields[2])
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var" and scope == wanted:
                codes[fields[4]] = fields[3]
            elif fields[0] == "$enddefinitions":
                break

        # Count the changes of each clock
        clocks = {codes[name]: name for name in arguments.clock if name in codes}
        changes = dict.fromkeys(clocks.values(), 0)
        end = 0
        line = ""
        for line in handle:
            if line.startswith("#"):
                end = int(line[1:])
            elif len(line) > 1 and line[0] in "01xz" and line[1:].strip() in clocks:
                changes[clocks[line[1:].strip()]] += 1

    # Refuse a file cut inside a line, which the router would read up to the cut
    if not line.endswith("\n"):
        fail(f"{arguments.vcd}: the last line is cut short ({line.strip()!r})")

    if not codes:
        fail(f"{arguments.vcd}: no variable under the scope {arguments.scope}")
    missing = [name for name in netlist_inputs(arguments.netlist, arguments.top) if name not in codes]
    if missing:
        fail(f"{arguments.vcd}: inputs missing under {arguments.scope}: {', '.join(missing)}")
    for name in arguments.clock:
        if changes.get(name, 0) < 4:
            fail(f"{arguments.vcd}: clock {name} changes {changes.get(name, 0)} times")
    print(f"port dump check: {arguments.vcd}: {len(codes)} ports, "
          + ", ".join(f"{name} {count} changes" for name, count in changes.items())
          + f", ends at {end} time units")
    print("port dump check: PASS")


if __name__ == "__main__":
    main()
