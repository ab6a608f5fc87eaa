#!/usr/bin/env python3
# Four-state reset check of the control outputs

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scan"))

from cells import write_models
from netlist import NetlistError, escape, find_top, read_netlists, used_cells

LANE_STATE = [
    "u_control.iss_rd_en_q",
    "u_control.iss_op_valid_q",
    "u_control.iss_st_valid_q",
    "u_control.ldw_valid_q",
    "u_control.slot_read_q",
    "u_control.alu_valid_q",
    "u_control.mac_valid_q",
    "u_control.permute_valid_q",
    "u_control.store_valid_q",
    "u_load_buffer.valid_q",
    "u_load_buffer.ready_q",
    "u_load_buffer.write_pointer_q",
    "u_load_buffer.read_pointer_q",
    "u_store_fifo.count_q",
    "u_store_fifo.write_pointer_q",
    "u_store_fifo.read_pointer_q",
]
PERMUTE_STATE = ["valid_q"]

# Inputs held low or high; every other input except clocks, resets and
# scan_en is unknown. The partitions have no control output at their ports,
# so their valid and pointer registers are watched instead.
LEVELS = {
    "vpu_top": {
        "resets": {"rst_n": "clk", "aresetn": "aclk"},
        "low": ["bnd_valid", "tcm_ld_valid", "s_axil_awvalid", "s_axil_wvalid", "s_axil_arvalid"],
        "high": ["tcm_st_ready", "s_axil_bready", "s_axil_rready"],
        "outputs": ["bnd_ready", "tcm_ld_ready", "tcm_st_valid", "s_axil_awready", "s_axil_wready",
                    "s_axil_bvalid", "s_axil_bresp", "s_axil_arready", "s_axil_rvalid", "s_axil_rresp"],
        "state": [f"u_lane{lane}.{name}" for lane in range(4) for name in LANE_STATE]
                 + [f"u_permute.{name}" for name in PERMUTE_STATE],
    },
    "vpu_lane": {
        "resets": {"rst_n": "clk"},
        "low": ["iss_rd_en", "iss_op_valid", "iss_st_valid", "ldw_valid", "tcm_ld_valid", "tcm_ld_ready"],
        "high": ["tcm_st_ready"],
        "outputs": [],
        "state": LANE_STATE,
    },
    "vpu_permute": {
        "resets": {"rst_n": "clk"},
        "low": ["perm_valid"],
        "high": [],
        "outputs": [],
        "state": PERMUTE_STATE,
    },
}

RESET_CYCLES = 8
CHECK_CYCLES = 40
ALONE_RESET_CYCLES = 6
AFTER_CYCLES = 20
IDLE_CYCLES = 10

STORAGE = re.compile(r"(DFF|SDF)")


def log(message):
    print(f"xstate: {message}", flush=True)


