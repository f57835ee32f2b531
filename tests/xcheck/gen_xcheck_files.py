#!/usr/bin/env python3
"""Cell models and file list for the four-state reset check"""

import argparse
import os
import re
import sys

# Clock-to-output delay given to every flip-flop model, in ns
FLOP_DELAY = 0.1


def read_netlist_cells(path, top):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    keywords = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
    cells = set()
    for statement in module.group(1).split(";"):
        instance = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if instance and instance.group(1) not in keywords:
            cells.add(instance.group(1))
    if not cells:
        raise ValueError(f"{path}: no cell instances in {top}")
    return cells


def delayed_flops(text):
    # Delay every flop's Q by FLOP_DELAY. The kit's flops change Q in the time
    # step of their clock edge, and a flop behind a clock buffer or gate would
    # otherwise take its neighbour's new value.
    count = 0

    def delay_outputs(match):
        nonlocal count
        body = match.group(0)
        if "ihp_dff" not in body:
            return body
        count += 1
        return re.sub(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", rf"buf #({FLOP_DELAY}) (\1,", body)

    text = re.sub(r"\bmodule\s+\w+.*?\bendmodule\b", delay_outputs, text, flags=re.S)
    return text, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate netlist")
    parser.add_argument("--cells", required=True, help="the kit's standard cell Verilog")
    parser.add_argument("--primitives", required=True, help="the kit's primitives for those cells")
    parser.add_argument("--macros", nargs="+", required=True, help="macro models, read as they are")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench sources")
    parser.add_argument("--top", default="qrec")
    parser.add_argument("--out", required=True, help="folder for the models and file list")
    arguments = parser.parse_args()

    inputs = [arguments.netlist, arguments.cells, arguments.primitives] + arguments.macros + arguments.bench
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"xcheck files: missing {', '.join(missing)}")
        return 1
    os.makedirs(arguments.out, exist_ok=True)

    # Copy the cell models with delayed flop outputs
    with open(arguments.cells) as handle:
        text = handle.read()
    text, flops = delayed_flops(text)
    cells = os.path.join(arguments.out, "cells.v")
    with open(cells, "w") as handle:
        handle.write(text)

    # See that every cell of the netlist has a model
    try:
        used = read_netlist_cells(arguments.netlist, arguments.top)
    except ValueError as error:
        print(f"xcheck files: {error}")
        return 1
    modeled = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    for path in arguments.macros:
        with open(path) as handle:
            modeled |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    unmodeled = sorted(used - modeled)
    if unmodeled:
        print(f"xcheck files: no model for {', '.join(unmodeled)}")
        return 1

    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as handle:
        for path in [arguments.primitives, cells] + arguments.macros + [arguments.netlist] + arguments.bench:
            handle.write(os.path.abspath(path) + "\n")
    print(f"xcheck files: {len(used)} cell kinds in {arguments.netlist}, {flops} flop models "
          f"delayed by {FLOP_DELAY} ns, file list {file_list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
