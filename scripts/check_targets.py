# Specification target check

import argparse
import hashlib
import json
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan

# Targets that sign-off does not measure
SLVT_MAX_PCT = 28.0
SPARE_SHARE_PCT = 3.0
SPARE_SPACING_UM = 15.0
# Groups 15 um apart on a square grid leave no point farther than half the
# grid's diagonal from a group, so that is the reach asked of every cell.
SPARE_REACH_UM = SPARE_SPACING_UM / math.sqrt(2)
SPARE_LINK_UM = 1.5
SPARE_GATES = {
    "vpu_top": ("the issue logic", ["XNOR2", "NAND2", "OA21"]),
    "vpu_lane": ("the lane centre", ["NOR4", "AND4", "NAND3", "AND2"]),
}
IR_LIMIT_PCT = {"vpu_lane": 1.0, "vpu_permute": 1.0, "vpu_top": 2.0}
IR_RAIL_PCT = 3.0
PORT_SKEW_PS = 30.0
PARTITIONS = ["vpu_lane", "vpu_permute"]
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}

report = floorplan.report
check = floorplan.check
microns = floorplan.microns
box_um = floorplan.box_um
clock_port = floorplan.clock_port
FLOP = floorplan.FLOP


def area_um2(master):
    return microns(master.getWidth()) * microns(master.getHeight())


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def box_distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def boxes_gap(a, b):
    dx = max(a[0] - b[2], 0.0, b[0] - a[2])
    dy = max(a[1] - b[3], 0.0, b[1] - a[3])
    return math.hypot(dx, dy)


# List the level's logic cells: no macro, filler, decap or tap
def logic_cells():
    cells = []
    for inst in floorplan.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or master.getType().startswith("ENDCAP"):
            continue
        cells.append(inst)
    return cells


