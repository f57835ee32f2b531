#!/usr/bin/env python3
"""Scan shift testbench from the chain report"""

import argparse
import os
import re
import subprocess
import sys

CHAINS = 8
CHAIN_CLOCKS = ["clk_core"] * 7 + ["clk_link"]
SCAN_PERIOD_NS = 40


class BenchError(Exception):
    pass


def read_chains(path):
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise BenchError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            raise BenchError(f"{path}:{number}: expected 'chain clock position flop', got '{line}'")
        chain, clock, position, flop = int(fields[0]), fields[1], int(fields[2]), fields[3]
        entry = chains.setdefault(chain, {"clock": clock, "flops": []})
        if clock != entry["clock"]:
            raise BenchError(f"{path}:{number}: chain {chain} changes clock to {clock}")
        if position != len(entry["flops"]):
            raise BenchError(f"{path}:{number}: chain {chain} position {position}, expected {len(entry['flops'])}")
        entry["flops"].append(flop.replace("\\", ""))
    return chains


def check_chains(chains):
    errors = []
    for chain in range(CHAINS):
        if chain not in chains or not chains[chain]["flops"]:
            errors.append(f"chain {chain} is missing from the report")
        elif chains[chain]["clock"] != CHAIN_CLOCKS[chain]:
            errors.append(f"chain {chain} is on {chains[chain]['clock']}, expected {CHAIN_CLOCKS[chain]}")
    for chain in sorted(set(chains) - set(range(CHAINS))):
        errors.append(f"chain {chain} has no scan port")
    return errors


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise BenchError(f"{path}: no module {top}")

    ports = {}
    instances = {}
    keywords = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
        if declaration:
            direction, high, low, name = declaration.groups()
            width = abs(int(high) - int(low)) + 1 if high else 1
            ports[name] = (direction, width)
            continue
        instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if instance and instance.group(1) not in keywords:
            cell, name, body = instance.groups()
            pins = {pin: re.sub(r"\s+", "", net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body)}
            instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise BenchError(f"{path}: no cell instances in {top}")
    return ports, instances


def check_netlist(ports, instances, chains):
    errors = []
    for name, direction in (("scan_in", "input"), ("scan_out", "output")):
        if ports.get(name) != (direction, CHAINS):
            errors.append(f"netlist port {name} is {ports.get(name)}, expected ({direction}, {CHAINS})")

    listed = set()
    for chain, entry in sorted(chains.items()):
        for flop in entry["flops"]:
            if flop in listed:
                errors.append(f"chain {chain}: {flop} is listed twice")
            listed.add(flop)
            if flop not in instances:
                errors.append(f"chain {chain}: {flop} is not in the netlist")
            elif "SCD" not in instances[flop][1]:
                errors.append(f"chain {chain}: {flop} ({instances[flop][0]}) has no scan input")
    scan_flops = {name for name, (cell, pins) in instances.items() if {"SCD", "SCE"} <= pins.keys()}
    unlisted = sorted(scan_flops - listed)
    if unlisted:
        errors.append(f"{len(unlisted)} scan flops are in no chain, first {unlisted[0]}")
    return errors


