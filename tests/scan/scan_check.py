#!/usr/bin/env python3
# Scan chain trace and shift simulation

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cells import write_models
from netlist import NetlistError, escape, find_top, flatten, read_netlists, used_cells

MAX_CHAIN = 600
CHECKED_BITS = 128
SHIFT_PERIOD_NS = 10

SCAN_FLOP = re.compile(r"SDFH")
STORAGE = re.compile(r"(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"ICG")
BUFFER = re.compile(r"(BUF|HB|CKBUF)")
INVERTER = re.compile(r"(INV|CKINV)")


def log(message):
    print(f"scan: {message}", flush=True)


def cell_name(cell):
    return ".".join(cell["path"])


class Connectivity:
    def __init__(self, design, leaves):
        self.design = design
        self.loads = {}
        self.driver = {}
        for number, cell in enumerate(design.cells):
            ports = leaves[cell["type"]]
            for pin, nets in cell["pins"].items():
                for net in nets:
                    if ports[pin][0] == "output":
                        self.driver[net] = (number, pin)
                    else:
                        self.loads.setdefault(net, []).append((number, pin))
        self.port_bits = {}
        for name, port in design.ports.items():
            for index, net in port["nets"].items():
                self.port_bits.setdefault(net, []).append((name, index))

    def repeater(self, number):
        kind = self.design.cells[number]["type"]
        if INVERTER.match(kind):
            return 1
        if BUFFER.match(kind):
            return 0
        return None

    def forward(self, net):
        """SI pins and scan outputs reached through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, index in self.port_bits.get(current, []):
                if name == "scan_out":
                    found.append(("out", index, parity))
            for number, pin in self.loads.get(current, []):
                cell = self.design.cells[number]
                inversion = self.repeater(number)
                if inversion is not None and pin == "A":
                    output = [nets[0] for name, nets in cell["pins"].items() if name == "Y"]
                    if output:
                        pending.append((output[0], parity ^ inversion))
                elif SCAN_FLOP.match(cell["type"]) and pin == "SI":
                    found.append(("flop", number, parity))
        return found

    def source(self, net):
        """The port bit that drives a net through buffers and inverters."""
        parity = 0
        for _ in range(1000):
            bits = [bit for bit in self.port_bits.get(net, []) if self.design.ports[bit[0]]["direction"] == "input"]
            if bits:
                return bits[0], parity
            if net not in self.driver:
                return None, parity
            number, _ = self.driver[net]
            inversion = self.repeater(number)
            if inversion is None:
                return None, parity
            parity ^= inversion
            net = self.design.cells[number]["pins"]["A"][0]
        return None, parity


def trace(design, leaves):
    """Follow every chain from scan_in; return the chains and the faults."""
    wiring = Connectivity(design, leaves)
    faults = []
    flops = [number for number, cell in enumerate(design.cells) if SCAN_FLOP.match(cell["type"])]
    others = [number for number, cell in enumerate(design.cells)
              if STORAGE.match(cell["type"]) and not SCAN_FLOP.match(cell["type"])]
    for number in others[:10]:
        faults.append(f"{cell_name(design.cells[number])} ({design.cells[number]['type']}) is not a scan flop")
    if len(others) > 10:
        faults.append(f"... {len(others)} storage cells that are not scan flops")

    if "scan_in" not in design.ports or "scan_out" not in design.ports:
        raise NetlistError("the top module has no scan_in or scan_out port")
    chains = []
    placed = {}
    for index in sorted(design.ports["scan_in"]["nets"]):
        net = design.ports["scan_in"]["nets"][index]
        chain = {"index": index, "flops": [], "parity": 0, "inverters": 0, "end": None, "fault": None}
        while True:
            reached = wiring.forward(net)
            if len(reached) != 1:
                after = f"flop {cell_name(design.cells[chain['flops'][-1]])}" if chain["flops"] else f"scan_in[{index}]"
                if not reached:
                    chain["fault"] = f"{after} reaches no SI pin and no scan output"
                else:
                    chain["fault"] = f"{after} forks to {len(reached)} SI pins or outputs"
                break
            kind, target, parity = reached[0]
            chain["parity"] ^= parity
            chain["inverters"] += parity
            if kind == "out":
                chain["end"] = target
                if target != index:
                    chain["fault"] = f"ends at scan_out[{target}]"
                break
            if target in placed:
                chain["fault"] = f"reaches {cell_name(design.cells[target])} again, already in chain {placed[target]}"
                break
            placed[target] = index
            chain["flops"].append(target)
            chain["parity"] ^= 1
            if len(chain["flops"]) > len(flops):
                chain["fault"] = "loops"
                break
            net = design.cells[target]["pins"]["QN"][0]
        if chain["fault"] is None and not chain["flops"]:
            chain["fault"] = "holds no flop"
        if chain["fault"] is None and len(chain["flops"]) > MAX_CHAIN:
            chain["fault"] = f"holds {len(chain['flops'])} flops, over {MAX_CHAIN}"
        chains.append(chain)

    loose = [number for number in flops if number not in placed]
    for number in loose[:10]:
        faults.append(f"{cell_name(design.cells[number])} is in no chain")
    if len(loose) > 10:
        faults.append(f"... {len(loose)} scan flops in no chain")

    # scan enable of every scan flop and clock gate
    enables = [number for number, cell in enumerate(design.cells)
               if SCAN_FLOP.match(cell["type"]) or CLOCK_GATE.match(cell["type"])]
    wrong = []
    for number in enables:
        bit, parity = wiring.source(design.cells[number]["pins"]["SE"][0])
        if bit is None or bit[0] != "scan_en" or parity:
            wrong.append(cell_name(design.cells[number]))
    for name in wrong[:10]:
        faults.append(f"SE of {name} is not driven by scan_en")
    if len(wrong) > 10:
        faults.append(f"... {len(wrong)} SE pins not driven by scan_en")
    return chains, faults, len(flops)


def write_bench(design, top, chains, clocks, path):
    """Testbench that shifts a pseudo-random pattern through every chain."""
    count = len(design.ports["scan_in"]["nets"])
    longest = max((chain["length"] for chain in chains), default=0)
    cycles = longest + CHECKED_BITS
    half = SHIFT_PERIOD_NS // 2
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_tb;",
        "",
        f"    localparam CHAINS = {count};",
        f"    localparam CYCLES = {cycles};",
        "",
        "    reg shift_clock = 1'b0;",
        "    reg [CHAINS-1:0] scan_in;",
        "    wire [CHAINS-1:0] scan_out;",
        "    integer length [0:CHAINS-1];",
        "    reg parity [0:CHAINS-1];",
        "    reg sent [0:CHAINS*CYCLES-1];",
        "    reg [31:0] state [0:CHAINS-1];",
        "    integer checked [0:CHAINS-1];",
        "    integer errors [0:CHAINS-1];",
        "    integer first_error [0:CHAINS-1];",
        "    integer cycle;",
        "    integer chain;",
        "    integer failed;",
        "    reg expected;",
        "",
    ]
    connections = []
    for name, port in design.ports.items():
        width = len(port["nets"])
        declared = f"[{width - 1}:0] " if port["range"] else ""
        if name in clocks:
            connections.append(f".{escape(name)}(shift_clock)")
        elif name == "scan_en":
            connections.append(f".{escape(name)}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{escape(name)}({name})")
        elif port["direction"] == "input":
            lines.append(f"    wire {declared}free_{name} = {{{width}{{1'bx}}}};")
            connections.append(f".{escape(name)}(free_{name})")
        else:
            lines.append(f"    wire {declared}free_{name};")
            connections.append(f".{escape(name)}(free_{name})")
    lines += [
        "",
        f"    {top} dut (",
        "        " + ",\n        ".join(connections),
        "    );",
        "",
        f"    always #{half} shift_clock = ~shift_clock;",
        "",
        "    // Load the traced lengths and inversions",
        "    initial begin",
    ]
    for chain in chains:
        lines.append(f"        length[{chain['index']}] = {chain['length']};")
        lines.append(f"        parity[{chain['index']}] = 1'b{chain['parity']};")
    lines += [
        "    end",
        "",
        "    // Shift and compare",
        "    // The inputs change 5 ns before each rising edge, when the outputs show",
        "    // what the previous edges shifted. A chain input toggles at one edge in",
        "    // eight, after runs of pseudo-random length: a chain one flop short or",
        "    // long still fails, and the logic behind the flops switches a quarter",
        "    // as often as under a random bit stream, which shortens the run fourfold.",
        "    initial begin",
        "        for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "            state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);",
        "            checked[chain] = 0;",
        "            errors[chain] = 0;",
        "            first_error[chain] = -1;",
        "        end",
        "        scan_in = {CHAINS{1'b0}};",
        "        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "            for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "                if (cycle >= length[chain] && length[chain] > 0) begin",
        "                    expected = sent[chain*CYCLES + cycle - length[chain]] ^ parity[chain];",
        "                    checked[chain] = checked[chain] + 1;",
        "                    if (scan_out[chain] !== expected) begin",
        "                        errors[chain] = errors[chain] + 1;",
        "                        if (first_error[chain] < 0)",
        "                            first_error[chain] = cycle;",
        "                    end",
        "                end",
        "                state[chain] = state[chain] ^ (state[chain] << 13);",
        "                state[chain] = state[chain] ^ (state[chain] >> 17);",
        "                state[chain] = state[chain] ^ (state[chain] << 5);",
        "                if (state[chain][2:0] == 3'd0)",
        "                    scan_in[chain] = ~scan_in[chain];",
        "                sent[chain*CYCLES + cycle] = scan_in[chain];",
        "            end",
        f"            #{SHIFT_PERIOD_NS};",
        "            if (cycle % 100 == 99)",
        "                $display(\"scan_tb: %0d of %0d cycles\", cycle + 1, CYCLES);",
        "        end",
        "",
        "        failed = 0;",
        "        for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "            if (errors[chain] == 0 && checked[chain] > 0)",
        "                $display(\"scan_tb: chain %0d length %0d: %0d bits, PASS\", chain, length[chain], checked[chain]);",
        "            else begin",
        "                $display(\"scan_tb: chain %0d length %0d: %0d bits, %0d wrong from cycle %0d, FAIL\",",
        "                         chain, length[chain], checked[chain], errors[chain], first_error[chain]);",
        "                failed = failed + 1;",
        "            end",
        "        end",
        "        $display(\"scan_tb: %0d chains, %0d failed\", CHAINS, failed);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, log_path, limit):
    """Run a tool into a log; a crash or time-out is a failure."""
    started = time.time()
    with open(log_path, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            log(f"{command[0]} ran past {limit} s (log {log_path})")
            return False, time.time() - started
        except FileNotFoundError:
            log(f"{command[0]} is not installed")
            return False, 0.0
    if status != 0:
        log(f"{command[0]} failed with status {status} (log {log_path})")
        with open(log_path) as handle:
            for line in handle.read().splitlines()[-10:]:
                print("    " + line)
    return status == 0, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift through them.")
    parser.add_argument("netlists", nargs="+", help="the level's netlist or database, then its partitions'")
    parser.add_argument("--out", default="build/tests/scan", help="output folder")
    parser.add_argument("--clocks", default="clk,aclk", help="clock ports, all driven by the shift clock")
    parser.add_argument("--trace-only", action="store_true", help="stop after the trace")
    parser.add_argument("--chains", help="shift against the lengths in this chains.json, not the traced ones")
    parser.add_argument("--time-limit", type=int, default=3600, help="seconds for each tool")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    started = time.time()

    # Write the netlist of a database given in its place
    netlists = []
    for path in options.netlists:
        if not os.path.isfile(path):
            log(f"FAIL: no netlist {path}")
            return 1
        if path.endswith(".odb"):
            written = os.path.join(options.out, os.path.basename(path)[:-4] + ".v")
            script = os.path.join(options.out, "write_netlist.tcl")
            with open(script, "w") as handle:
                handle.write(f"read_db {{{os.path.abspath(path)}}}\nwrite_verilog {{{os.path.abspath(written)}}}\n")
            log(f"writing the netlist of {path}")
            done, _ = run(["openroad", "-exit", "-no_splash", script], written + ".log", options.time_limit)
            if not done or not os.path.isfile(written):
                log(f"FAIL: no netlist from {path}")
                return 1
            path = written
        netlists.append(path)
    options.netlists = netlists
    try:
        modules = read_netlists(options.netlists)
        top = find_top(modules)
        models = os.path.join(options.out, "cells.v")
        leaves = write_models(used_cells(modules), models)
        design = flatten(modules, top, leaves)
    except NetlistError as error:
        log(f"FAIL: {error}")
        return 1
    log(f"{top}: {len(design.cells)} cells, read in {time.time() - started:.0f} s")

    # Trace the chains
    try:
        chains, faults, flop_count = trace(design, leaves)
    except NetlistError as error:
        log(f"FAIL: {error}")
        return 1
    spares = [sum(design.cells[number]["path"][-1].startswith("spare_") for number in chain["flops"]) for chain in chains]
    log(f"{flop_count} scan flops in {len(chains)} chains, {sum(spares)} of them spares")
    print(f"{'chain':>6} {'flops':>6} {'spares':>7} {'inverters':>10} {'parity':>7}  first flop / fault")
    for chain, spare_count in zip(chains, spares):
        first = cell_name(design.cells[chain["flops"][0]]) if chain["flops"] else "-"
        note = f"FAULT: {chain['fault']}" if chain["fault"] else first
        print(f"{chain['index']:>6} {len(chain['flops']):>6} {spare_count:>7} {chain['inverters']:>10} {chain['parity']:>7}  {note}")
    for fault in faults:
        log(f"FAULT: {fault}")
    summary = [{"index": chain["index"], "length": len(chain["flops"]), "parity": chain["parity"],
                "inverters": chain["inverters"], "fault": chain["fault"],
                "flops": [design.cells[number]["path"] for number in chain["flops"]]} for chain in chains]
    with open(os.path.join(options.out, "chains.json"), "w") as handle:
        json.dump({"top": top, "netlists": options.netlists, "chains": summary, "faults": faults}, handle, indent=1)
    traced = not faults and not any(chain["fault"] for chain in chains)
    lengths = [len(chain["flops"]) for chain in chains]
    log(f"trace {'passed' if traced else 'FAILED'}: lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
    if options.trace_only:
        return 0 if traced else 1

    # Simulate the shift on the chains that the trace found whole, or on a given table
    shifted = [chain for chain in summary if not chain["fault"]]
    if options.chains:
        shifted = json.load(open(options.chains))["chains"]
        log(f"shifting against the chains in {options.chains}")
    if not shifted:
        log("FAIL: no chain to shift")
        return 1
    clocks = [name for name in options.clocks.split(",") if name in design.ports]
    if not clocks:
        log("FAIL: none of the clock ports is on the top module")
        return 1
    bench = os.path.join(options.out, "scan_tb.v")
    write_bench(design, top, shifted, clocks, bench)
    binary = os.path.join(options.out, "scan_tb.vvp")
    log(f"compiling with Icarus ({len(options.netlists)} netlists)")
    compiled, seconds = run(["iverilog", "-g2012", "-o", binary, "-s", "scan_tb", models] + options.netlists + [bench],
                            os.path.join(options.out, "compile.log"), options.time_limit)
    log(f"compiled in {seconds:.0f} s")
    if not compiled:
        log("FAIL: the netlist did not compile")
        return 1
    log(f"shifting {max(chain['length'] for chain in shifted) + CHECKED_BITS} cycles with scan_en at 1")
    simulation_log = os.path.join(options.out, "simulation.log")
    simulated, seconds = run(["vvp", "-n", binary], simulation_log, options.time_limit)
    log(f"simulated in {seconds:.0f} s")

    # Read the result of every chain
    results = {}
    closing = None
    with open(simulation_log) as handle:
        for line in handle:
            match = re.match(r"scan_tb: chain (\d+) length (\d+): (.*), (PASS|FAIL)$", line.strip())
            if match:
                results[int(match.group(1))] = (int(match.group(2)), match.group(3), match.group(4))
            if re.match(r"scan_tb: \d+ chains, \d+ failed$", line.strip()):
                closing = line.strip()
    passed = simulated and closing is not None and traced
    print(f"{'chain':>6} {'length':>7}  shift result")
    expected = {chain["index"]: chain["length"] for chain in shifted}
    for chain in summary:
        if chain["index"] not in expected:
            print(f"{chain['index']:>6} {chain['length']:>7}  not simulated, FAULT: {chain['fault']}")
            continue
        result = results.get(chain["index"])
        if result is None:
            print(f"{chain['index']:>6} {expected[chain['index']]:>7}  no result, FAIL")
            passed = False
            continue
        print(f"{chain['index']:>6} {result[0]:>7}  {result[1]}, {result[2]}")
        if result[2] != "PASS" or result[0] != expected[chain["index"]]:
            passed = False
    if closing is None:
        log("the simulation gave no summary line")
    log(f"{'PASS' if passed else 'FAIL'}: {len(chains)} chains of {top}, {time.time() - started:.0f} s in all")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
