#!/usr/bin/env python3
"""SRAM stand-in corners from the kit's spread"""
import glob
import math
import os
import re
import sys

CELL = "DFFHQNx1_ASAP7_75t_R"
SRAM = "fakeregfile_64x64"


def fail(message):
    print(f"sram_corners: FAIL, {message}")
    sys.exit(1)


def cell_text(path, cell):
    text = open(path).read()
    match = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if not match:
        fail(f"{cell} not in {path}")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():index]
    fail(f"{cell} in {path} is not closed")


def group_body(text, start):
    """Text of the brace group that opens at or after start"""
    open_index = text.index("{", start)
    depth = 0
    for index in range(open_index, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_index + 1:index]
    fail("unclosed group")


def first_value(body, table):
    """First entry (smallest slew and load) of a table in a timing group"""
    match = re.search(table + r"\s*\([^)]*\)\s*\{", body)
    if not match:
        return None
    values = re.search(r"values\s*\(\s*\\?\s*\"([^\"]*)\"", group_body(body, match.start()))
    if not values:
        fail(f"{table} has no values")
    return float(values.group(1).split(",")[0])


def arcs(path):
    """{timing_type: {table: value}} of the flop's CLK arcs at one corner"""
    body = cell_text(path, CELL)
    found = {}
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
        group = group_body(body, match.start())
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)", group)
        related = re.search(r"related_pin\s*:\s*\"?(\w+)", group)
        if not kind or not related or related.group(1) != "CLK":
            continue
        kind = kind.group(1)
        if kind not in ("rising_edge", "setup_rising", "hold_rising"):
            continue
        tables = ("cell_rise", "cell_fall") if kind == "rising_edge" else ("rise_constraint", "fall_constraint")
        for table in tables:
            value = first_value(group, table)
            if value is None:
                fail(f"{kind} {table} missing in {path}")
            found.setdefault(kind, {})[table] = value
    for kind in ("rising_edge", "setup_rising", "hold_rising"):
        if kind not in found:
            fail(f"no {kind} arc of {CELL} in {path}")
    return found


# The fakeregfile has a typical view only. Each factor is the spread of the
# kit's DFFHQNx1 between its SS, TT and FF views, taken in the direction that
# bounds both corners, so that one set of derates serves the flow, which
# loads both corners at once, and each sign-off corner. Hold ratios count
# only arcs with a positive typical value, since a ratio across a change of
# sign means nothing.
def factors():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    corners = {}
    for corner in ("SS", "TT", "FF"):
        paths = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_*.lib")))
        if len(paths) != 1:
            fail(f"expected one SEQ RVT {corner} Liberty in {folder}, found {len(paths)}")
        corners[corner] = arcs(paths[0])
    typical = corners["TT"]

    def ratios(kind, corner_names, positive_only=False):
        found = []
        for corner in corner_names:
            for table, value in corners[corner][kind].items():
                base = typical[kind][table]
                if positive_only and base <= 0:
                    continue
                found.append(value / base)
        if not found:
            fail(f"no usable {kind} ratio")
        return found

    late = max(ratios("rising_edge", ["SS"]))
    early = min(ratios("rising_edge", ["FF"]))
    setup = max(ratios("setup_rising", ["SS", "FF"], positive_only=True))
    hold = max(ratios("hold_rising", ["SS", "FF"], positive_only=True))
    return {
        "late": math.ceil(late * 100) / 100,
        "early": math.floor(early * 100) / 100,
        "setup": math.ceil(setup * 100) / 100,
        "hold": max(1.0, math.ceil(hold * 100) / 100),
    }


def commands():
    f = factors()
    target = f"[get_lib_cells */{SRAM}]"
    return [
        f"set_timing_derate -early -cell_delay {f['early']:.2f} {target}",
        f"set_timing_derate -late -cell_delay {f['late']:.2f} {target}",
        f"set_timing_derate -late -cell_check {f['setup']:.2f} {target}",
        f"set_timing_derate -early -cell_check {f['hold']:.2f} {target}",
    ]


# Print the derates, or check that a constraints file holds them
def main():
    lines = commands()
    if len(sys.argv) == 3 and sys.argv[1] == "--check":
        path = sys.argv[2]
        text = [line.strip() for line in open(path)]
        derates = [line for line in text if line.startswith("set_timing_derate") and SRAM in line]
        if derates != lines:
            fail(f"{path} holds {derates}, expected {lines}")
        print(f"sram_corners: {path} holds the kit's spread: " + "; ".join(lines))
        return
    if len(sys.argv) != 1:
        fail("usage: sram_corners.py [--check FILE]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
