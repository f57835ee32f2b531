#!/usr/bin/env python3
# Constraints for the timing views

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("--output", required=True)
parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_link"])
args = parser.parse_args()

# Drop the port environment, driving cells and loads alike. write_timing_model counts a
# driving cell into every arc that starts at its port, the clocks' into every arc of the
# block, and the chip adds its own drivers and loads to the view's tables.
kept = []
dropped = []
with open(args.sdc) as source:
    for line in source:
        if re.match(r"\s*(set_driving_cell|set_load)\b", line):
            dropped.append(line)
        else:
            kept.append(line)

# Fail where the constraints no longer drive the clock ports, so that a change to them is seen
clock_lines = [line for line in dropped if line.lstrip().startswith("set_driving_cell")
               and all(clock in line for clock in args.clocks)]
if not clock_lines:
    print(f"view sdc: FAIL no set_driving_cell on {' '.join(args.clocks)} in {args.sdc}")
    sys.exit(1)

with open(args.output, "w") as output:
    output.write(f"# Written by flow/handoff/view_sdc.py from {args.sdc}, without the port environment\n")
    output.writelines(kept)
for line in dropped:
    print(f"view sdc: dropped {line.strip()}")
print(f"view sdc: {args.output}, {len(dropped)} lines dropped")
