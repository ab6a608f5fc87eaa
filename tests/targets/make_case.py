# Target check cases from a placed database

import math
import re
import sys

import odb

CHAIN_FLOPS = 600
GRID_UM = 14.0
GROUP_WIDTH_UM = 3.0
SPARE_MIX = ["NAND2xp5", "NOR2xp33", "INVx1", "BUFx2", "AOI21xp5"]
CENTRE_MIX = {
    "vpu_top": ["XNOR2xp5", "NAND2xp5", "OA21x2"],
    "vpu_lane": ["NOR4xp25", "AND4x1", "NAND3xp33", "AND2x2"],
}
UTILIZATION_PCT = {"vpu_lane": 48.0, "vpu_permute": 50.0}
FLOOR_CASES = ["utilization", "utilization_good", "utilization_high", "aspect", "channels", "pin_side", "keep_out_cell", "keep_out_wire",
               "keep_out_supply", "slvt"]
SCAN_CASES = ["good", "long_chain", "mixed_clock", "unchained", "spare_group", "spare_gates",
              "spare_flop", "spare_share"]

if len(sys.argv) != 4 or sys.argv[3] not in FLOOR_CASES + SCAN_CASES:
    print("usage: openroad -python tests/targets/make_case.py PLACED.odb OUT.odb CASE")
    print("cases: " + " ".join(FLOOR_CASES + SCAN_CASES))
    sys.exit(2)
source, target, case = sys.argv[1:]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
level = block.getName()
dbu = block.getDbUnitsPerMicron()
print(f"Case {case} of {level} from {source}", flush=True)


def um(value):
    return int(round(value * dbu))


def destroy(inst):
    inst.setDoNotTouch(False)
    odb.dbInst_destroy(inst)


def master(name):
    found = database.findMaster(f"{name}_ASAP7_75t_R")
    if found is None:
        raise SystemExit(f"no master {name}_ASAP7_75t_R")
    return found


def logic_cells():
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def keep_out_centre():
    die = block.getDieArea()
    return (die.xMin() + round(0.35 * die.dx()), die.yMin() + round(0.75 * die.dy()))


# Find the clock port behind a clock pin
def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(100):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        through = driver.findITerm("CLK") or driver.findITerm("A")
        if through is None:
            return None
        net = through.getNet()
    return None


# Replace plain flops by SDFH of the same drive and flavour
def scan_replace():
    replaced = 0
    for inst in list(block.getInsts()):
        found = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$", inst.getMaster().getName())
        if found is None:
            continue
        scan = database.findMaster(f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}")
        name = inst.getName()
        location = inst.getLocation()
        orient = inst.getOrient()
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
        destroy(inst)
        inst = odb.dbInst_create(block, scan, name)
        inst.setOrient(orient)
        inst.setLocation(*location)
        inst.setPlacementStatus("PLACED")
        for pin, net in nets.items():
            if net is not None:
                inst.findITerm(pin).connect(net)
        replaced += 1
    print(f"Replaced {replaced} flops", flush=True)


# Find the logic area: the fenced regions, or the core less macros
def logic_area():
    regions = [box for region in block.getRegions() for box in region.getBoundaries()]
    boxes = regions or [block.getCoreArea()]
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes], \
           [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in macros]


# Lay spare groups on a grid over the logic area
def add_spares(share_pct):
    for inst in list(block.getInsts()):
        if inst.getName().startswith("spare_"):
            destroy(inst)
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in logic_cells())
    areas, macros = logic_area()
    sites = []
    for x_low, y_low, x_high, y_high in areas:
        columns = math.ceil((x_high - x_low) / um(GRID_UM))
        rows = math.ceil((y_high - y_low) / um(GRID_UM))
        for column in range(columns):
            for row in range(rows):
                x = x_low + round((column + 0.5) * (x_high - x_low) / columns)
                y = y_low + round((row + 0.5) * (y_high - y_low) / rows)
                if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macros):
                    sites.append((x, y))

    # Put the planned change's gates nearest its logic
    if level == "vpu_top":
        issue = [centre(inst) for inst in logic_cells() if re.match(r"^u_issue[./]", inst.getName())]
        spot = (sum(point[0] for point in issue) / len(issue), sum(point[1] for point in issue) / len(issue))
    else:
        core = block.getCoreArea()
        spot = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
    sites.sort(key=lambda site: math.dist(site, spot))
    group_area = cell_area * share_pct / 100.0 / len(sites)
    clock = block.findBTerm("clk").getNet()
    row_height = block.getRows()[0].getSite().getHeight()
    total = 0
    for group, (x, y) in enumerate(sites):
        names = ["SDFHx1"] + (CENTRE_MIX.get(level, []) if group < 2 else [])
        while sum(master(name).getWidth() * master(name).getHeight() for name in names) < group_area:
            names += SPARE_MIX
        cursor_x, cursor_y = x - um(GROUP_WIDTH_UM) // 2, y - 2 * row_height
        for index, name in enumerate(names):
            cell = master(name)
            if cursor_x + cell.getWidth() > x + um(GROUP_WIDTH_UM) // 2:
                cursor_x, cursor_y = x - um(GROUP_WIDTH_UM) // 2, cursor_y + row_height
            inst = odb.dbInst_create(block, cell, f"spare_{group:02d}_{index:02d}_{name}")
            inst.setLocation(cursor_x, cursor_y)
            inst.setPlacementStatus("PLACED")
            cursor_x += cell.getWidth()
            if name.startswith("SDF"):
                inst.findITerm("CLK").connect(clock)
            total += 1
    print(f"Added {total} spare cells in {len(sites)} groups", flush=True)


