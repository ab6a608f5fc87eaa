# Floorplan and scan check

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
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
BANK_NAME = re.compile(r"banks\\?\[(\d+)\\?\]\.u_sram_(low|high)")
MIRRORED = {"MY", "R180"}
UNMIRRORED = {"R0", "MX"}

results = []
open_items = []
# Bad-input tests set TARGETS_PENDING to /dev/null, so that no row hides a miss
PENDING = os.environ.get("TARGETS_PENDING",
                         os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending"))


# Return the project's own pending keys (those without a colon)
def pending_keys():
    keys = set()
    if os.path.isfile(PENDING):
        with open(PENDING, encoding="utf-8") as handle:
            for line in handle:
                fields = line.split()
                if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                    keys.add(fields[0])
    return keys


# Print one item; a miss listed in signoff/pending as targets-LEVEL-ITEM is
# open, not failed, and a listed item that passes is reported as stale
def report(item, passed, detail):
    key = f"targets-{level}-{item}"
    listed = key in pending_keys()
    if passed and listed:
        print(f"FAIL {item}: {detail}; passes, so its row {key} must leave signoff/pending", flush=True)
        results.append(False)
    elif not passed and listed:
        print(f"OPEN {item}: {detail} (signoff/pending: {key})", flush=True)
        open_items.append(item)
    else:
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
        results.append(passed)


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
        results.append(False)
        print(f"FAIL {item}: not evaluated: {error}", flush=True)


# Tell a routed database from a placed one by its signal wires
def is_routed():
    return any(net.getWire() is not None for net in block.getNets() if not net.isSpecial())


# Compare the area of cells and macros over the core with the target, as the
# plan sizes the outline. The target holds for the routed layout. A placed
# database has yet to gain its clock tree and repair buffers, so there it must
# only stay below the target's upper bound.
def utilization():
    target = TARGETS[level]["utilization_pct"]
    core = box_um(block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = box_um(inst.getBBox())
            width = min(box[2], core[2]) - max(box[0], core[0])
            height = min(box[3], core[3]) - max(box[1], core[1])
            macro_area += max(width, 0.0) * max(height, 0.0)
        elif master.getType() != "CORE_SPACER":
            cell_area += microns(master.getWidth()) * microns(master.getHeight())
    percent = 100.0 * (cell_area + macro_area) / core_area
    detail = (f"{percent:.1f}% ({cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of macros over "
              f"{core_area:.0f} um2 of core), target {target:.0f} +/- {UTILIZATION_TOLERANCE:.0f}; "
              f"cells over the core less macros {100.0 * cell_area / (core_area - macro_area):.1f}%")
    if is_routed():
        report("utilization", abs(percent - target) <= UTILIZATION_TOLERANCE, detail)
    else:
        detail += "; placed, so held only to the upper bound"
        report("utilization", percent <= target + UTILIZATION_TOLERANCE, detail)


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


# Check the top's keep-out for cells, rows, obstructions and wires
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

    # Find rows and routed signal wires in it
    rows = [row.getName() for row in block.getRows() if overlaps(box_um(row.getBBox()), region)]
    if rows:
        faults.append(f"{len(rows)} rows cross it ({', '.join(rows[:3])})")
    wired = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for layer, shape in wire_shapes(net.getWire()):
            if layer in KEEP_OUT_LAYERS and overlaps(shape, region):
                wired.setdefault(net.getName(), set()).add(layer)
    if wired:
        names = sorted(wired)
        faults.append(f"{len(names)} signal nets are routed in it ({', '.join(names[:3])} on "
                      + ", ".join(sorted(wired[names[0]])) + ")")
    detail = f"{KEEP_OUT_UM:.0f} x {KEEP_OUT_UM:.0f} um at {region[0]:.2f} {region[1]:.2f}, halo {KEEP_OUT_HALO_UM:.0f} um"
    report("keep_out", not faults, detail + ("" if not faults else ": " + "; ".join(faults[:6])))


# List the metal layers of a supply via
def via_layers(box):
    via = box.getTechVia() or box.getBlockVia()
    return [(layer.getName(), box_um(box)) for layer in (via.getBottomLayer(), via.getTopLayer())]


# List the layers and boxes of a routed wire
def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            box = (microns(shape.xMin()), microns(shape.yMin()), microns(shape.xMax()), microns(shape.yMax()))
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = [via.getBottomLayer(), via.getTopLayer()] if via else []
            else:
                layers = [shape.getTechLayer()]
            for layer in layers:
                if layer is not None:
                    yield layer.getName(), box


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


# Tell buffers and inverters by their single input and output
single_input_cache = {}


def single_input(master):
    name = master.getName()
    if name not in single_input_cache:
        inputs = [mterm for mterm in master.getMTerms()
                  if mterm.getSigType() not in ("POWER", "GROUND") and mterm.getIoType() == "INPUT"]
        outputs = [mterm for mterm in master.getMTerms()
                   if mterm.getSigType() not in ("POWER", "GROUND") and mterm.getIoType() == "OUTPUT"]
        single_input_cache[name] = (not master.isBlock() and not FLOP.match(name)
                                    and len(inputs) == 1 and len(outputs) == 1)
    return single_input_cache[name]


def output_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Find the clock port behind a clock pin, through buffers and clock gates
clock_cache = {}


def clock_port(iterm):
    net = iterm.getNet() if iterm is not None else None
    path = []
    found = None
    while net is not None and len(path) < 200:
        key = net.getId()
        if key in clock_cache:
            found = clock_cache[key]
            break
        path.append(key)
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            found = ports[0]
            break
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1:
            break
        driver = drivers[0].getInst()
        gate_clock = driver.findITerm("CLK")
        if gate_clock is not None and not FLOP.match(driver.getMaster().getName()):
            net = gate_clock.getNet()
        elif single_input(driver.getMaster()):
            net = [pin for pin in driver.getITerms() if pin.isInputSignal()][0].getNet()
        else:
            break
    for key in path:
        clock_cache[key] = found
    return found


# Find the scan stages that a net reaches through buffers and inverters
def next_stages(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if SCAN_OUT.match(bterm.getName()):
                found.append(("port", bterm.getName(), None))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if FLOP.match(master.getName()) and pin == "SI":
                found.append(("flop", inst.getName(), inst))
            elif master.isBlock() and SCAN_IN.match(pin):
                found.append(("partition", f"{inst.getName()}/{pin}", inst))
            elif single_input(master):
                output = output_iterm(inst)
                if output is not None:
                    pending.append(output.getNet())
    return found


# Trace every chain from scan_in[i] to scan_out[i]
chain_cache = {}


def trace_chains():
    if chain_cache:
        return chain_cache
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    owner = {}
    chains = []
    ports = sorted((int(SCAN_IN.match(bterm.getName()).group(1)), bterm) for bterm in block.getBTerms()
                   if SCAN_IN.match(bterm.getName()))
    for bit, bterm in ports:
        chain = {"bit": bit, "flops": [], "partitions": [], "faults": [], "domains": set(), "used": True}
        chains.append(chain)
        net = bterm.getNet()
        while True:
            stages = next_stages(net) if net is not None else []
            if not stages:
                if not chain["flops"] and not chain["partitions"]:
                    chain["used"] = False
                else:
                    chain["faults"].append(f"scan_in[{bit}] stops at net {net.getName() if net else 'none'}")
                break
            if len(stages) > 1:
                names = ", ".join(name for kind, name, inst in stages[:3])
                chain["faults"].append(f"scan_in[{bit}] branches to {len(stages)} scan inputs ({names})")
                break
            kind, name, inst = stages[0]
            if kind == "port":
                if name != f"scan_out[{bit}]":
                    chain["faults"].append(f"scan_in[{bit}] ends at {name}")
                break
            if kind == "flop":
                if name in owner:
                    chain["faults"].append(f"scan_in[{bit}] reaches {name} of the chain from scan_in[{owner[name]}] again")
                    break
                owner[name] = bit
                chain["flops"].append(inst)
                chain["domains"].add(clock_port(inst.findITerm("CLK")))
                output = output_iterm(inst)
                net = output.getNet() if output is not None else None
                continue
            chain["partitions"].append(name)
            chain["domains"].add(clock_port(inst.findITerm("clk")))
            pin = name.split("/")[-1].replace("scan_in", "scan_out")
            output = inst.findITerm(pin)
            net = output.getNet() if output is not None else None
    chain_cache.update({"chains": chains, "owner": owner, "flops": flops})
    return chain_cache


# Hold the chains to their length, clock domain and cover of the flops
def scan_chains():
    traced = trace_chains()
    chains = [chain for chain in traced["chains"] if chain["used"]]
    faults = []
    for chain in chains:
        faults += chain["faults"]
        bit = chain["bit"]
        if len(chain["flops"]) > CHAIN_FLOPS:
            faults.append(f"scan_in[{bit}] holds {len(chain['flops'])} flops")
        if None in chain["domains"]:
            faults.append(f"scan_in[{bit}] has a flop that no clock port reaches")
        if len(chain["domains"] - {None}) > 1:
            faults.append(f"scan_in[{bit}] mixes clocks " + ", ".join(sorted(chain["domains"] - {None})))
        # A partition's chain is held to the length at its own level
        if chain["partitions"] and (chain["flops"] or len(chain["partitions"]) > 1):
            faults.append(f"scan_in[{bit}] joins {', '.join(chain['partitions'])} to "
                          f"{len(chain['flops'])} flops, so its length is not known here")
    loose = [inst.getName() for inst in traced["flops"] if inst.getName() not in traced["owner"]]
    if loose:
        faults.append(f"flops in no chain: {len(loose)} ({', '.join(loose[:3])})")
    if not chains:
        faults.append("no chain is stitched")
    own = [chain for chain in chains if not chain["partitions"]]
    longest = max((len(chain["flops"]) for chain in own), default=0)
    domains = {}
    for chain in own:
        for domain in chain["domains"] - {None}:
            domains[domain] = domains.get(domain, 0) + 1
    detail = (f"{len(traced['owner'])} of {len(traced['flops'])} flops in {len(own)} chains, longest {longest} "
              f"(at most {CHAIN_FLOPS})")
    if domains:
        detail += ", " + ", ".join(f"{count} on {domain}" for domain, count in sorted(domains.items()))
    through = len(chains) - len(own)
    if through:
        detail += f", {through} partition chains passed through"
    unused = len(traced["chains"]) - len(chains)
    if unused:
        detail += f", {unused} scan ports unused"
    report("scan_chains", not faults,
           detail + ("" if not faults else f"; {len(faults)} faults: " + "; ".join(faults[:6])))


# Read the top routing layer from the flow settings
def routing_layer():
    wanted = TARGETS[level]["routing_layer"]
    setting = flow_setting(level, "MAX_ROUTING_LAYER")
    report("routing_layer", setting == wanted, f"MAX_ROUTING_LAYER is '{setting}' in flow/{level}/config.mk (target {wanted})")


# Open a database and set the level's globals
def load(path):
    global database, block, level, dbu, die, die_um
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


def main():
    if len(sys.argv) != 2:
        print("usage: openroad -python scripts/check_floorplan.py PLACED.odb")
        sys.exit(2)
    load(sys.argv[1])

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
    print(f"floorplan {level}: {results.count(True)} passed, {len(open_items)} open, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


# The target check imports the items above
if __name__ == "__main__":
    main()
