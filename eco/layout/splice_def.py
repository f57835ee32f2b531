#!/usr/bin/env python3
"""Splice routed nets into a DEF."""

import argparse
import re
import sys

WIRING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_sections(path):
    """Lines of a DEF, with the entries of its VIAS and NETS sections by name."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    sections = {"VIAS": {}, "NETS": {}}
    spans = {}
    section = None
    entry = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["VIAS"], ["NETS"]) and line.rstrip().endswith(";"):
            section = words[0]
            spans[section] = [index, None]
            continue
        if section and words[:2] == ["END", section]:
            spans[section][1] = index
            section = None
            continue
        if section is None:
            continue
        if line.lstrip().startswith("- ") and entry is None:
            entry = [words[1], index]
        if entry is not None and line.rstrip().endswith(";"):
            sections[section][entry[0]] = (entry[1], index)
            entry = None
    return lines, sections, spans


def entry_text(lines, span):
    return "\n".join(lines[span[0]:span[1] + 1])


def pins(text):
    head = WIRING.split(text, maxsplit=1)[0]
    return sorted(PIN.findall(head))


def supply_pins_last(lines):
    """Move the supply pins to the end of the PINS section.

    The DEF writer lists them first, while the base's database holds them
    after the signal pins, and the abstract keeps the database's order."""
    start = next((i for i, line in enumerate(lines) if line.split()[:1] == ["PINS"]), None)
    if start is None:
        return lines
    end = next(i for i in range(start, len(lines)) if lines[i].split()[:2] == ["END", "PINS"])
    entries, entry = [], None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- ") and entry is None:
            entry = []
        if entry is None:
            entries.append([line])
            continue
        entry.append(line)
        if line.rstrip().endswith(";"):
            entries.append(entry)
            entry = None
    supply = [e for e in entries if re.search(r"\+ USE (POWER|GROUND)\b", " ".join(e))]
    signal = [e for e in entries if e not in supply]
    return lines[:start + 1] + [line for e in signal + supply for line in e] + lines[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        print("splice: FAIL no nets listed in %s" % args.nets)
        return 1
    patched, patched_sections, patched_spans = read_sections(args.patched)
    routed, routed_sections, _ = read_sections(args.routed)

    # Check that both files carry each net with the same pins
    faults = []
    for name in names:
        if name not in patched_sections["NETS"]:
            faults.append("%s is not in the patched DEF" % name)
        elif name not in routed_sections["NETS"]:
            faults.append("%s is not in the routed DEF" % name)
        else:
            before = pins(entry_text(patched, patched_sections["NETS"][name]))
            after = pins(entry_text(routed, routed_sections["NETS"][name]))
            if before != after:
                faults.append("%s has other pins in the routed DEF" % name)
    if faults:
        for fault in faults:
            print("splice: FAIL %s" % fault)
        return 1

    # Replace each net's entry, and add the vias that its new wiring names
    # and the patched DEF lacks
    replace = {}
    used_vias = set()
    for name in names:
        text = entry_text(routed, routed_sections["NETS"][name])
        replace[patched_sections["NETS"][name][0]] = (patched_sections["NETS"][name][1], text)
        for words in (line.split() for line in text.split("\n")):
            for word in words:
                if word in routed_sections["VIAS"]:
                    used_vias.add(word)
    new_vias = sorted(via for via in used_vias if via not in patched_sections["VIAS"])
    for via in used_vias - set(new_vias):
        mine = entry_text(patched, patched_sections["VIAS"][via])
        theirs = entry_text(routed, routed_sections["VIAS"][via])
        if mine != theirs:
            print("splice: FAIL via %s differs between the two DEF files" % via)
            return 1

    output = []
    index = 0
    vias_start, vias_end = patched_spans.get("VIAS", (None, None))
    while index < len(patched):
        line = patched[index]
        if index == vias_start and new_vias:
            count = len(patched_sections["VIAS"]) + len(new_vias)
            output.append("VIAS %d ;" % count)
        elif index == vias_end and new_vias:
            output.extend(entry_text(routed, routed_sections["VIAS"][via]) for via in new_vias)
            output.append(line)
        elif index in replace:
            end, text = replace[index]
            output.append(text)
            index = end
        else:
            output.append(line)
        index += 1
    if new_vias and vias_start is None:
        print("splice: FAIL the routed nets use vias of their own and the patched DEF has no VIAS section")
        return 1

    output = supply_pins_last(output)
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print("splice: %d nets spliced, %d vias added, written to %s" % (len(names), len(new_vias), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
