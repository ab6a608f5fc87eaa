# Floorplan and scan check

import math
import os
import re
import subprocess
import sys

import odb

# Targets of each level
TARGETS = {
    "vpu_lane": {
        "utilization_pct": 48.0,
        "aspect": ("height", 1.3, 0.05),
        "routing_layer": "M6",
    },
    "vpu_permute": {
        "utilization_pct": 50.0,
        "routing_layer": "M6",
    },
    "vpu_top": {
        "aspect": ("width", 2.0, 0.10),
        "routing_layer": "M7",
    },
}
UTILIZATION_TOLERANCE = 3.0
CHAIN_FLOPS = 600
CHANNEL_MAX_UM = 12.0
KEEP_OUT_UM = 20.0
KEEP_OUT_HALO_UM = 2.0
KEEP_OUT_CENTRE = (0.35, 0.75)
KEEP_OUT_LAYERS = ["M1", "M2", "M3", "M4"]
EDGE_TOLERANCE_UM = 0.5
CENTRE_TOLERANCE = 0.10
ROW_ORDER = ["u_lane0", "u_lane1", "u_permute", "u_lane2", "u_lane3"]
BANK_NAME = re.compile(r"banks\\?\[(\d+)\\?\]\.u_sram_(low|high)")
MIRRORED = {"MY", "R180"}
UNMIRRORED = {"R0", "MX"}

results = []


def report(item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)


def microns(value):
    return value / dbu


