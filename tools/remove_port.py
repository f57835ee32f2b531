#!/usr/bin/env python3
"""Netlist copy without one top-level output"""

import re
import sys


def main():
    source, target, top, port = sys.argv[1:5]
    text = open(source).read()

    # Find the top module's header
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_port: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_port: {top} has no port {port}")

    # Drop the port from the header and declare it as a wire
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"remove_port: no output declaration of {port} in {source}")

    open(target, "w").write(text)
    print(f"remove_port: {target} is {source} without the output {port}")


main()
