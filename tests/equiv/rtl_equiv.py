#!/usr/bin/env python3
"""Equality of changed modules with their release 1.0.1 RTL"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CELL_MODEL = "tb/models/sg13g2_slgcp_1.v"


def fail(message):
    print(f"rtl-equiv: FAIL {message}")
    sys.exit(1)


def git_show(commit, path):
    result = subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:{path}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"can't read {path} at {commit}: {result.stderr.strip()}")
    return result.stdout


def read_list(path):
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) < 2:
            fail(f"{path}:{number}: want NAME MODULE [PARAMETER=VALUE ...] [OPTION=VALUE ...]")
        entry = {"name": words[0], "module": words[1], "params": {}, "depth": None,
                 "assume": None, "lockstep": None, "cycles": None}
        for word in words[2:]:
            if "=" not in word:
                fail(f"{path}:{number}: can't read '{word}'")
            key, value = word.split("=", 1)
            if key in ("depth", "cycles"):
                entry[key] = int(value)
            elif key in ("assume", "lockstep"):
                if not (ROOT / value).is_file():
                    fail(f"{path}:{number}: there is no file {value}")
                entry[key] = str(ROOT / value)
            else:
                entry["params"][key] = value
        entries.append(entry)
    if not entries:
        fail(f"{path} lists no module")
    return entries


# Copy the reference RTL with every module and package renamed
def write_reference(commit, folder):
    design = json.loads(git_show(commit, "design.json"))
    texts = {name: git_show(commit, name) for name in design["files"]}
    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*(?:module|package|interface)\s+(\w+)", text, re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for name, text in texts.items():
        target = folder / Path(name).name
        target.write_text(pattern.sub(lambda match: match.group(1) + "_r101", text))
        files.append(str(target))
    return files


# Read the module's ports from an elaboration of the current RTL
def read_ports(entry, files, folder):
    options = " ".join(f"-G {key}={value}" for key, value in entry["params"].items())
    script = (f"read_slang --top {entry['module']} {options} {' '.join(files)} {ROOT / CELL_MODEL}; "
              f"hierarchy -top {entry['module']}; write_json {folder / 'ports.json'}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{entry['name']}: can't elaborate {entry['module']}:\n{result.stdout}{result.stderr}")
    modules = json.loads((folder / "ports.json").read_text())["modules"]
    ports = modules[entry["module"]]["ports"]
    return [(name, port["direction"], len(port["bits"])) for name, port in ports.items()]


def write_miter(entry, ports, folder):
    module = entry["module"]
    params = ", ".join(f".{key}({value})" for key, value in entry["params"].items())
    params = f" #({params})" if params else ""
    inputs = [port for port in ports if port[1] == "input"]
    outputs = [port for port in ports if port[1] == "output"]
    if not outputs:
        fail(f"{entry['name']}: {module} has no output")
    if any(port[1] not in ("input", "output") for port in ports):
        fail(f"{entry['name']}: {module} has an inout port")
    resets = [name for name, _, width in inputs if re.fullmatch(r"rst\w*_n", name) and width == 1]
    if not resets:
        fail(f"{entry['name']}: {module} has no active-low reset input")

    def declare(direction, name, width):
        return f"  {direction} logic [{width - 1}:0] {name}"

    lines = ["module equiv_pair ("]
    lines.append(",\n".join([declare("input", name, width) for name, _, width in inputs]
                            + ["  output logic differ"]))
    lines.append(");")
    for side in ("ref", "new"):
        for name, _, width in outputs:
            lines.append(f"  logic [{width - 1}:0] {side}_{name};")
    for side, name in (("ref", module + "_r101"), ("new", module)):
        connections = [f".{port}({port})" for port, _, _ in inputs]
        connections += [f".{port}({side}_{port})" for port, _, _ in outputs]
        lines.append(f"  {name}{params} u_{side} (" + ", ".join(connections) + ");")
    compare = " || ".join(f"(ref_{name} != new_{name})" for name, _, _ in outputs)
    lines.append(f"  assign differ = {compare};")
    lines.append("endmodule")
    (folder / "equiv_pair.sv").write_text("\n".join(lines) + "\n")

    # Properties in plain Verilog, which has $initstate
    lines = ["module equiv_top ("]
    lines.append(",\n".join(f"  input [{width - 1}:0] {name}" for name, _, width in inputs))
    lines.append(");")
    lines.append("  wire differ;")
    connections = ", ".join(f".{name}({name})" for name, _, _ in inputs)
    lines.append(f"  equiv_pair u_pair ({connections}, .differ(differ));")
    # Start in reset with the clocks low, so that both copies' clock gate
    # latches start from the same enable
    clocks = [name for name, _, width in inputs if re.fullmatch(r"clk\w*", name) and width == 1]
    for name in resets + clocks:
        lines.append(f"  always @* if ($initstate) assume (!{name});")

    # Hold the test inputs at their functional value. In shift mode the
    # flops take the scan chain, which the RTL doesn't hold.
    for name in [name for name, _, width in inputs if name in ("scan_en", "scan_mode")]:
        lines.append(f"  always @* assume (!{name});")
    if entry["assume"]:
        lines.append(Path(entry["assume"]).read_text().rstrip())
    lines.append("  always @* if (!$initstate) assert (!differ);")
    lines.append("endmodule")
    (folder / "equiv_top.v").write_text("\n".join(lines) + "\n")
    return resets


def write_job(entry, reference, files, folder):
    engine = "abc pdr" if entry["depth"] is None else "abc bmc3"
    mode = "prove" if entry["depth"] is None else "bmc"
    sources = reference + files + [str(ROOT / CELL_MODEL), str(folder / "equiv_pair.sv")]
    depth = f"depth {entry['depth']}\n" if entry["depth"] else ""
    (folder / "equiv.sby").write_text(
        f"[options]\nmode {mode}\n{depth}multiclock on\naigsmt z3\n\n"
        f"[engines]\n{engine}\n\n"
        "[script]\n"
        f"read_slang --top equiv_pair {' '.join(sources)}\n"
        f"read_verilog -formal {folder / 'equiv_top.v'}\n"
        "prep -top equiv_top\n"
        "setundef -zero -init\n")
    return mode


def run_lockstep(entry, sources, folder, timeout):
    build = folder / "lockstep"
    # Registers start from random values, as after power-up
    command = ["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTITOP", "--Mdir", str(build), "--top-module", Path(entry["lockstep"]).stem,
               "-o", "lockstep", *sources, entry["lockstep"]]
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"rtl-equiv: {entry['name']}: FAIL, the lockstep bench doesn't build, log in {folder / 'build.log'}")
        return False
    arguments = [str(build / "lockstep"), "+seed=1", "+verilator+rand+reset+2", "+verilator+seed+1"]
    if entry["cycles"]:
        arguments.append(f"+cycles={entry['cycles']}")
    try:
        result = subprocess.run(arguments, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"rtl-equiv: {entry['name']}: FAIL, the lockstep run didn't end within {timeout} s")
        return False
    (folder / "sim.log").write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("lockstep:"):
            print(f"rtl-equiv: {entry['name']}: {line}")
    if result.returncode == 0 and "lockstep: PASS" in result.stdout:
        print(f"rtl-equiv: {entry['name']}: PASS, equal in lockstep (a simulation, not a proof)")
        return True
    print(f"rtl-equiv: {entry['name']}: FAIL, log in {folder / 'sim.log'}")
    return False


def run(entry, commit, out, timeout):
    folder = out / entry["name"]
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    files = [str(ROOT / name) for name in json.loads((ROOT / "design.json").read_text())["files"]]
    reference = write_reference(commit, folder / "ref")
    ports = read_ports(entry, files, folder)
    resets = write_miter(entry, ports, folder)
    if entry["lockstep"]:
        print(f"rtl-equiv: {entry['name']}: {entry['module']} against {commit}, {len(ports)} ports, lockstep",
              flush=True)
        return run_lockstep(entry, reference + files + [str(ROOT / CELL_MODEL), str(folder / "equiv_pair.sv")],
                            folder, timeout)
    mode = write_job(entry, reference, files, folder)
    print(f"rtl-equiv: {entry['name']}: {entry['module']} against {commit}, "
          f"{len(ports)} ports, reset {' '.join(resets)}, {mode}", flush=True)
    try:
        result = subprocess.run(["sby", "-f", "equiv.sby"], cwd=folder, capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"rtl-equiv: {entry['name']}: FAIL, no answer within {timeout} s")
        return False
    (folder / "sby.log").write_text(result.stdout + result.stderr)
    status = re.findall(r"DONE \((\w+), rc=(\d+)\)", result.stdout)
    summary = [line.split("summary: ", 1)[1] for line in result.stdout.splitlines() if "summary: " in line]
    for line in summary:
        if "Elapsed clock" in line or "failed assertion" in line or "returned" in line:
            print(f"rtl-equiv: {entry['name']}: {line}")
    if result.returncode == 0 and status and status[-1][0] == "PASS":
        what = "proved equal" if mode == "prove" else f"equal for {entry['depth']} steps"
        print(f"rtl-equiv: {entry['name']}: PASS, {what}")
        return True
    verdict = status[-1][0] if status else "no verdict"
    print(f"rtl-equiv: {entry['name']}: FAIL ({verdict}), log in {folder / 'sby.log'}")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", default=str(ROOT / "tests/equiv/modules.txt"))
    parser.add_argument("--ref", default="90112bf")
    parser.add_argument("--out", default="build/equiv")
    parser.add_argument("--only", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    entries = read_list(args.list)
    if args.only:
        entries = [entry for entry in entries if entry["name"] in args.only]
        if len(entries) != len(args.only):
            fail(f"--only names an entry that {args.list} lacks")
    passed = [run(entry, args.ref, Path(args.out).resolve(), args.timeout) for entry in entries]
    count = sum(passed)
    verdict = "PASS" if count == len(entries) else "FAIL"
    print(f"rtl-equiv: {verdict} {count} of {len(entries)} modules")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