def box_um(box):
    return (microns(box.xMin()), microns(box.yMin()), microns(box.xMax()), microns(box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Read a variable of a level's flow settings through make
def flow_setting(level, name):
    config = f"flow/{level}/config.mk"
    if not os.path.isfile(config):
        raise RuntimeError(f"{config} is missing")
    printer = "print-%:\n\t@echo '$($*)'\n"
    run = subprocess.run(["make", "-s", "--no-print-directory", "-f", config, "-f", "-", f"print-{name}"],
                         input=printer, capture_output=True, text=True)
    if run.returncode != 0:
        raise RuntimeError(f"make could not read {config}: {run.stderr.strip()}")
    return run.stdout.strip()


# Run one item, failing it if it cannot be evaluated
def check(item, function):
    try:
        function()
    except Exception as error:
        report(item, False, f"not evaluated: {error}")


# Compare the core's utilization by standard cells and macros with the target
def utilization():
    target = TARGETS[level]["utilization_pct"]
    core = block.getCoreArea()
    core_area = microns(core.dx()) * microns(core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        used += microns(master.getWidth()) * microns(master.getHeight())
    percent = 100.0 * used / core_area
    report("utilization", abs(percent - target) <= UTILIZATION_TOLERANCE,
           f"{percent:.1f}% of {core_area:.0f} um2 (target {target:.0f} +/- {UTILIZATION_TOLERANCE:.0f})")


# Compare the die's aspect ratio with the target
def aspect():
    long_side, target, tolerance = TARGETS[level]["aspect"]
    width = microns(die.dx())
    height = microns(die.dy())
    ratio = height / width if long_side == "height" else width / height
    shape = "portrait" if long_side == "height" else "landscape"
    report("aspect", abs(ratio / target - 1.0) <= tolerance,
           f"{width:.2f} x {height:.2f} um, {shape} 1:{ratio:.3f} (target 1:{target} within {tolerance:.0%})")


# Find the die edge that a pin lies on
def pin_edge(bterm):
    boxes = [box_um(box) for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, None
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    distances = {
        "west": left - die_um[0],
        "south": bottom - die_um[1],
        "east": die_um[2] - right,
        "north": die_um[3] - top,
    }
    edge = min(distances, key=distances.get)
    if distances[edge] > EDGE_TOLERANCE_UM:
        edge = "inside"
    return edge, ((left + right) / 2, (bottom + top) / 2)


# List one lane's bits of a bus
def lane_bits(bus, lane, width):
    return {f"{bus}[{bit}]" for bit in range(lane * width, (lane + 1) * width)}


def permute_port(lane):
    return lane_bits("perm_vs1", lane, 128) | lane_bits("perm_vs2", lane, 48) | lane_bits("perm_res", lane, 128)


# Group the ports by the edge that the plan gives them
def pin_groups():
    width = die_um[2] - die_um[0]
    centre_x = (die_um[0] + die_um[2]) / 2
    centre_y = (die_um[1] + die_um[3]) / 2
    west_half = lambda x, y: x < centre_x
    east_half = lambda x, y: x > centre_x
    upper_half = lambda x, y: y >= centre_y
    near_centre = lambda x, y: abs(x - centre_x) <= CENTRE_TOLERANCE * width
    if level == "vpu_top":
        return [
            ("clocks, resets, bundle, AXI4-Lite and scan", r"^(clk|aclk|rst_n|aresetn|bnd_.*|s_axil_.*|scan_.*)$", {"north"}, None),
            ("TCM handshakes at the centre", r"^(tcm_ld_ready|tcm_st_valid)$", {"south"}, near_centre),
            ("TCM beats", r"^tcm_.*$", {"south"}, None),
        ]
    if level == "vpu_lane":
        return [
            ("clock, reset, issue controls and scan", r"^(clk|rst_n|iss_.*|ldw_.*|scan_.*)$", {"north"}, None),
            ("TCM slices", r"^(tcm_ld_data|tcm_st_data)\[\d+\]$", {"south"}, None),
            ("TCM handshakes", r"^(tcm_ld_valid|tcm_ld_ready|tcm_st_ready)$", {"north", "south"}, None),
            ("permute port, upper half", r"^perm_.*$", {"east"}, upper_half),
        ]
    return [
        ("clock, reset, control and scan", r"^(clk|rst_n|perm_valid|perm_op.*|scan_.*)$", {"north"}, None),
        ("lane 0, west of centre", permute_port(0), {"north"}, west_half),
        ("lane 1", permute_port(1), {"west"}, None),
        ("lane 2", permute_port(2), {"east"}, None),
        ("lane 3, east of centre", permute_port(3), {"north"}, east_half),
    ]


# Check every port against its group's edge
def pin_sides():
    groups = pin_groups()
    counts = [0] * len(groups)
    faults = []
    places = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        index = None
        for number, (label, members, edges, where) in enumerate(groups):
            if (isinstance(members, set) and name in members) or (isinstance(members, str) and re.match(members, name)):
                index = number
                break
        if index is None:
            faults.append(f"{name} belongs to no group")
            continue
        label, members, edges, where = groups[index]
        counts[index] += 1
        edge, centre = pin_edge(bterm)
        places[name] = centre
        if edge is None:
            faults.append(f"{name} is not placed")
        elif edge not in edges:
            faults.append(f"{name} ({label}) is on the {edge} edge")
        elif where is not None and not where(*centre):
            faults.append(f"{name} ({label}) is at {centre[0]:.2f} {centre[1]:.2f}")
    for number, (label, members, edges, where) in enumerate(groups):
        if counts[number] == 0:
            faults.append(f"no port in group '{label}'")
    if level == "vpu_top":
        for bus in ["tcm_ld_data", "tcm_st_data"]:
            lanes = []
            for lane in range(4):
                xs = [places[name][0] for name in lane_bits(bus, lane, 128) if places.get(name)]
                lanes.append(sum(xs) / len(xs) if xs else None)
            if None in lanes or lanes != sorted(lanes):
                faults.append(f"{bus} slices are not in lane order from west to east")
    detail = f"{sum(counts)} ports in {len(groups)} groups"
    if faults:
        detail += f", {len(faults)} misplaced: " + "; ".join(faults[:6]) + (" ..." if len(faults) > 6 else "")
    report("pin_sides", not faults, detail)


# Check the lane's SRAM columns and their orientation
def lane_macros():
    centre_x = microns(die.xMin() + die.xMax()) / 2
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_64x64"]
    faults = []
    columns = {"west": [], "east": []}
    for inst in srams:
        name = inst.getName()
        if not inst.isPlaced():
            faults.append(f"{name} is not placed")
            continue
        box = box_um(inst.getBBox())
        column = "west" if (box[0] + box[2]) / 2 < centre_x else "east"
        columns[column].append(inst)
        match = BANK_NAME.search(name)
        if match is None:
            faults.append(f"{name} is no bank SRAM")
            continue
        half = match.group(2)
        wanted = MIRRORED if column == "west" else UNMIRRORED
        if half != ("low" if column == "west" else "high"):
            faults.append(f"{name} stands in the {column} column")
        if inst.getOrient() not in wanted:
            faults.append(f"{name} in the {column} column is {inst.getOrient()}")
    for column, members in columns.items():
        if len(members) != 4:
            faults.append(f"{len(members)} SRAMs in the {column} column")
        banks = [int(BANK_NAME.search(inst.getName()).group(1))
                 for inst in sorted(members, key=lambda inst: inst.getBBox().yMin())
                 if BANK_NAME.search(inst.getName())]
        if banks != sorted(banks):
            faults.append(f"{column} column banks run {banks} from south to north")
    detail = f"{len(srams)} SRAMs, west column mirrored, east column unmirrored"
    report("macro_orientation", not faults and len(srams) == 8, detail + ("" if not faults else ": " + "; ".join(faults)))


# Check that lanes 2 and 3 are mirrored at the top
def top_macros():
    faults = []
    for name in ROW_ORDER:
        inst = block.findInst(name)
        if inst is None:
            faults.append(f"{name} is missing")
            continue
        wanted = MIRRORED if name in ("u_lane2", "u_lane3") else UNMIRRORED
        if inst.getOrient() not in wanted:
            faults.append(f"{name} is {inst.getOrient()}")
    report("macro_orientation", not faults,
           "u_lane2 and u_lane3 mirrored, u_lane0, u_lane1 and u_permute unmirrored" + ("" if not faults else ": " + "; ".join(faults)))


# Check the top's keep-out for cells, obstructions and supply shapes
def keep_out():
    width = microns(die.dx())
    height = microns(die.dy())
    centre_x = microns(die.xMin()) + KEEP_OUT_CENTRE[0] * width
    centre_y = microns(die.yMin()) + KEEP_OUT_CENTRE[1] * height
    half = KEEP_OUT_UM / 2
    region = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
    halo = (region[0] - KEEP_OUT_HALO_UM, region[1] - KEEP_OUT_HALO_UM,
            region[2] + KEEP_OUT_HALO_UM, region[3] + KEEP_OUT_HALO_UM)
    faults = []

    # Find instances in the keep-out and its halo
    inside = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlaps(box_um(inst.getBBox()), halo)]
    if inside:
        faults.append(f"{len(inside)} instances overlap it ({', '.join(inside[:3])})")

    # Cover the keep-out with routing obstructions on each layer
    open_layers = []
    for layer in KEEP_OUT_LAYERS:
        uncovered = [region]
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            if box.getTechLayer() is None or box.getTechLayer().getName() != layer:
                continue
            if obstruction.isExceptPGNetsObstruction():
                faults.append(f"the {layer} obstruction lets supplies through")
            uncovered = subtract(uncovered, box_um(box))
        if uncovered:
            open_layers.append(layer)
    if open_layers:
        faults.append("no obstruction covers it on " + ", ".join(open_layers))

    # Find supply shapes on the obstructed layers
    supplies = {}
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layers = via_layers(box) if box.isVia() else [(box.getTechLayer().getName(), box_um(box))]
                for layer, shape in layers:
                    if layer in KEEP_OUT_LAYERS and overlaps(shape, region):
                        supplies.setdefault(net.getName(), set()).add(layer)
    for net, layers in sorted(supplies.items()):
        faults.append(f"{net} has shapes in it on " + ", ".join(sorted(layers)))
    detail = f"{KEEP_OUT_UM:.0f} x {KEEP_OUT_UM:.0f} um at {region[0]:.2f} {region[1]:.2f}, halo {KEEP_OUT_HALO_UM:.0f} um"
    report("keep_out", not faults, detail + ("" if not faults else ": " + "; ".join(faults[:6])))


# List the metal layers of a supply via
def via_layers(box):
    via = box.getTechVia() or box.getBlockVia()
    return [(layer.getName(), box_um(box)) for layer in (via.getBottomLayer(), via.getTopLayer())]


# Cut a rectangle out of a list of rectangles
def subtract(rectangles, cut):
    remaining = []
    for rect in rectangles:
        if not overlaps(rect, cut):
            remaining.append(rect)
            continue
        left, bottom, right, top = rect
        if cut[0] > left:
            remaining.append((left, bottom, cut[0], top))
        if cut[2] < right:
            remaining.append((cut[2], bottom, right, top))
        middle_left = max(left, cut[0])
        middle_right = min(right, cut[2])
        if cut[1] > bottom:
            remaining.append((middle_left, bottom, middle_right, cut[1]))
        if cut[3] < top:
            remaining.append((middle_left, cut[3], middle_right, top))
    return remaining


# Measure the channels between the partitions at the top
def channels():
    boxes = []
    for name in ROW_ORDER:
        inst = block.findInst(name)
        if inst is None or not inst.isPlaced():
            raise RuntimeError(f"{name} is missing or unplaced")
        boxes.append((name, box_um(inst.getBBox())))
    order = [name for name, box in sorted(boxes, key=lambda entry: entry[1][0])]
    faults = []
    if order != ROW_ORDER:
        faults.append("west to east the row is " + ", ".join(order))
    gaps = []
    for (west, west_box), (east, east_box) in zip(boxes, boxes[1:]):
        gap = east_box[0] - west_box[2]
        gaps.append(gap)
        if gap < 0 or gap > CHANNEL_MAX_UM + 0.001:
            faults.append(f"{west} to {east} is {gap:.3f} um")
        if west_box[3] <= east_box[1] or east_box[3] <= west_box[1]:
            faults.append(f"{west} and {east} do not share a row")
    detail = "channels " + ", ".join(f"{gap:.3f}" for gap in gaps) + f" um (at most {CHANNEL_MAX_UM:.0f})"
    report("channels", not faults, detail + ("" if not faults else ": " + "; ".join(faults)))


# Count the bits of a port
def port_width(names, prefix):
    return sum(1 for name in names if re.match(rf"^{prefix}(\[\d+\])?$", name))


# Compare the chains that the flops need with the scan ports
def scan_chains():
    names = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    scan_in = port_width(names, "scan_in")
    scan_out = port_width(names, "scan_out")
    flops = 0
    partition_chains = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            partition_chains += port_width([mterm.getName() for mterm in master.getMTerms()], "scan_in")
        elif re.match(r"^(DFF|SDF)", master.getName()):
            flops += 1
    own = scan_in - partition_chains
    needed = math.ceil(flops / CHAIN_FLOPS)
    detail = f"{flops} flops need {needed} chains of at most {CHAIN_FLOPS}, {own} scan_in ports of its own"
    if partition_chains:
        detail += f" ({partition_chains} more for the partitions)"
    passed = scan_in > 0 and scan_out == scan_in and needed <= own
    if scan_out != scan_in:
        detail += f", but scan_out has {scan_out}"
    report("scan_chains", passed, detail)


# Read the top routing layer from the flow settings
def routing_layer():
    wanted = TARGETS[level]["routing_layer"]
    setting = flow_setting(level, "MAX_ROUTING_LAYER")
    report("routing_layer", setting == wanted, f"MAX_ROUTING_LAYER is '{setting}' in flow/{level}/config.mk (target {wanted})")


# Read the database
if len(sys.argv) != 2:
    print("usage: openroad -python scripts/check_floorplan.py PLACED.odb")
    sys.exit(2)
path = sys.argv[1]
print(f"Reading {path}", flush=True)
if not os.path.isfile(path):
    print(f"FAIL database: {path} does not exist")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, path)
chip = database.getChip()
block = chip.getBlock() if chip else None
if block is None or block.getName() not in TARGETS:
    print(f"FAIL database: {path} holds no level of this design")
    sys.exit(1)
level = block.getName()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_um = box_um(die)
print(f"Checking {level}, die {die_um[2] - die_um[0]:.2f} x {die_um[3] - die_um[1]:.2f} um", flush=True)

# Run the items of this level
if "utilization_pct" in TARGETS[level]:
    check("utilization", utilization)
if "aspect" in TARGETS[level]:
    check("aspect", aspect)
if level == "vpu_top":
    check("keep_out", keep_out)
    check("channels", channels)
    check("macro_orientation", top_macros)
if level == "vpu_lane":
    check("macro_orientation", lane_macros)
check("pin_sides", pin_sides)
check("scan_chains", scan_chains)
check("routing_layer", routing_layer)

failed = results.count(False)
print(f"floorplan {level}: {results.count(True)} passed, {failed} failed", flush=True)
sys.exit(1 if failed else 0)
