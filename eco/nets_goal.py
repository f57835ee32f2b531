#!/usr/bin/env python3
"""Goal on rerouted nets against the ECO stage's list"""

import argparse
import re
import sys

GOAL = re.compile(r'(\[\[goal\]\]\s*\nfigure = "nets_rerouted"\s*\nmax = )(\d+)')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, help="the stage's list of rerouted nets")
    parser.add_argument("--config", required=True, help="sign-off configuration with the goal")
    parser.add_argument("--write", action="store_true", help="write the count into the configuration")
    arguments = parser.parse_args()

    try:
        names = [line.strip() for line in open(arguments.nets) if line.strip() and not line.startswith("#")]
        text = open(arguments.config).read()
    except OSError as error:
        print(f"check mask_nets_goal: FAIL {error}")
        return 1
    if len(set(names)) != len(names):
        print(f"check mask_nets_goal: FAIL {arguments.nets} names a net twice")
        return 1
    matches = GOAL.findall(text)
    if len(matches) != 1:
        print(f"check mask_nets_goal: FAIL {len(matches)} nets_rerouted goals in {arguments.config}, not one")
        return 1

    count = len(names)
    if arguments.write:
        open(arguments.config, "w").write(GOAL.sub(lambda match: match.group(1) + str(count), text))
        print(f"mask nets goal: nets_rerouted at most {count} written to {arguments.config}")
        return 0
    goal = int(matches[0][1])
    if goal != count:
        print(f"check mask_nets_goal: FAIL the goal allows {goal} rerouted nets, the stage lists {count}")
        return 1
    print(f"check mask_nets_goal: PASS the goal allows {goal} rerouted nets, as many as the stage lists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
