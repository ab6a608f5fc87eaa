# Lherzolite-VPU reference model

import os
import re
from dataclasses import dataclass, field

THREADS = 4
REGISTERS = 64
BANKS = 4
WORDS = 16
MASK32 = (1 << 32) - 1
MASK512 = (1 << 512) - 1

NOP = 0x00
ADD = 0x01
SUB = 0x02
MIN = 0x03
MAX = 0x04
AND = 0x05
OR = 0x06
XOR = 0x07
SEL = 0x08
SLL = 0x09
SRL = 0x0A
SRA = 0x0B
DOT = 0x10
NARROW = 0x11
PERM = 0x18
REDADD = 0x19
REDMAX = 0x1A

ALU_CODES = (ADD, SUB, MIN, MAX, AND, OR, XOR, SEL, SLL, SRL, SRA)
MAC_CODES = (DOT, NARROW)
PERM_CODES = (PERM, REDADD, REDMAX)
UNDEFINED_CODES = tuple(code for code in range(32)
                        if code not in (NOP,) + ALU_CODES + MAC_CODES + PERM_CODES)

# operand slots read by each operation: 0 vs1, 1 vs2, 2 vs3
SOURCE_SLOTS = {
    ADD: (0, 1), SUB: (0, 1), MIN: (0, 1), MAX: (0, 1),
    AND: (0, 1), OR: (0, 1), XOR: (0, 1), SEL: (0, 1, 2),
    SLL: (0,), SRL: (0,), SRA: (0,),
    DOT: (0, 1, 2), NARROW: (2,),
    PERM: (0, 1), REDADD: (0,), REDMAX: (0,),
}

STORE_SLOT = 3

# A0 and its metal-only respin B0
STEPPINGS = ("A0", "B0")


class ModelError(Exception):
    pass


# sizing parameter, taken from the RTL configuration so that the two cannot drift

CONFIG_FILE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "vpu_config.vh")


def read_mults_per_lane(path=CONFIG_FILE):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    found = re.findall(r"\blocalparam\s+(?:integer\s+)?MULTS_PER_LANE\s*=\s*(\d+)\s*;", text)
    if len(found) != 1:
        raise ModelError("%s sets MULTS_PER_LANE %d times" % (path, len(found)))
    value = int(found[0])
    if value not in (8, 16):
        raise ModelError("%s sets MULTS_PER_LANE to %d, not 8 or 16" % (path, value))
    return value


MULTS_PER_LANE = read_mults_per_lane()


def op_class(op):
    if op in ALU_CODES:
        return "alu"
    if op in MAC_CODES:
        return "mac"
    if op in PERM_CODES:
        return "perm"
    return None


def writes(op):
    return op_class(op) is not None


def bank(register):
    return register % BANKS


@dataclass
class Bundle:
    thread: int = 0
    op: int = NOP
    imm: int = 0
    vd: int = 0
    vs1: int = 0
    vs2: int = 0
    vs3: int = 0
    ld_en: bool = False
    ld_vd: int = 0
    st_en: bool = False
    st_vs: int = 0
    note: str = ""

    # bit layout of one word of a bundle file
    def encode(self):
        word = self.thread & 3
        word |= (self.op & 0x1F) << 2
        word |= (self.imm & 0xFF) << 7
        word |= (self.vd & 0x3F) << 15
        word |= (self.vs1 & 0x3F) << 21
        word |= (self.vs2 & 0x3F) << 27
        word |= (self.vs3 & 0x3F) << 33
        word |= int(bool(self.ld_en)) << 39
        word |= (self.ld_vd & 0x3F) << 40
        word |= int(bool(self.st_en)) << 46
        word |= (self.st_vs & 0x3F) << 47
        return word

    @classmethod
    def decode(cls, word):
        return cls(thread=word & 3, op=(word >> 2) & 0x1F, imm=(word >> 7) & 0xFF,
                   vd=(word >> 15) & 0x3F, vs1=(word >> 21) & 0x3F,
                   vs2=(word >> 27) & 0x3F, vs3=(word >> 33) & 0x3F,
                   ld_en=bool((word >> 39) & 1), ld_vd=(word >> 40) & 0x3F,
                   st_en=bool((word >> 46) & 1), st_vs=(word >> 47) & 0x3F)

    def slot_registers(self):
        return (self.vs1, self.vs2, self.vs3, self.st_vs)

    def active_slots(self):
        active = [False, False, False, bool(self.st_en)]
        for slot in SOURCE_SLOTS.get(self.op, ()):
            active[slot] = True
        return active