# Follow a net through buffers to a partition's pin
def reaches_partition(net):
    pending = [net]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        for pin in net.getITerms():
            if not pin.isInputSignal():
                continue
            inst = pin.getInst()
            if inst.getMaster().isBlock():
                return True
            outputs = [other for other in inst.getITerms() if other.isOutputSignal()]
            inputs = [other for other in inst.getITerms() if other.isInputSignal()]
            if len(inputs) == 1 and len(outputs) == 1:
                pending.append(outputs[0].getNet())
    return False


# Stitch chains by location, one clock domain a chain unless mixed
def stitch(mixed):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    for inst in flops:
        inst.findITerm("SI").disconnect()
    ports = []
    for bterm in block.getBTerms():
        found = re.match(r"^scan_in\[(\d+)\]$", bterm.getName())
        if found is None:
            continue
        # Ports that feed a partition's chain stay as they are
        if reaches_partition(bterm.getNet()):
            continue
        ports.append(int(found.group(1)))
    ports.sort()
    for bit in ports:
        block.findBTerm(f"scan_out[{bit}]").disconnect()
    domains = {}
    for inst in flops:
        domain = "all" if mixed else clock_port(inst.findITerm("CLK"))
        domains.setdefault(domain, []).append(inst)
    chains = []
    for domain, members in sorted(domains.items(), key=lambda entry: str(entry[0])):
        members.sort(key=lambda inst: (centre(inst)[1], centre(inst)[0]))
        count = math.ceil(len(members) / CHAIN_FLOPS)
        length = math.ceil(len(members) / count)
        chains += [members[start:start + length] for start in range(0, len(members), length)]
    if len(chains) > len(ports):
        raise SystemExit(f"{len(chains)} chains need more than the {len(ports)} free scan ports")
    stitched = []
    for bit, members in zip(ports, chains):
        input_port = block.findBTerm(f"scan_in[{bit}]")
        net = input_port.getNet()
        if net is None:
            net = odb.dbNet_create(block, f"case_scan_in_{bit}")
            input_port.connect(net)
        for inst in members:
            inst.findITerm("SI").connect(net)
            output = inst.findITerm("QN")
            net = output.getNet()
            if net is None:
                net = odb.dbNet_create(block, f"case_{inst.getName()}_qn")
                output.connect(net)
        block.findBTerm(f"scan_out[{bit}]").connect(net)
        stitched.append((bit, members))
        print(f"Chain scan_in[{bit}]: {len(members)} flops", flush=True)
    return stitched


# Build the synthetic chains and spares, then plant the case's fault
if case in SCAN_CASES:
    scan_replace()
    add_spares(1.0 if case == "spare_share" else 4.0)
    chains = stitch(case == "mixed_clock")

    if case == "long_chain":
        (first_bit, first), (second_bit, second) = chains[0], chains[1]
        block.findBTerm(f"scan_out[{first_bit}]").disconnect()
        head = second[0].findITerm("SI")
        head.disconnect()
        head.connect(first[-1].findITerm("QN").getNet())
        print(f"Joined scan_in[{first_bit}] to the chain of scan_in[{second_bit}]", flush=True)

    if case == "unchained":
        bit, members = chains[0]
        middle = len(members) // 2
        members[middle].findITerm("SI").disconnect()
        members[middle + 1].findITerm("SI").connect(members[middle - 1].findITerm("QN").getNet())
        print(f"Left {members[middle].getName()} out of scan_in[{bit}]", flush=True)

    spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
    if case == "spare_group":
        doomed = [inst for inst in spares if inst.getName().startswith("spare_05_")]
        for inst in doomed:
            if inst.getMaster().getName().startswith("SDF"):
                feed = inst.findITerm("SI").getNet()
                sink = [pin for pin in inst.findITerm("QN").getNet().getITerms() if pin.getMTerm().getName() == "SI"]
                ports = list(inst.findITerm("QN").getNet().getBTerms())
                for pin in sink:
                    pin.disconnect()
                    pin.connect(feed)
                for port in ports:
                    port.disconnect()
                    port.connect(feed)
            destroy(inst)
        print(f"Removed spare group 05, {len(doomed)} cells", flush=True)

    if case == "spare_gates":
        wanted = CENTRE_MIX[level][0]
        doomed = [inst for inst in spares if inst.getMaster().getName().startswith(wanted)]
        for inst in doomed:
            destroy(inst)
        print(f"Removed {len(doomed)} spare {wanted} cells", flush=True)

    if case == "spare_flop":
        flop = next(inst for inst in spares if inst.getMaster().getName().startswith("SDF"))
        flop.findITerm("CLK").disconnect()
        print(f"Took the clock off {flop.getName()}", flush=True)