# Count the SLVT cells
def slvt():
    cells = logic_cells()
    fast = sum(1 for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
    percent = 100.0 * fast / len(cells)
    report("slvt", percent <= SLVT_MAX_PCT,
           f"{fast} of {len(cells)} cells are SLVT, {percent:.1f}% (at most {SLVT_MAX_PCT:.0f}%)")


# Gather the spare cells into groups by distance
def spare_groups(spares):
    boxes = [box_um(inst.getBBox()) for inst in spares]
    parent = list(range(len(spares)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    order = sorted(range(len(spares)), key=lambda index: boxes[index][0])
    for position, first in enumerate(order):
        for second in order[position + 1:]:
            if boxes[second][0] - boxes[first][2] > SPARE_LINK_UM:
                break
            if boxes_gap(boxes[first], boxes[second]) <= SPARE_LINK_UM:
                parent[root(first)] = root(second)
    members = {}
    for index in range(len(spares)):
        members.setdefault(root(index), []).append(index)
    groups = []
    for indices in members.values():
        box = (min(boxes[i][0] for i in indices), min(boxes[i][1] for i in indices),
               max(boxes[i][2] for i in indices), max(boxes[i][3] for i in indices))
        groups.append({"box": box, "cells": [spares[i] for i in indices]})
    return groups


# Find the logic area: the fenced regions, or else the core less macros
def logic_area():
    block = floorplan.block
    regions = [box_um(box) for region in block.getRegions() for box in region.getBoundaries()]
    if regions:
        return regions, []
    macros = [box_um(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    return [box_um(block.getCoreArea())], macros


# List the logic cells and the spares among them, or report that there are none
def spare_cells_of(item):
    cells = logic_cells()
    spare_cells = [inst for inst in cells if inst.getName().startswith("spare_")]
    if not spare_cells:
        report(item, False, "the level has no spare cells (no instance named spare_*)")
    return cells, spare_cells


# Check the spares' share, spacing, flops and gate mix
def spares():
    cells, spare_cells = spare_cells_of("spares")
    if not spare_cells:
        return
    faults = []

    # Measure the share of the cell area
    # Tie cells hold the spare inputs low but cannot serve a change, so
    # they count in the level's area only.
    cell_area = sum(area_um2(inst.getMaster()) for inst in cells)
    usable = [inst for inst in spare_cells if not inst.getMaster().getType().startswith("CORE_TIE")]
    spare_area = sum(area_um2(inst.getMaster()) for inst in usable)
    share = 100.0 * spare_area / cell_area
    if share < SPARE_SHARE_PCT:
        faults.append(f"spares are {share:.2f}% of the cell area")

    # Measure the distance from each group to its nearest neighbour
    groups = spare_groups(spare_cells)
    widest = 0.0
    for group in groups:
        here = centre(group["box"])
        nearest = min((math.dist(here, centre(other["box"])) for other in groups if other is not group), default=0.0)
        group["nearest"] = nearest
        widest = max(widest, nearest)
    if widest > SPARE_SPACING_UM:
        lonely = max(groups, key=lambda group: group["nearest"])
        faults.append(f"the group at {centre(lonely['box'])[0]:.1f} {centre(lonely['box'])[1]:.1f} "
                      f"is {widest:.1f} um from its nearest neighbour")

    # Hold the spare flops to a clock and a chain
    owner = floorplan.trace_chains()["owner"]
    flops = [inst for inst in spare_cells if FLOP.match(inst.getMaster().getName())]
    unclocked = [inst.getName() for inst in flops if clock_port(inst.findITerm("CLK")) is None]
    unchained = [inst.getName() for inst in flops if inst.getName() not in owner]
    if unclocked:
        faults.append(f"spare flops without a clock: {len(unclocked)} ({', '.join(unclocked[:3])})")
    if unchained:
        faults.append(f"spare flops in no chain: {len(unchained)} ({', '.join(unchained[:3])})")
    if not flops:
        faults.append("no spare flop")

    # Find the gates that the planned changes need near their logic
    if level in SPARE_GATES:
        place, functions = SPARE_GATES[level]
        if level == "vpu_top":
            issue = [centre(box_um(inst.getBBox())) for inst in cells if re.match(r"^u_issue[./]", inst.getName())]
            if not issue:
                raise RuntimeError("no cell of u_issue is found")
            spot = (sum(point[0] for point in issue) / len(issue), sum(point[1] for point in issue) / len(issue))
        else:
            spot = centre(box_um(floorplan.block.getCoreArea()))
        near = [group for group in groups if box_distance(spot, group["box"]) <= SPARE_SPACING_UM]
        masters = {inst.getMaster().getName() for group in near for inst in group["cells"]}
        missing = [function for function in functions
                   if not any(re.match(rf"^{function}x", name) for name in masters)]
        if missing:
            faults.append(f"the {len(near)} groups within {SPARE_SPACING_UM:.0f} um of {place} "
                          f"({spot[0]:.1f} {spot[1]:.1f}) lack " + ", ".join(missing))

    detail = (f"{len(usable)} cells and {len(spare_cells) - len(usable)} ties, {spare_area:.1f} um2, "
              f"{share:.2f}% of {cell_area:.0f} um2 "
              f"(at least {SPARE_SHARE_PCT:.0f}%), {len(groups)} groups at most {widest:.1f} um from a neighbour "
              f"(at most {SPARE_SPACING_UM:.0f}), {len(flops)} spare flops")
    report("spares", not faults, detail + ("" if not faults else "; " + "; ".join(faults[:6])))


# Check that every logic cell has a spare group within the grid's reach
def spare_reach():
    cells, spare_cells = spare_cells_of("spare_reach")
    if not spare_cells:
        return
    groups = spare_groups(spare_cells)
    # Find the logic cell farthest from any group
    areas, macros = logic_area()
    inside = lambda point, box: box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]
    farthest = (0.0, None)
    outside = 0
    spare_names = {inst.getName() for inst in spare_cells}
    for inst in cells:
        if inst.getName() in spare_names:
            continue
        point = centre(box_um(inst.getBBox()))
        if not any(inside(point, box) for box in areas) or any(inside(point, box) for box in macros):
            outside += 1
            continue
        distance = min(box_distance(point, group["box"]) for group in groups)
        if distance > farthest[0]:
            farthest = (distance, inst.getName())
    detail = (f"farthest cell {farthest[1]} {farthest[0]:.1f} um from the nearest of {len(groups)} groups "
              f"(at most {SPARE_REACH_UM:.1f})")
    if outside:
        detail += f", {outside} cells outside the logic area not judged"
    report("spare_reach", farthest[0] <= SPARE_REACH_UM, detail)



# Read a level's sign-off report, made on the databases as they stand
def sign_off_report(name, what):
    path = os.path.join(arguments.reports, name, "report.json")
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} is missing, so the {what} of {name} is not known")
    with open(path) as stream:
        data = json.load(stream)
    if data.get("name") != name:
        raise RuntimeError(f"{path} is the report of {data.get('name')}")
    databases = [file for file in data.get("inputs", {}) if file.endswith(".odb")]
    if not databases:
        raise RuntimeError(f"{path} names no database among its inputs")
    for file in databases:
        if not os.path.isfile(file):
            raise RuntimeError(f"{file}, judged in {path}, is missing")
        with open(file, "rb") as stream:
            if hashlib.sha256(stream.read()).hexdigest() != data["inputs"][file]:
                raise RuntimeError(f"{file} has changed since the run of {path}")
    return data, f"{path} (of {', '.join(databases)})"


# Read the static drop of each rail from a level's sign-off report
def sign_off_drops(name):
    data, source = sign_off_report(name, "IR drop")
    path = os.path.join(arguments.reports, name, "report.json")
    result = data.get("checks", {}).get("ir")
    if result is None:
        raise RuntimeError(f"{path} has no ir check (the run left it out)")
    drops = {}
    for item in result.get("items", []):
        rail = re.match(r"^drop/(.+)$", item.get("name", ""))
        if rail is None:
            continue
        value = re.match(r"^\s*([-+]?\d+(\.\d*)?([eE][-+]?\d+)?) %", item.get("text", ""))
        if value is None:
            raise RuntimeError(f"{path}: cannot read the drop of {rail.group(1)} from '{item.get('text')}'")
        drops[rail.group(1)] = float(value.group(1))
    if not drops:
        raise RuntimeError(f"{path} gives no drop for any rail (ir status {result.get('status')})")
    return drops, source


# Hold each level's drop to its share, and the top plus a partition to the rail's budget
def ir_drop():
    drops, path = sign_off_drops(level)
    limit = IR_LIMIT_PCT[level]
    faults = [f"{rail} drops {value:.3f}% in {level}" for rail, value in sorted(drops.items()) if value > limit]
    detail = ", ".join(f"{rail} {value:.3f}%" for rail, value in sorted(drops.items())) + f" (at most {limit:.1f}%)"
    if level == "vpu_top":
        partitions = {name: sign_off_drops(name)[0] for name in PARTITIONS}
        sums = []
        for rail, value in sorted(drops.items()):
            shares = {name: found[rail] for name, found in partitions.items() if rail in found}
            if len(shares) != len(partitions):
                faults.append(f"{rail} is not reported at every partition")
                continue
            worst = max(shares, key=shares.get)
            total = value + shares[worst]
            sums.append(f"{rail} {value:.3f} + {shares[worst]:.3f} ({worst}) = {total:.3f}%")
            for name, share in sorted(shares.items()):
                if share > IR_LIMIT_PCT[name]:
                    faults.append(f"{rail} drops {share:.3f}% in {name} (at most {IR_LIMIT_PCT[name]:.1f}%)")
            if total > IR_RAIL_PCT:
                faults.append(f"{rail} drops {total:.3f}% from the top's supply pins to a partition's cells")
        detail += "; top and worst partition " + ", ".join(sums) + f" (at most {IR_RAIL_PCT:.0f}%)"
    detail += f"; from {path}"
    report("ir_drop", not faults, detail + ("" if not faults else "; " + "; ".join(faults)))


# Hold the port registers to the plan's bound around the mean clock arrival,
# which sign-off measures against a wider bar of its own
def port_skew():
    data, source = sign_off_report(level, "port-register skew")
    value = data.get("figures", {}).get("port_skew_ns")
    if value is None:
        raise RuntimeError(f"{source} has no port_skew_ns figure (the run left out the clocks check)")
    worst = ""
    items = data.get("checks", {}).get("clocks", {}).get("items", [])
    for item in items:
        found = re.match(r"^\s*([-+]?\d+(\.\d*)?) ns .*?, (\S+) at ", item.get("text", ""))
        if item.get("name", "").startswith("port_skew/") and found and abs(float(found.group(1)) - value) < 1e-6:
            worst = f" at {found.group(3)} ({item['name']})"
            break
    skew_ps = value * 1000.0
    detail = f"{skew_ps:.1f} ps from the mean clock arrival{worst} (at most {PORT_SKEW_PS:.0f}); from {source}"
    report("port_skew", skew_ps <= PORT_SKEW_PS, detail)


# Read the database
parser = argparse.ArgumentParser(description="Check a level's database against the specification's targets")
parser.add_argument("database")
parser.add_argument("--reports", default="build/signoff", help="folder of the sign-off reports, one folder a level")
arguments = parser.parse_args()
floorplan.load(arguments.database)
level = floorplan.level

# Run the items of this level
if "utilization_pct" in floorplan.TARGETS[level]:
    check("utilization", floorplan.utilization)
if "aspect" in floorplan.TARGETS[level]:
    check("aspect", floorplan.aspect)
if level == "vpu_top":
    check("channels", floorplan.channels)
    check("keep_out", floorplan.keep_out)
check("pin_sides", floorplan.pin_sides)
check("slvt", slvt)
check("scan_chains", floorplan.scan_chains)
check("spares", spares)
check("spare_reach", spare_reach)
check("ir_drop", ir_drop)
check("port_skew", port_skew)

results = floorplan.results
failed = results.count(False)
print(f"targets {level}: {results.count(True)} passed, {len(floorplan.open_items)} open, {failed} failed", flush=True)
sys.exit(1 if failed else 0)
