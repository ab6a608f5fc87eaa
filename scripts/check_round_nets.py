#!/usr/bin/env python3
# Rounding module nets in a lane netlist
#
# The second stepping's half-to-even change needs the accumulator's low bits
# and sum bit 16 at the kept module lane_round. This check reads a synthesized
# or final lane netlist and fails unless every bit of both inputs is driven by
# a cell output or a module input in the module that holds the instance.

import re
import sys

OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK")


def modules(text):
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
        yield match.group(1), match.group(0)


def bits(connection):
    # a concatenation or a single net, as written by Yosys
    connection = connection.strip()
    if connection.startswith("{"):
        connection = connection[1:-1]
    return [part.strip() for part in connection.split(" , ")]


def main(path):
    text = open(path).read()
    print(f"check_round_nets: reading {path}")
    holders = []
    for name, body in modules(text):
        for match in re.finditer(r"^\s*lane_round\s+(\S+)\s*\((.*?)\);", body, re.S | re.M):
            holders.append((name, body, match.group(1), match.group(2)))
    if len(holders) != 1:
        print(f"check_round_nets: FAIL expected one lane_round instance, found {len(holders)}")
        return 1
    module, body, instance, ports = holders[0]
    print(f"check_round_nets: instance {instance} in module {module}")

    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s+)?(\S+);", body, re.M):
        inputs.add(match.group(2))
    driven = set()
    for pin in OUTPUT_PINS:
        for match in re.finditer(r"\.%s\(([^()]*)\)" % pin, body):
            driven.add(match.group(1).strip())

    failures = 0
    for port, width in (("accumulator_low", 64), ("sum_bit16", 4)):
        match = re.search(r"\.%s\((.*?)\)\s*(,|$)" % port, ports.strip(), re.S)
        if not match:
            print(f"check_round_nets: FAIL port {port} is not connected")
            failures += 1
            continue
        nets = bits(match.group(1))
        if len(nets) == 1 and re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ_]+", nets[0]):
            print(f"check_round_nets: FAIL port {port} tied to constant {nets[0]}")
            failures += 1
            continue
        if len(nets) != width:
            print(f"check_round_nets: FAIL port {port} has {len(nets)} bits, expected {width}")
            failures += 1
            continue
        for net in nets:
            base = re.sub(r"\s*\[\d+\]$", "", net)
            if re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ]+", net):
                print(f"check_round_nets: FAIL {port} bit tied to constant {net}")
                failures += 1
            elif net not in driven and base not in inputs:
                print(f"check_round_nets: FAIL {port} net {net} has no driver in {module}")
                failures += 1
        print(f"check_round_nets: {port} {width} bits checked")

    if failures:
        print(f"check_round_nets: FAIL {failures} problems")
        return 1
    print("check_round_nets: PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_round_nets.py NETLIST")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
