#!/usr/bin/env python3
# Reorder window power with and without glitches, by layout and stage

import argparse
import csv
import json
import sys
from pathlib import Path

WINDOW_UNITS = ("reorder entries", "reorder key", "reorder release")

# Registers fed by the head select and the release and threshold compares
SELECT_REGISTERS = {
    ("reorder entries", None),
    ("reorder release", "head_q"),
    ("reorder release", "release_ok_q"),
    ("reorder release", "ord_time_q"),
    ("reorder release", "ord_pixel_q"),
    ("reorder release", "ord_late_q"),
    ("reorder release", "late_event_q"),
    ("reorder release", "released_max_q"),
    ("reorder release", "has_released_q"),
    ("reorder release", "threshold_q"),
    ("reorder release", "has_threshold_q"),
}

COLUMNS = ("flop_mw", "gate_mw", "leaf_mw", "combinational_mw", "macro_mw", "total_mw")


class TableError(Exception):
    pass


def fail(message):
    raise TableError(message)


def read_csv(path):
    if not path.is_file():
        fail(f"missing input {path}")
    with path.open() as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def value(row, column, path):
    try:
        return float(row[column] or 0.0)
    except (KeyError, ValueError):
        fail(f"{path}: unparsed {column} in {row.get('unit')} {row.get('register')}")


# Read one run's groups

def read_run(folder):
    units_path = folder / "breakdown" / "units.csv"
    registers_path = folder / "breakdown" / "registers.csv"
    report_path = folder / "inputs" / "report.json"
    if not report_path.is_file():
        fail(f"missing input {report_path}")
    report = json.loads(report_path.read_text())
    units = {row["unit"]: {column: value(row, column, units_path) for column in COLUMNS}
             for row in read_csv(units_path)}
    missing = [unit for unit in WINDOW_UNITS if unit not in units]
    if missing:
        fail(f"{units_path}: no row for {', '.join(missing)}")
    registers = {(row["unit"], row["register"]): {column: value(row, column, registers_path) for column in COLUMNS}
                 for row in read_csv(registers_path)}
    window = {column: sum(units[unit][column] for unit in WINDOW_UNITS) for column in COLUMNS}
    select = {column: sum(columns[column] for (unit, register), columns in registers.items()
                          if (unit, None) in SELECT_REGISTERS or (unit, register) in SELECT_REGISTERS)
              for column in COLUMNS}
    return {
        "block": report["figures"]["power_mw"],
        "profile": report.get("profile", {}),
        "units": units,
        "window": window,
        "select": select,
        "registers": registers,
    }


