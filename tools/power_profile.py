#!/usr/bin/env python3
# Router power reports into breakdown inputs

import argparse
import json
import re
import sys
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
FIGURES = {
    "Sequential": "sequential_power_mw",
    "Combinational": "combinational_power_mw",
    "Clock": "clock_power_mw",
    "Macro": "macro_power_mw",
    "Pad": "pad_power_mw",
    "Total": "power_mw",
}
NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def read(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty report {path}")
    return path.read_text()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: unparsed number {text!r}")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# Read the profile's summary lines

def read_profile(path, glitch):
    text = read(path)
    profile = {}

    played = re.search(rf"^Played (\d+) cycles of clock (\S+) from (\d+) starts", text, re.M)
    if not played:
        fail(f"{path}: no line of played cycles")
    profile["cycles"] = int(played.group(1))
    profile["cycle_clock"] = played.group(2)
    profile["starts"] = int(played.group(3))

    rises = re.search(r"^Rises of each clock in a stream: (.*)$", text, re.M)
    if not rises:
        fail(f"{path}: no line of clock rises")
    profile["rises"] = {}
    for item in rises.group(1).split(","):
        fields = item.split()
        if len(fields) != 2:
            fail(f"{path}: unparsed clock rises {item!r}")
        profile["rises"][fields[0]] = int(number(fields[1], path))
    for clock in ("clk_core", "clk_link"):
        if profile["rises"].get(clock, 0) <= 0:
            fail(f"{path}: clock {clock} never rises in the test")

    power = re.search(rf"^report_power:\s+({NUMBER}) W on these activities", text, re.M)
    if not power:
        fail(f"{path}: no power line")
    profile["power_w"] = number(power.group(1), path)

    energy = re.search(rf"^Energy:\s+({NUMBER}) J in ({NUMBER}) s: (.*); of all, glitches ({NUMBER})%, "
                       rf"ports' nets ({NUMBER})%", text, re.M)
    if not energy:
        fail(f"{path}: no energy line")
    profile["energy_j"] = number(energy.group(1), path)
    profile["seconds"] = number(energy.group(2), path)
    profile["glitch_share"] = number(energy.group(4), path) / 100

    delays = re.search(r"^With delays: (\d+) of (\d+) edges of clocks, (\d+) moves at gates", text, re.M)
    if glitch:
        if not delays:
            fail(f"{path}: no line of edges played with delays")
        profile["edges_with_delays"] = int(delays.group(1))
        profile["edges"] = int(delays.group(2))
        profile["moves_at_gates"] = int(delays.group(3))
        if profile["edges_with_delays"] <= 0:
            fail(f"{path}: no edge played with delays")
    elif delays:
        fail(f"{path}: edges played with delays in a run without glitches")

    unfunctional = re.search(r"^Outputs with no function: (\d+)\. They move at random, (" + NUMBER + r") times a cycle",
                             text, re.M)
    if unfunctional:
        profile["outputs_without_function"] = int(unfunctional.group(1))
        profile["random_output_rate"] = number(unfunctional.group(2), path)
    return profile


# Read the power by group

def read_groups(path):
    text = read(path)
    groups = {}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS:
            if len(fields) < 5:
                fail(f"{path}: unparsed group line {line!r}")
            groups[fields[0]] = [number(value, path) for value in fields[1:5]]
    missing = [name for name in GROUPS if name not in groups]
    if missing:
        fail(f"{path}: no line for {', '.join(missing)}")
    parts = sum(groups[name][3] for name in GROUPS[:-1])
    if abs(parts - groups["Total"][3]) > 1e-4 * max(groups["Total"][3], 1e-12):
        fail(f"{path}: groups add up to {parts:.6e} W, the total is {groups['Total'][3]:.6e} W")
    return groups


# Read the power of each instance

INSTANCE_ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)\s*$")


