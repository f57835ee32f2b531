#!/usr/bin/env python3
"""Except list of the holdoff revision's frozen check, from the ECO stage's report"""

import argparse
import re
import sys
import tomllib

CONFIG = "signoff/qrec_holdoff.toml"
CHANGES = "build/flow/reports/ihp-sg13g2/qrec/holdoff/eco_changes.txt"
HEADER = "  # written by make holdoff-frozen-list from the ECO stage's eco_changes.txt"
GROUPS = (("new_flop", "new flops, which join existing clock leaves"),
          ("removed", "cells that the change leaves with no load, removed"))


def read_changes(path):
    changes = {kind: [] for kind, _label in GROUPS}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            kind, name = line.split(None, 1)
            if kind in changes:
                changes[kind].append(name.strip())
    return changes


def except_block(changes):
    lines = ["except = [", HEADER]
    for kind, label in GROUPS:
        lines.append(f"  # {label}")
        lines.extend(f'  "{name}",' for name in sorted(changes[kind]))
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", default=CHANGES, help="eco_changes.txt of the ECO stage")
    parser.add_argument("--config", default=CONFIG, help="the revision's sign-off configuration")
    parser.add_argument("--write", action="store_true", help="write the list into the configuration")
    arguments = parser.parse_args()

    changes = read_changes(arguments.changes)
    expected = [name for kind, _label in GROUPS for name in changes[kind]]
    if not expected:
        print(f"check holdoff_frozen_list: FAIL {arguments.changes} lists no change")
        return 1

    with open(arguments.config) as handle:
        text = handle.read()
    if arguments.write:
        block = re.compile(r"^except = \[.*?^\]", re.S | re.M)
        text, count = block.subn(lambda _match: except_block(changes), text)
        if count != 1:
            print(f"frozen list: {arguments.config} holds {count} except lists, not one")
            return 2
        with open(arguments.config, "w") as handle:
            handle.write(text)
        print(f"frozen list: {len(expected)} names written to {arguments.config}")
        return 0

    listed = tomllib.loads(text).get("frozen", {}).get("except", [])
    missing = sorted(set(expected) - set(listed))
    extra = sorted(set(listed) - set(expected))
    twice = sorted(name for name in set(listed) if listed.count(name) > 1)
    ok = not missing and not extra and not twice
    print(f"check holdoff_frozen_list: {'PASS' if ok else 'FAIL'} {len(listed)} names in {arguments.config}, "
          f"{len(expected)} in {arguments.changes} ({len(changes['new_flop'])} new flops, "
          f"{len(changes['removed'])} removed cells), {len(missing)} missing, {len(extra)} not reported, "
          f"{len(twice)} twice")
    for name in missing[:10]:
        print(f"  missing: {name}")
    for name in extra[:10]:
        print(f"  not reported: {name}")
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"check holdoff_frozen_list: FAIL cannot read the inputs: {error}")
        sys.exit(2)