def module_ports(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        modules[name] = dict((port, direction) for direction, port in
                             re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[\d+:\d+\]\s*)?(\w+)\s*;", body, re.M))
    return modules


def trace_chains(instances, ports_by_cell, ports, chains):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if ports_by_cell[cell].get(pin) == "output" and net:
                drivers[net] = (name, pin)

    # Find the clock port of a net through buffers, inverters and clock gates
    clock_ports = {}

    def clock_port(net):
        path = []
        while net not in clock_ports:
            path.append(net)
            if ports.get(net, ("", 0))[0] == "input" or net not in drivers or len(path) > 64:
                clock_ports[net] = net if ports.get(net, ("", 0))[0] == "input" else None
                break
            cell, pins = instances[drivers[net][0]]
            inputs = [port for port, direction in ports_by_cell[cell].items() if direction == "input"]
            if "GCLK" in pins and "CLK" in pins:
                net = pins["CLK"]
            elif len(inputs) == 1 and inputs[0] in pins:
                net = pins[inputs[0]]
            else:
                clock_ports[net] = None
                break
        for step in path:
            clock_ports[step] = clock_ports[net]
        return clock_ports[net]

    # Walk each chain back from its output through buffers and inverters
    errors = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        found = []
        inversions = 0
        while net != f"scan_in[{chain}]":
            if net not in drivers or len(found) > len(instances):
                errors.append(f"chain {chain}: net {net} is not driven on the way to scan_in[{chain}]")
                break
            name, pin = drivers[net]
            cell, pins = instances[name]
            inputs = [port for port, direction in ports_by_cell[cell].items() if direction == "input"]
            if "SCD" in pins:
                found.append(name)
                net = pins["SCD"]
            elif len(inputs) == 1 and inputs[0] in pins:
                inversions += cell.startswith("sg13g2_inv")
                net = pins[inputs[0]]
            else:
                errors.append(f"chain {chain}: the scan path passes through {cell} {name}")
                break
        else:
            found.reverse()
            listed = chains[chain]["flops"]
            if found != listed:
                position = next((index for index, (a, b) in enumerate(zip(found, listed)) if a != b),
                                min(len(found), len(listed)))
                errors.append(f"chain {chain}: the netlist has {len(found)} flops, the report {len(listed)}, "
                              f"first difference at position {position}")
            if inversions % 2:
                errors.append(f"chain {chain}: the scan path inverts")
            for position, name in enumerate(found):
                clock = clock_port(instances[name][1].get("CLK", ""))
                if clock != chains[chain]["clock"]:
                    errors.append(f"chain {chain}: {name} at position {position} is clocked from {clock}, "
                                  f"not {chains[chain]['clock']}")
                    break
    return errors


def write_cell_models(liberty, out_dir):
    cells = os.path.join(out_dir, "cells.v")
    command = ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(cells):
        raise BenchError(f"cell models from {liberty} failed: {result.stderr.strip()[-400:]}")
    return cells


def write_macro_models(liberties, out_dir):
    ports_file = os.path.join(out_dir, "macro_ports.v")
    reads = "; ".join(f"read_liberty -lib {path}" for path in liberties)
    command = ["yosys", "-q", "-p", f"{reads}; write_verilog -noattr -blackboxes {ports_file}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(ports_file):
        raise BenchError(f"macro ports from the Liberty failed: {result.stderr.strip()[-400:]}")
    with open(ports_file) as handle:
        text = handle.read()

    # Drive every macro output unknown, since no chain may depend on a macro
    models = []
    for header, body in re.findall(r"(module\s+\w+\s*\(.*?\);)(.*?)endmodule", text, re.S):
        outputs = re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+);", body, re.M)
        lines = [header, body.rstrip()]
        for high, low, port in outputs:
            width = abs(int(high) - int(low)) + 1 if high else 1
            lines.append(f"  assign {port} = {{{width}{{1'bx}}}};")
        lines.append("endmodule\n")
        models.append("\n".join(lines))
    if not models:
        raise BenchError(f"no macro found in {', '.join(liberties)}")
    macros = os.path.join(out_dir, "macros.v")
    with open(macros, "w") as handle:
        handle.write("\n".join(models))
    return macros


def write_bench(chains, top, path):
    lengths = [len(chains[chain]["flops"]) for chain in range(CHAINS)]
    length_list = ", ".join(str(length) for length in lengths)
    clock_list = ", ".join(f'"{chains[chain]["clock"]}"' for chain in range(CHAINS))
    bench = f"""// Scan shift testbench
`timescale 1ns/1ps

module qrec_scan_tb;

  localparam int CHAINS = {CHAINS};
  localparam int PERIOD = {SCAN_PERIOD_NS};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
  localparam string CLOCK [CHAINS] = '{{{clock_list}}};

  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  {top} dut (
    .clk_core   (clk_core),
    .clk_link   (clk_link),
    .rst_core_n (1'b1),
    .rst_link_n (1'b1),
    .ev0_data   (32'bx),
    .ev0_valid  (1'bx),
    .ev0_ready  (),
    .ev1_data   (32'bx),
    .ev1_valid  (1'bx),
    .ev1_ready  (),
    .ev2_data   (32'bx),
    .ev2_valid  (1'bx),
    .ev2_ready  (),
    .ev3_data   (32'bx),
    .ev3_valid  (1'bx),
    .ev3_ready  (),
    .hit_tdata  (),
    .hit_tvalid (),
    .hit_tlast  (),
    .hit_tready (1'bx),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Shift both clocks at the scan period, in phase
  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_link = ~clk_link;

  // Pattern of one chain: flush, walking one, alternating, pseudo-random, flush
  function automatic logic pattern_bit(int chain, int cycle);
    int length;
    logic [31:0] hash;
    length = LENGTH[chain];
    if (cycle == length) begin
      return 1'b1;
    end
    if (cycle < 2 * length + 1 || cycle >= 4 * length + 1) begin
      return 1'b0;
    end
    if (cycle < 3 * length + 1) begin
      return cycle[0];
    end
    hash = 32'(cycle) * 32'h9e3779b1 ^ 32'(chain) * 32'h85ebca6b;
    hash = hash ^ (hash << 13);
    hash = hash ^ (hash >> 17);
    hash = hash ^ (hash << 5);
    return hash[31];
  endfunction

  function automatic int chain_cycles(int chain);
    return 6 * LENGTH[chain] + 1;
  endfunction

  int cycles;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int measured [CHAINS];
  int failed_chains;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      cycles = chain_cycles(chain) > cycles ? chain_cycles(chain) : cycles;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      measured[chain] = -1;
    end
    failed_chains = 0;
    $display("scan: %0d chains, %0d shift cycles at %0d ns", CHAINS, cycles, PERIOD);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);

      // Compare what left each chain with what entered it one length earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle < LENGTH[chain] || cycle >= chain_cycles(chain)) begin
          continue;
        end
        expected = pattern_bit(chain, cycle - LENGTH[chain]);
        compared[chain]++;
        if (measured[chain] < 0 && cycle > LENGTH[chain] && scan_out[chain] === 1'b1) begin
          measured[chain] = cycle - LENGTH[chain];
        end
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
          if (unknowns[chain] <= 3) begin
            $display("scan: chain %0d cycle %0d: scan_out is %b", chain, cycle, scan_out[chain]);
          end
        end else if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], expected);
          end
        end
      end

      // Report each chain as its pattern ends
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == chain_cycles(chain) - 1) begin
          report_chain(chain);
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < chain_cycles(chain) ? pattern_bit(chain, cycle) : 1'b0;
      end
    end

    if (failed_chains > 0) begin
      $fatal(1, "scan: FAIL, %0d of %0d chains", failed_chains, CHAINS);
    end
    $display("scan: PASS, %0d chains", CHAINS);
    $finish;
  end

  task automatic report_chain(int chain);
    string verdict;
    verdict = "pass";
    if (unknowns[chain] > 0) begin
      verdict = $sformatf("FAIL, %0d unknown bits", unknowns[chain]);
    end else if (measured[chain] != LENGTH[chain]) begin
      verdict = "FAIL, length differs from the report";
    end else if (mismatches[chain] > 0) begin
      verdict = $sformatf("FAIL, %0d mismatches", mismatches[chain]);
    end
    if (verdict != "pass") begin
      failed_chains++;
    end
    $display("scan: chain %0d on %s: %0d flops in the report, %0d measured, %0d bits compared, %s",
             chain, CLOCK[chain], LENGTH[chain], measured[chain], compared[chain], verdict);
  endtask

endmodule
"""
    with open(path, "w") as handle:
        handle.write(bench)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="scan-stitched gate netlist")
    parser.add_argument("--chains", required=True, help="chain report: chain clock position flop")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty")
    parser.add_argument("--macro-liberty", nargs="+", required=True, help="Liberty of each macro")
    parser.add_argument("--models", nargs="*", default=[], help="own models of cells the Liberty leaves out")
    parser.add_argument("--top", default="qrec")
    parser.add_argument("--out", required=True, help="folder for the bench, models and file list")
    arguments = parser.parse_args()

    try:
        for path in [arguments.netlist, arguments.chains, arguments.liberty] + arguments.macro_liberty:
            if not os.path.isfile(path):
                raise BenchError(f"{path} is missing")
        os.makedirs(arguments.out, exist_ok=True)

        # Take the cell models from the Liberty, own models replacing theirs
        cells = write_cell_models(arguments.liberty, arguments.out)
        macros = write_macro_models(arguments.macro_liberty, arguments.out)
        own = {}
        for path in arguments.models:
            for name in module_ports(path):
                own[name] = path
        if own:
            with open(cells) as handle:
                text = handle.read()
            for name in own:
                text = re.sub(r"\bmodule\s+" + name + r"\b.*?\bendmodule\b\n?", "", text, flags=re.S)
            with open(cells, "w") as handle:
                handle.write(text)
        ports_by_cell = {}
        for path in [cells, macros] + sorted(set(own.values())):
            ports_by_cell.update(module_ports(path))

        # Read the report and the netlist, and trace every chain
        chains = read_chains(arguments.chains)
        errors = check_chains(chains)
        ports, instances = read_netlist(arguments.netlist, arguments.top)
        used = {cell for cell, pins in instances.values()}
        missing = sorted(used - set(ports_by_cell))
        if missing:
            raise BenchError(f"no model for {', '.join(missing)}")
        errors += check_netlist(ports, instances, chains)
        if not errors:
            errors += trace_chains(instances, ports_by_cell, ports, chains)
        for error in errors:
            print(f"scan bench: {error}")
        if errors:
            raise BenchError(f"{len(errors)} errors in the report or netlist")
        for chain in range(CHAINS):
            print(f"scan bench: chain {chain} on {chains[chain]['clock']}, {len(chains[chain]['flops'])} flops, "
                  "order and clocks as reported")

        bench = os.path.join(arguments.out, "qrec_scan_tb.sv")
        write_bench(chains, arguments.top, bench)
        file_list = os.path.join(arguments.out, "files.f")
        with open(file_list, "w") as handle:
            for path in [cells, macros] + sorted(set(own.values())) + [arguments.netlist, bench]:
                handle.write(os.path.abspath(path) + "\n")
        print(f"scan bench: {len(instances)} cells of {len(used)} kinds, bench and file list in {arguments.out}")
    except (BenchError, OSError) as error:
        print(f"scan bench: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