def read_instances(path, masters):
    rows = {}
    header = False
    for number_, line in enumerate(read(path).splitlines(), start=1):
        if not header:
            header = line.startswith("---")
            continue
        if not line.strip():
            continue
        match = INSTANCE_ROW.match(line)
        if not match:
            fail(f"{path}:{number_}: unparsed line {line.strip()!r}")
        values = [number(value, f"{path}:{number_}") for value in match.groups()[:4]]
        if abs(sum(values[:3]) - values[3]) > 1e-5 * abs(values[3]) + 1e-12:
            fail(f"{path}:{number_}: parts do not add up to the total")
        rows[plain(match.group(5))] = values
    if not header:
        fail(f"{path}: no table")
    missing = [name for name in masters if name not in rows]
    if missing:
        fail(f"{path}: {len(missing)} cells have no row, for example {missing[0]}")
    extra = [name for name in rows if name not in masters]
    if extra:
        fail(f"{path}: {len(extra)} rows name no cell, for example {extra[0]}")
    return rows


def read_masters(path):
    masters = {}
    for number_, line in enumerate(read(path).splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path}:{number_}: unparsed line {line!r}")
        masters[plain(fields[0])] = fields[1]
    return masters


def convert_activity(source, target):
    count = 0
    with open(source) as handle, open(target, "w") as out:
        if handle.readline().rstrip("\n") != "pin\trate\tduty":
            fail(f"{source}: unexpected header")
        out.write("pin\trate\tduty\n")
        for number_, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{source}:{number_}: unparsed line {line.strip()!r}")
            if fields[1] == "" and fields[2] == "":
                continue
            name = plain(fields[0])
            if "/" in name:
                instance, pin = name.rsplit("/", 1)
                name = f"{instance}.{pin}"
            rate = number(fields[1], f"{source}:{number_}")
            duty = number(fields[2], f"{source}:{number_}")
            out.write(f"{name}\t{rate:.6g}\t{duty:.6g}\n")
            count += 1
    if count == 0:
        fail(f"{source}: no pin with an activity")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of one router power run")
    parser.add_argument("--glitch", action="store_true", help="the run played edges with delays")
    arguments = parser.parse_args()
    run = Path(arguments.run)

    # Check and read every report of the run
    profile = read_profile(run / "profile.rpt", arguments.glitch)
    groups = read_groups(run / "groups.rpt")
    masters = read_masters(run / "cells.tsv")
    rows = read_instances(run / "instances.rpt", masters)
    classes = read(run / "classes.log")
    if not classes.rstrip().endswith("SCRIPT FINISHED"):
        fail(f"{run / 'classes.log'}: the listing did not finish")
    if abs(groups["Total"][3] - profile["power_w"]) > 0.01 * profile["power_w"]:
        fail(f"group total {groups['Total'][3]:.4e} W differs from the profile's {profile['power_w']:.4e} W")

    # Write the inputs of the breakdown
    inputs = run / "inputs"
    inputs.mkdir(exist_ok=True)
    figures = {FIGURES[name]: groups[name][3] * 1e3 for name in GROUPS}
    figures |= {"internal_power_mw": groups["Total"][0] * 1e3, "switching_power_mw": groups["Total"][1] * 1e3,
                "leakage_power_mw": groups["Total"][2] * 1e3}
    (inputs / "report.json").write_text(json.dumps({"figures": figures, "profile": profile}, indent=1) + "\n")
    with (inputs / "instances.tsv").open("w") as handle:
        handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, (internal, switching, leakage, total) in rows.items():
            handle.write(f"{name}\t{masters[name]}\t{internal!r}\t{switching!r}\t{leakage!r}\t"
                         f"{internal + switching + leakage!r}\n")
    pins = convert_activity(run / "activity.tsv", inputs / "activity.tsv")

    shown = {key: value for key, value in profile.items() if key != "rises"}
    print(f"power profile: {run}: {figures['power_mw']:.3f} mW, {len(rows)} instances, {pins} pins, {shown}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"power profile: FAIL {error}", file=sys.stderr)
        sys.exit(1)