# Bring the cells to the target utilization, or 8 points below it (as if
# routed, with a wire on one net) or above it (placed), by removing cells or
# adding buffers
if case in ("utilization", "utilization_good", "utilization_high"):
    offset = {"utilization": -8.0, "utilization_good": 0.0, "utilization_high": 8.0}[case]
    wanted = UTILIZATION_PCT[level] + offset
    if case == "utilization":
        net = next(net for net in block.getNets() if not net.isSpecial() and net.getWire() is None)
        odb.dbWire.create(net)
        print(f"Gave {net.getName()} a wire, so the layout counts as routed", flush=True)
    core = block.getCoreArea()
    macros = sum(inst.getBBox().getDX() * inst.getBBox().getDY() for inst in block.getInsts()
                 if inst.getMaster().isBlock())
    free = core.dx() * core.dy() - macros
    area = lambda inst: inst.getMaster().getWidth() * inst.getMaster().getHeight()
    used = sum(area(inst) for inst in block.getInsts()
               if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER")
    cells = [inst for inst in logic_cells() if inst.getMaster().getType() == "CORE"]
    changed = 0
    while used > wanted / 100.0 * free and cells:
        inst = cells.pop()
        used -= area(inst)
        destroy(inst)
        changed -= 1
    buffer = master("BUFx2")
    while used + buffer.getWidth() * buffer.getHeight() <= wanted / 100.0 * free:
        inst = odb.dbInst_create(block, buffer, f"case_buffer_{changed}")
        inst.setLocation(core.xMin(), core.yMin())
        inst.setPlacementStatus("PLACED")
        used += buffer.getWidth() * buffer.getHeight()
        changed += 1
    print(f"Brought the cells to {100.0 * used / free:.1f}% of the core less macros ({changed:+d} cells)", flush=True)

# Make the die square
if case == "aspect":
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMin() + die.dy(), die.yMax()))
    print("Made the die square", flush=True)

# Widen the channel west of lane 1
if case == "channels":
    lane = block.findInst("u_lane1")
    x, y = lane.getLocation()
    lane.setPlacementStatus("PLACED")
    lane.setLocation(x - um(6.0), y)
    print("Moved u_lane1 6 um west", flush=True)

# Move a TCM data pin to the north edge
if case == "pin_side":
    port = block.findBTerm("tcm_ld_data[0]")
    pin = port.getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    x, width, height = box.xMin(), box.xMax() - box.xMin(), box.yMax() - box.yMin()
    die = block.getDieArea()
    odb.dbBPin_destroy(pin)
    moved = odb.dbBPin_create(port)
    odb.dbBox_create(moved, layer, x, die.yMax() - height, x + width, die.yMax())
    moved.setPlacementStatus("PLACED")
    print("Moved tcm_ld_data[0] to the north edge", flush=True)

# Put a cell in the keep-out
if case == "keep_out_cell":
    x, y = keep_out_centre()
    cell = next(inst for inst in logic_cells() if inst.getName().startswith("u_issue"))
    cell.setLocation(x, y)
    print(f"Moved {cell.getName()} into the keep-out", flush=True)

# Route a signal wire across the keep-out on M3
if case == "keep_out_wire":
    x, y = keep_out_centre()
    net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getWire() is None)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(database.getTech().findLayer("M3"), "ROUTED")
    encoder.addPoint(x, y - um(15.0))
    encoder.addPoint(x, y + um(15.0))
    encoder.end()
    print(f"Routed {net.getName()} across the keep-out on M3", flush=True)

# Run a VDD strap across the keep-out on M2
if case == "keep_out_supply":
    x, y = keep_out_centre()
    supply = block.findNet("VDD")
    strap = odb.dbSWire_create(supply, "ROUTED")
    odb.dbSBox_create(strap, database.getTech().findLayer("M2"), x - um(15.0), y, x + um(15.0), y + um(0.5), "STRIPE")
    print("Ran a VDD strap across the keep-out on M2", flush=True)

# Swap cells to SLVT until 30% of them are
if case == "slvt":
    cells = logic_cells()
    swapped = 0
    for inst in cells:
        if swapped >= 0.30 * len(cells):
            break
        name = inst.getMaster().getName()
        fast = database.findMaster(re.sub(r"_ASAP7_75t_(L|R)$", "_ASAP7_75t_SL", name))
        inst.setDoNotTouch(False)
        if fast is not None and fast.getName() != name and inst.swapMaster(fast):
            swapped += 1
    print(f"Swapped {swapped} of {len(cells)} cells to SLVT", flush=True)

odb.write_db(database, target)
print(f"Wrote {target}", flush=True)