# element access

def word_of(value, index):
    return (value >> (32 * index)) & MASK32


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def split(value, bits):
    mask = (1 << bits) - 1
    return [(value >> (bits * i)) & mask for i in range(512 // bits)]


def join(elements, bits):
    mask = (1 << bits) - 1
    value = 0
    for i, element in enumerate(elements):
        value |= (element & mask) << (bits * i)
    return value


def element_bits(imm):
    return (8, 16, 32, 32)[imm & 3]


# ALU

def alu(op, imm, a, b, c):
    if op == AND:
        return a & b
    if op == OR:
        return a | b
    if op == XOR:
        return a ^ b
    if op == SEL:
        return (a & c) | (b & ~c & MASK512)
    bits = element_bits(imm)
    mask = (1 << bits) - 1
    shift = ((imm >> 2) & 31) & (bits - 1)
    left = split(a, bits)
    right = split(b, bits)
    result = []
    for x, y in zip(left, right):
        if op == ADD:
            result.append((x + y) & mask)
        elif op == SUB:
            result.append((x - y) & mask)
        elif op == MIN:
            result.append(x if signed(x, bits) <= signed(y, bits) else y)
        elif op == MAX:
            result.append(x if signed(x, bits) >= signed(y, bits) else y)
        elif op == SLL:
            result.append((x << shift) & mask)
        elif op == SRL:
            result.append(x >> shift)
        elif op == SRA:
            result.append((signed(x, bits) >> shift) & mask)
        else:
            raise ModelError("not an ALU operation: 0x%02x" % op)
    return join(result, bits)


# dot product and narrowing

def dot(a, b, c):
    result = []
    for i in range(WORDS):
        total = word_of(c, i)
        for k in range(4):
            byte = 4 * i + k
            total += signed(a >> (8 * byte), 8) * signed(b >> (8 * byte), 8)
        result.append(total & MASK32)
    return join(result, 32)


def narrow_word(word, stepping="A0"):
    accumulator = signed(word, 32)
    rounded = (accumulator + 0x8000) >> 16
    # B0 rounds an exact half to the even neighbour, before the clamp
    if stepping == "B0" and (accumulator & 0xFFFF) == 0x8000:
        rounded &= ~1
    return max(-32768, min(32767, rounded)) & 0xFFFF


def narrow(c, stepping="A0"):
    halfwords = [0] * 32
    for lane in range(4):
        for element in range(4):
            halfwords[8 * lane + element] = narrow_word(word_of(c, 4 * lane + element), stepping)
    return join(halfwords, 16)


# permute and reductions

def permute(a, b):
    result = []
    for i in range(WORDS):
        control = word_of(b, i)
        source = word_of(a, control & 15)
        word = 0
        for j in range(4):
            select = (control >> (4 + 2 * j)) & 3
            word |= ((source >> (8 * select)) & 0xFF) << (8 * j)
        result.append(word)
    return join(result, 32)


def reduce_add(a):
    total = sum(word_of(a, i) for i in range(WORDS)) & MASK32
    return join([total] * WORDS, 32)


def reduce_max(a):
    best = max(signed(word_of(a, i), 32) for i in range(WORDS)) & MASK32
    return join([best] * WORDS, 32)


def execute_operation(op, imm, a, b, c, stepping="A0"):
    if op in ALU_CODES:
        return alu(op, imm, a, b, c)
    if op == DOT:
        return dot(a, b, c)
    if op == NARROW:
        return narrow(c, stepping)
    if op == PERM:
        return permute(a, b)
    if op == REDADD:
        return reduce_add(a)
    if op == REDMAX:
        return reduce_max(a)
    return None


# architectural model

class Architecture:
    """Register state of the four threads. None marks a register whose value is unknown."""

    def __init__(self, stepping="A0"):
        if stepping not in STEPPINGS:
            raise ModelError("unknown stepping %s" % stepping)
        self.stepping = stepping
        self.registers = [[None] * REGISTERS for _ in range(THREADS)]

    def execute(self, bundle, load_value=None, undefined_stores=False):
        """Returns the store value, which is None for no store or, with undefined_stores, an unknown one."""
        registers = self.registers[bundle.thread]

        # read everything before the bundle's own writes
        store_value = None
        if bundle.st_en:
            store_value = registers[bundle.st_vs]
            if store_value is None and not undefined_stores:
                raise ModelError("store of unknown register v%d, thread %d" % (bundle.st_vs, bundle.thread))
        result = None
        if writes(bundle.op):
            operands = [registers[bundle.vs1], registers[bundle.vs2], registers[bundle.vs3]]
            needed = [operands[slot] for slot in SOURCE_SLOTS[bundle.op]]
            if all(value is not None for value in needed):
                values = [0 if value is None else value for value in operands]
                result = execute_operation(bundle.op, bundle.imm, *values, stepping=self.stepping)

        # operation result first, then load data
        if writes(bundle.op):
            registers[bundle.vd] = result
        if bundle.ld_en:
            if load_value is None:
                raise ModelError("load without data")
            registers[bundle.ld_vd] = load_value & MASK512
        return store_value

    def forget(self, thread, register):
        self.registers[thread][register] = None


# issue model

@dataclass
class IssueConfig:
    mults_per_lane: int = MULTS_PER_LANE
    stepping: str = "A0"
    # a held cycle that meets conditions of both groups counts as a hazard stall
    hazard_first: bool = True
    # a bundle with several read cycles measures distances at each slot's own read cycle
    distance_at_slot: bool = False
    # write after write with several read cycles measures from the last read cycle
    waw_at_last: bool = False
    # the oldest load counts its wait from the later of its data arriving and the older load's write
    # (the plan's rule), rather than from its data arriving
    wait_from_head: bool = True
    load_queue_depth: int = 16
    load_buffer_depth: int = 4
    store_credits: int = 8
    load_wait_limit: int = 4

    def write_offset(self, op):
        kind = op_class(op)
        if kind == "alu":
            return 5
        if kind == "mac":
            return 7 if self.mults_per_lane == 16 else 8
        if kind == "perm":
            return 8
        return None

    def mac_bypass_distance(self):
        return self.write_offset(DOT) - 4


def read_steps(bundle, stepping="A0"):
    """Read step of each slot and the number of read cycles."""
    registers = bundle.slot_registers()
    active = bundle.active_slots()

    def conflict(i, j):
        if not (active[i] and active[j]):
            return False
        if bank(registers[i]) != bank(registers[j]):
            return False
        # in B0 two operation sources naming one register read it once
        if stepping == "B0" and i < 3 and j < 3 and registers[i] == registers[j]:
            return False
        return True

    steps = [0, 0, 0, 0]
    for j in range(1, 4):
        taken = {steps[i] for i in range(j) if conflict(i, j)}
        step = 0
        while step in taken:
            step += 1
        steps[j] = step
    cycles = 1 + max([steps[slot] for slot in range(4) if active[slot]], default=0)
    return steps, cycles


@dataclass
class Flight:
    thread: int
    register: int
    kind: str
    offset: int
    issue: int

    @property
    def edge(self):
        return self.issue + self.offset


@dataclass
class QueuedLoad:
    thread: int
    register: int
    bundle: int
    issue: int
    beat: int = None
    present: int = None


@dataclass
class IssueResult:
    bundles: int = 0
    bank_stalls: int = 0
    write_stalls: int = 0
    hazard_stalls: int = 0
    mac_ops: int = 0
    issue_cycles: list = field(default_factory=list)
    store_edges: list = field(default_factory=list)
    load_edges: list = field(default_factory=list)
    last_write_edge: int = 0
    resource_stalls: int = 0
    ambiguous: list = field(default_factory=list)

    def counters(self):
        return (self.bundles, self.bank_stalls, self.write_stalls, self.hazard_stalls, self.mac_ops)


class IssueModel:
    """Cycle model of the issue rules. Cycle 0 accepts the first bundle."""

    def __init__(self, config=None):
        self.config = config or IssueConfig()

    # one read cycle and an operand slot may take a bypass source
    def source_needs_hold(self, flight, distance, slot, single):
        offset = flight.offset
        if distance >= offset - 1:
            return False
        if not single or slot == STORE_SLOT:
            return True
        if flight.kind == "alu" and distance in (1, 2, 3):
            return False
        if flight.kind == "mac" and distance == self.config.mac_bypass_distance():
            return False
        return True

    def youngest_writer(self, flights, thread, register):
        for flight in reversed(flights):
            if flight.thread == thread and flight.register == register:
                return flight
        return None

    def raw_hold(self, bundle, steps, cycles, now, flights, queue, at_slot):
        registers = bundle.slot_registers()
        active = bundle.active_slots()
        for slot in range(4):
            if not active[slot]:
                continue
            register = registers[slot]
            if any(load.thread == bundle.thread and load.register == register for load in queue):
                return True
            flight = self.youngest_writer(flights, bundle.thread, register)
            if flight is None:
                continue
            read_cycle = now + (steps[slot] if at_slot else 0)
            if self.source_needs_hold(flight, read_cycle - flight.issue, slot, cycles == 1):
                return True
        return False

    def waw_hold(self, bundle, cycles, now, flights, queue, at_last):
        if not writes(bundle.op):
            return False
        new_offset = self.config.write_offset(bundle.op)
        issue = now + (cycles - 1 if at_last else 0)
        for flight in flights:
            if flight.thread == bundle.thread and flight.register == bundle.vd:
                if flight.offset - (issue - flight.issue) >= new_offset:
                    return True
        return any(load.thread == bundle.thread and load.register == bundle.vd for load in queue)

    def run(self, bundles, accept=None, load_valid=None, store_ready=None, limit=1000000):
        """Issue the bundles in order.

        accept: acceptance cycle of each bundle (None: the front end is always valid).
        load_valid(cycle): the TCM offers a load beat in that cycle (None: at once).
        store_ready(cycle): tcm_st_ready in that cycle (None: always 1).
        """
        config = self.config
        result = IssueResult()
        flights = []
        reserved = {}
        queue = []
        buffered = 0
        releases = []
        head_since = None
        load_ready = False
        stores_issued = []
        stores_sent = 0
        previous_mac = -10
        now = 1
        index = 0
        first_cycle = None
        step = 0
        count = len(bundles)

        while index < count or queue or stores_sent < len(stores_issued):
            if now > limit:
                raise ModelError("issue model did not finish")

            # load beat accepted at the edge ending this cycle
            offered = load_valid(now) if load_valid else True
            beat_taken = load_ready and offered
            if beat_taken:
                waiting = [load for load in queue if load.beat is None]
                waiting[0].beat = now
                waiting[0].present = now + 1
                buffered += 1
                result.load_edges.append(now)

            # oldest load with data: wait counter for condition 4
            oldest = queue[0] if queue else None
            starving = False
            if oldest is not None and oldest.present is not None:
                since = oldest.present
                if config.wait_from_head and head_since is not None:
                    since = max(since, head_since)
                starving = now - since >= config.load_wait_limit

            # issue stage
            held_by = None
            issued = None
            if index < count:
                bundle = bundles[index]
                arrival = 1 if accept is None else accept[index] + 1
                if now >= arrival:
                    steps, cycles = read_steps(bundle, config.stepping)
                    if first_cycle is None:
                        first_cycle = now
                        step = 0
                    in_first = step == 0
                    in_last = step == cycles - 1
                    hazard = False
                    if in_first:
                        hazard = self.raw_hold(bundle, steps, cycles, now, flights, queue,
                                               config.distance_at_slot)
                        other = self.raw_hold(bundle, steps, cycles, now, flights, queue,
                                              not config.distance_at_slot)
                        waw = self.waw_hold(bundle, cycles, now, flights, queue, config.waw_at_last)
                        other_waw = self.waw_hold(bundle, cycles, now, flights, queue,
                                                  not config.waw_at_last)
                        if cycles > 1 and (hazard != other or waw != other_waw):
                            result.ambiguous.append((index, now, "distance of a bundle with several read cycles"))
                        hazard = hazard or waw
                    write_port = False
                    resource = False
                    if in_last:
                        offset = config.write_offset(bundle.op)
                        if offset is not None:
                            edge_banks = reserved.get(now + offset, set())
                            write_port = bank(bundle.vd) in edge_banks
                            if starving and bank(oldest.register) == bank(bundle.vd):
                                write_port = True
                        if (config.mults_per_lane == 8 and op_class(bundle.op) == "mac"
                                and previous_mac == now - 1):
                            resource = True
                        if bundle.ld_en and len(queue) >= config.load_queue_depth:
                            resource = True
                        if bundle.st_en and len(stores_issued) - stores_sent >= config.store_credits:
                            resource = True
                    if hazard and write_port:
                        result.ambiguous.append((index, now, "hazard and write port in one held cycle"))
                    if hazard and (config.hazard_first or not write_port):
                        held_by = "hazard"
                    elif write_port:
                        held_by = "write"
                    elif hazard:
                        held_by = "hazard"
                    elif resource:
                        held_by = "resource"
                        result.resource_stalls += 1
                    if held_by == "hazard":
                        result.hazard_stalls += 1
                    elif held_by == "write":
                        result.write_stalls += 1
                    elif held_by is None:
                        if in_last:
                            issued = bundle
                        else:
                            result.bank_stalls += 1
                            step += 1

            if issued is not None:
                bundle = issued
                result.bundles += 1
                result.issue_cycles.append(now)
                offset = config.write_offset(bundle.op)
                if offset is not None:
                    flights.append(Flight(bundle.thread, bundle.vd, op_class(bundle.op), offset, now))
                    reserved.setdefault(now + offset, set()).add(bank(bundle.vd))
                    result.last_write_edge = max(result.last_write_edge, now + offset)
                if bundle.op == DOT:
                    result.mac_ops += 1
                if op_class(bundle.op) == "mac":
                    previous_mac = now
                if bundle.ld_en:
                    queue.append(QueuedLoad(bundle.thread, bundle.ld_vd, index, now))
                if bundle.st_en:
                    stores_issued.append(now)
                index += 1
                first_cycle = None

            # oldest load written two edges ahead when its bank is free
            written = None
            if queue and queue[0].present is not None and queue[0].present <= now:
                load = queue[0]
                target = now + 2
                free = bank(load.register) not in reserved.get(target, set())
                later = any(flight.thread == load.thread and flight.register == load.register
                            and flight.edge >= target for flight in flights)
                if free and not later:
                    reserved.setdefault(target, set()).add(bank(load.register))
                    result.last_write_edge = max(result.last_write_edge, target)
                    written = load

            # store beat leaves when the FIFO head is valid and tcm_st_ready is 1
            if stores_sent < len(stores_issued) and stores_issued[stores_sent] + 5 <= now:
                if store_ready is None or store_ready(now):
                    result.store_edges.append(now)
                    stores_sent += 1

            # end of cycle; the lane frees its buffer entry at the write edge
            if written is not None:
                queue.remove(written)
                releases.append(now + 2)
                head_since = now + 1
            buffered -= releases.count(now)
            releases = [edge for edge in releases if edge > now]
            flights = [flight for flight in flights if flight.edge > now]
            waiting = any(load.beat is None for load in queue)
            load_ready = waiting and buffered < config.load_buffer_depth
            now += 1

        return result


def undefined_after_reset(bundles, reset_edge, config=None):
    """Registers that a clk-domain reset leaves undefined.

    The front end offers a bundle at every edge from edge 0, and edge reset_edge is the first
    to sample rst_n low, so bundles 0 to reset_edge - 1 are accepted, at edges 0 to
    reset_edge - 1. A write at the reset edge or earlier takes place, and a register with a
    write due after it is undefined. A load counts as due after it, since its write waits for
    the TCM, whose timing the bench sets.
    """
    config = config or IssueConfig()
    accepted = bundles[:reset_edge]
    result = IssueModel(config).run(accepted)
    if result.issue_cycles != list(range(1, len(accepted) + 1)):
        raise ModelError("a bundle ahead of the reset edge is held, so its acceptance edge is not fixed")
    undefined = set()
    for bundle, issue in zip(accepted, result.issue_cycles):
        offset = config.write_offset(bundle.op)
        if offset is not None and issue + offset > reset_edge:
            undefined.add((bundle.thread, bundle.vd))
        if bundle.ld_en:
            undefined.add((bundle.thread, bundle.ld_vd))
    return undefined


def counter_names():
    return ("BUNDLES", "BANK_STALLS", "WRITE_STALLS", "HAZARD_STALLS", "MAC_OPS")