def table(headers, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="power runs of the layout before the change")
    parser.add_argument("--after", required=True, help="power runs of the layout after the change")
    parser.add_argument("--names", default="before,after", help="the two layouts' names")
    parser.add_argument("--stages", default="final", help="stages to compare, by the runs' folder names")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    before_name, after_name = arguments.names.split(",")
    stages = arguments.stages.split(",")
    layouts = {before_name: Path(arguments.before), after_name: Path(arguments.after)}

    # Read every run that the stages name
    runs = {}
    for name, folder in layouts.items():
        for stage in stages:
            runs[(name, stage, "zero")] = read_run(folder / f"{stage}-zero")
        if "final" in stages:
            runs[(name, "final", "glitch")] = read_run(folder / "final-glitch")
    print(f"glitch tables: read {len(runs)} runs", flush=True)

    text = []
    rows_out = []

    def line(name, stage, mode, group, columns):
        rows_out.append({"layout": name, "stage": stage, "activity": mode, "group": group,
                         **{column: f"{columns[column]:.6g}" for column in COLUMNS}})

    for (name, stage, mode), run in runs.items():
        for unit in WINDOW_UNITS:
            line(name, stage, mode, unit, run["units"][unit])
        line(name, stage, mode, "reorder window", run["window"])
        line(name, stage, mode, "select and compare registers", run["select"])
        line(name, stage, mode, "block", {column: run["block"] if column == "total_mw" else 0.0 for column in COLUMNS})

    # Task 1: routed layouts with and without glitches
    if "final" in stages:
        headers = ("Group", f"{before_name} zero", f"{before_name} glitch", f"{after_name} zero",
                   f"{after_name} glitch", "Saving zero", "Saving glitch")
        body = []
        groups = [(unit, lambda run, unit=unit: run["units"][unit]["total_mw"]) for unit in WINDOW_UNITS]
        groups += [("reorder window", lambda run: run["window"]["total_mw"]),
                   ("block", lambda run: run["block"])]
        for group, pick in groups:
            figures = [pick(runs[(name, "final", mode)]) for name in layouts for mode in ("zero", "glitch")]
            body.append((group, *(f"{figure:.3f}" for figure in figures),
                         f"{figures[0] - figures[2]:.3f}", f"{figures[1] - figures[3]:.3f}"))
        text += ["Routed layouts, zero delay and with glitches (mW)", ""] + table(headers, body)

        headers = ("Layout", "Part", "Zero", "Glitch", "Glitch part")
        body = []
        for name in layouts:
            for label, column in (("logic", "combinational_mw"), ("flops", "flop_mw"), ("all", "total_mw")):
                zero = runs[(name, "final", "zero")]["select"][column]
                glitch = runs[(name, "final", "glitch")]["select"][column]
                body.append((name, label, f"{zero:.4f}", f"{glitch:.4f}", f"{glitch - zero:+.4f}"))
        text += ["Select and compare registers: entries, head, release, output and threshold (mW)", ""]
        text += table(headers, body)

        headers = ("Layout", "Unit", "Register", "Logic zero", "Logic glitch", "Flops zero", "Flops glitch")
        body = []
        for name in layouts:
            zero = runs[(name, "final", "zero")]["registers"]
            glitch = runs[(name, "final", "glitch")]["registers"]
            keys = sorted((key for key in zero if key[0] in WINDOW_UNITS),
                          key=lambda key: -(glitch.get(key, zero[key])["combinational_mw"]))
            for key in keys:
                body.append((name, *key, f"{zero[key]['combinational_mw']:.4f}",
                             f"{glitch.get(key, zero[key])['combinational_mw']:.4f}",
                             f"{zero[key]['flop_mw']:.4f}", f"{glitch.get(key, zero[key])['flop_mw']:.4f}"))
        text += ["Reorder window registers, logic and flops that feed them (mW)", ""] + table(headers, body)

    # Task 2: own estimate by stage
    headers = ("Stage", f"{before_name} window", f"{after_name} window", "Window saving",
               f"{before_name} block", f"{after_name} block", "Block saving")
    body = []
    for stage in stages:
        before = runs[(before_name, stage, "zero")]
        after = runs[(after_name, stage, "zero")]
        body.append((stage, f"{before['window']['total_mw']:.3f}", f"{after['window']['total_mw']:.3f}",
                     f"{before['window']['total_mw'] - after['window']['total_mw']:.3f}",
                     f"{before['block']:.3f}", f"{after['block']:.3f}", f"{before['block'] - after['block']:.3f}"))
    text += ["Zero-delay estimate by stage (mW)", ""] + table(headers, body)

    headers = ("Layout", "Stage", "Activity", "Cycles", "Edges with delays", "Glitch share of energy", "Block (mW)")
    body = [(name, stage, mode, run["profile"].get("cycles", ""),
             f"{run['profile']['edges_with_delays']} of {run['profile']['edges']}" if mode == "glitch" else "",
             f"{run['profile'].get('glitch_share', 0.0):.1%}", f"{run['block']:.3f}")
            for (name, stage, mode), run in runs.items()]
    text += ["Runs", ""] + table(headers, body)

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    stamp = f"generated by flow/power/glitch_tables.py from {layouts[before_name]} and {layouts[after_name]}"
    (out / "glitch_tables.rst").write_text(f".. This file is {stamp}.\n\n" + "\n".join(text))
    with (out / "glitch_tables.csv").open("w", newline="") as handle:
        handle.write(f"# {stamp}\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows_out[0]))
        writer.writeheader()
        writer.writerows(rows_out)
    print("\n".join(text))
    print(f"glitch tables: wrote {out / 'glitch_tables.rst'} and {out / 'glitch_tables.csv'}")
    print("glitch tables: PASS")


if __name__ == "__main__":
    try:
        main()
    except TableError as error:
        print(f"glitch tables: FAIL {error}", file=sys.stderr)
        sys.exit(1)