def rtl_ports(path, top):
    """Ports of an RTL module with an ANSI header and literal ranges."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    header = re.search(r"\bmodule\s+" + top + r"\b.*?\)\s*;", text, re.S)
    if not header:
        raise NetlistError(f"no module {top} in {path}")
    ports = {}
    for match in re.finditer(r"\b(input|output)\s+wire\s*(\[[^\]]*\])?\s*(\w+)", header.group()):
        width = 1
        if match.group(2):
            bounds = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", match.group(2))
            if not bounds:
                raise NetlistError(f"{top}.{match.group(3)}: range {match.group(2)} is not literal")
            width = abs(int(bounds.group(1)) - int(bounds.group(2))) + 1
        ports[match.group(3)] = (match.group(1), width)
    return ports


def netlist_state(modules, top, leaves, wanted):
    """Flop outputs of each wanted register, found by instance name."""
    found = {name: [] for name in wanted}

    def visit(module, path):
        for cell, name, _ in module.instances:
            here = path + [name]
            if cell in modules:
                visit(modules[cell], here)
            elif STORAGE.match(cell):
                register = ".".join(here).replace("/", ".")
                register = re.sub(r"\$.*$", "", register)
                register = re.sub(r"\[\d+\]$", "", register)
                if register in found:
                    output = [pin for pin, (direction, _) in leaves[cell].items() if direction == "output"]
                    reference = "dut." + ".".join(escape(part) for part in here) + "." + output[0]
                    found[register].append(reference)

    visit(modules[top], [])
    missing = [name for name, references in found.items() if not references]
    if missing:
        raise NetlistError(f"no flops of {', '.join(missing)} in the netlist")
    return {name: "{" + ", ".join(references) + "}" for name, references in found.items()}


def write_bench(level, top, ports, watched, path):
    setting = LEVELS[level]
    resets = setting["resets"]
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module xstate_tb;",
        "",
        "    reg clk = 1'b0;",
        "    reg aclk = 1'b0;",
        "    reg checking = 1'b0;",
        "    reg [8*24-1:0] phase;",
        "    integer cycle = 0;",
        "    integer samples = 0;",
        f"    integer unknown [0:{len(watched) - 1}];",
        "    integer index;",
        "    integer failed;",
        "",
    ]
    connections = []
    for name, (direction, width) in ports.items():
        declared = f"[{width - 1}:0] " if width > 1 else ""
        if name in ("clk", "aclk"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            lines.append(f"    wire {declared}{name};")
            connections.append(f".{name}({name})")
        elif name in resets:
            lines.append(f"    reg {name} = 1'b0;")
            connections.append(f".{name}({name})")
        elif name in setting["low"] or name == "scan_en":
            lines.append(f"    reg {declared}{name} = {{{width}{{1'b0}}}};")
            connections.append(f".{name}({name})")
        elif name in setting["high"]:
            lines.append(f"    reg {declared}{name} = {{{width}{{1'b1}}}};")
            connections.append(f".{name}({name})")
        else:
            lines.append(f"    wire {declared}{name} = {{{width}{{1'bx}}}};")
            connections.append(f".{name}({name})")
    lines += [
        "",
        f"    {top} dut (",
        "        " + ",\n        ".join(connections),
        "    );",
        "",
        "    // Run clk at 1.111 ns and aclk at half its rate, rising together",
        "    always begin",
        "        #0.555 clk = 1'b1;",
        "        aclk = ~aclk;",
        "        #0.556 clk = 1'b0;",
        "    end",
        "",
        "    // Sample every watched signal at each rising edge of clk",
        "    always @(posedge clk) begin",
        "        cycle = cycle + 1;",
        "        if (checking) begin",
        "            samples = samples + 1;",
    ]
    for number, (name, expression) in enumerate(watched):
        lines += [
            f"            if (^({expression}) === 1'bx) begin",
            f"                unknown[{number}] = unknown[{number}] + 1;",
            f"                if (unknown[{number}] <= 3)",
            f"                    $display(\"xstate_tb: cycle %0d, %0s: {name} is %b\", cycle, phase, {expression});",
            "            end",
        ]
    lines += [
        "        end",
        "    end",
        "",
        "    // Change the inputs at falling edges",
        "    initial begin",
        f"        for (index = 0; index < {len(watched)}; index = index + 1)",
        "            unknown[index] = 0;",
        "",
        "        phase = \"power-up reset\";",
        f"        repeat ({RESET_CYCLES}) @(negedge clk);",
    ]
    for name in resets:
        lines.append(f"        {name} = 1'b1;")
    lines += [
        "        phase = \"after reset\";",
        "        checking = 1'b1;",
        f"        repeat ({CHECK_CYCLES}) @(negedge clk);",
        "",
    ]
    for name, clock in resets.items():
        cycles = ALONE_RESET_CYCLES * (2 if clock == "aclk" else 1)
        lines += [
            f"        phase = \"{name} alone low\";",
            f"        {name} = 1'b0;",
            f"        repeat ({cycles}) @(negedge clk);",
            f"        {name} = 1'b1;",
            f"        phase = \"after {name}\";",
            f"        repeat ({AFTER_CYCLES}) @(negedge clk);",
            "",
        ]
    lines += [
        "        phase = \"idle, scan_en 0\";",
        f"        repeat ({IDLE_CYCLES}) @(negedge clk);",
        "        checking = 1'b0;",
        "",
        "        failed = 0;",
    ]
    for number, (name, _) in enumerate(watched):
        lines += [
            f"        $display(\"xstate_tb: {name}: %0d unknown of %0d\", unknown[{number}], samples);",
            f"        if (unknown[{number}] != 0)",
            "            failed = failed + 1;",
        ]
    lines += [
        f"        $display(\"xstate_tb: {len(watched)} signals, %0d samples, %0d with unknowns\", samples, failed);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, log_path, limit):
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
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlists", nargs="*", help="gate-level netlists: the level's, then its partitions'")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, for the RTL run")
    parser.add_argument("--out", default=None, help="output folder")
    parser.add_argument("--time-limit", type=int, default=3600, help="seconds for each tool")
    options = parser.parse_args()
    level = options.level
    kind = "netlist" if options.netlists else "rtl"
    out = options.out or f"build/tests/xstate/{level}_{kind}"
    os.makedirs(out, exist_ok=True)
    started = time.time()
    models = os.path.join(out, "cells.v")

    # Gather the sources, the ports and the watched signals
    try:
        if options.netlists:
            for path in options.netlists:
                if not os.path.isfile(path):
                    raise NetlistError(f"no netlist {path}")
            modules = read_netlists(options.netlists)
            top = find_top(modules)
            if top != level:
                raise NetlistError(f"the netlists' top module is {top}, not {level}")
            leaves = write_models(used_cells(modules), models)
            ports = {name: (modules[top].ports[name], len(modules[top].bits(name))) for name in modules[top].port_order}
            state = netlist_state(modules, top, leaves, LEVELS[level]["state"])
            sources = [models] + options.netlists
            includes = []
        else:
            files = json.load(open(f"designs/{level}.json"))["files"]
            files = [os.path.join(options.rtl, os.path.relpath(path, "rtl")) for path in files]
            for path in files:
                if not os.path.isfile(path):
                    raise NetlistError(f"no RTL file {path}")
            cells = set()
            for path in files:
                cells.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeregfile_64x64)\s+\w+", open(path).read(), re.M))
            write_models(cells, models)
            top = level
            ports = rtl_ports(files[0], top)
            state = {name: "dut." + name for name in LEVELS[level]["state"]}
            sources = [models] + files
            includes = ["-I", options.rtl]
    except NetlistError as error:
        log(f"FAIL: {error}")
        return 1
    setting = LEVELS[level]
    for name in list(setting["resets"]) + setting["low"] + setting["high"] + setting["outputs"]:
        if name not in ports:
            log(f"FAIL: {top} has no port {name}")
            return 1
    watched = [(name, name) for name in setting["outputs"]] + list(state.items())
    log(f"{level} {kind}: {len(setting['outputs'])} control outputs and {len(state)} control registers watched")

    # Compile and run
    bench = os.path.join(out, "xstate_tb.v")
    write_bench(level, top, ports, watched, bench)
    binary = os.path.join(out, "xstate_tb.vvp")
    log("compiling with Icarus")
    compiled, seconds = run(["iverilog", "-g2012", "-o", binary, "-s", "xstate_tb"] + includes + sources + [bench],
                            os.path.join(out, "compile.log"), options.time_limit)
    log(f"compiled in {seconds:.0f} s")
    if not compiled:
        log("FAIL: the design did not compile")
        return 1
    log("running reset, release, single resets and idle cycles")
    simulation_log = os.path.join(out, "simulation.log")
    simulated, seconds = run(["vvp", "-n", binary], simulation_log, options.time_limit)
    log(f"simulated in {seconds:.0f} s")

    # Read the counts of every watched signal
    counts = {}
    closing = None
    first = {}
    with open(simulation_log) as handle:
        for line in handle:
            line = line.strip()
            match = re.match(r"xstate_tb: (\S+): (\d+) unknown of (\d+)$", line)
            if match:
                counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            match = re.match(r"xstate_tb: cycle (\d+), (.*): (\S+) is (\S+)$", line)
            if match:
                first.setdefault(match.group(3), line[len("xstate_tb: "):])
            if re.match(r"xstate_tb: \d+ signals, \d+ samples, \d+ with unknowns$", line):
                closing = line
    passed = simulated and closing is not None
    print(f"{'signal':<36} {'unknown':>8} {'samples':>8}  first unknown")
    for name, _ in watched:
        if name not in counts:
            print(f"{name:<36} {'-':>8} {'-':>8}  no result")
            passed = False
            continue
        unknown, samples = counts[name]
        print(f"{name:<36} {unknown:>8} {samples:>8}  {first.get(name, '')}")
        if unknown or samples == 0:
            passed = False
    if closing is None:
        log("the simulation gave no summary line")
    log(f"{'PASS' if passed else 'FAIL'}: {level} {kind}, {len(watched)} signals, {time.time() - started:.0f} s in all")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
