# Lherzolite-VPU test case generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from vpu_model import (ADD, AND, DOT, MASK32, MASK512, MAX, MIN, MULTS_PER_LANE, NARROW, NOP, OR,
                       PERM, REDADD, REDMAX, SEL, SLL, SOURCE_SLOTS, SRA, SRL, STEPPINGS, SUB,
                       UNDEFINED_CODES, XOR, Architecture, Bundle, IssueConfig, IssueModel, join,
                       op_class, read_steps, undefined_after_reset, writes)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/gen_cases.py"

# Stepping of the expected results, set once from the command line. B0's
# segment and store files carry the prefix b0_, and the other files are shared.
STEPPING = "A0"

INIT_BUNDLES = 256
BUNDLE_LIMIT = 4096
LOAD_LIMIT = 1024
STORE_LIMIT = 1024
UNDEFINED_STORE_LIMIT = 64

# segment modes, as the testbench reads them
FRONT = {"always": 0, "random": 1}
LOAD = {"once": 0, "random": 1, "held": 2, "late": 3, "early": 4}
STORE = {"ready": 0, "random": 1, "held": 2, "toggle": 3}

MASK_ALL = 0x1F
MASK_STRUCTURAL = 0x13

OFFSET = IssueConfig().write_offset


def issue_model(**settings):
    return IssueModel(IssueConfig(stepping=STEPPING, **settings))


def register(bank, index):
    return 4 * index + bank


def vector_of_words(words):
    return join([word & MASK32 for word in words], 32)


def vector_of_bytes(values):
    return join([value & 0xFF for value in values], 8)


def vector_of_halfwords(values):
    return join([value & 0xFFFF for value in values], 16)


def random_vector(rng):
    return rng.getrandbits(512)


class Segment:
    def __init__(self, name, front="always", load="once", store="ready", parameter=0,
                 interrupted=False, robust=False, exact=False, timed=False, reset_edge=None,
                 undefined_stores=False):
        self.name = name
        # edge that first samples rst_n low, counted from the first acceptance (the bench
        # reads it as the parameter)
        self.reset_edge = reset_edge
        if reset_edge is not None:
            parameter = reset_edge
        self.undefined_stores = undefined_stores
        self.robust = robust
        self.exact = exact
        self.timed = timed
        self.front = front
        self.load = load
        self.store = store
        self.parameter = parameter
        self.interrupted = interrupted
        self.bundles = []
        self.loads = []

    def add(self, bundle, data=None):
        if bundle.ld_en:
            if data is None:
                raise ValueError("load without data in %s" % self.name)
            self.loads.append(data & MASK512)
        self.bundles.append(bundle)
        return bundle

    def nops(self, count, thread=0):
        for _ in range(count):
            self.add(Bundle(thread=thread))


class Case:
    def __init__(self, name, rng):
        self.name = name
        self.rng = rng
        self.segments = []

    def segment(self, name, **modes):
        segment = Segment(name, **modes)
        self.segments.append(segment)
        return segment


def fill_unused(bundle, rng):
    """Puts random registers in the fields that the bundle does not use."""
    used = SOURCE_SLOTS.get(bundle.op, ())
    if 0 not in used:
        bundle.vs1 = rng.randrange(64)
    if 1 not in used:
        bundle.vs2 = rng.randrange(64)
    if 2 not in used:
        bundle.vs3 = rng.randrange(64)
    if not writes(bundle.op):
        bundle.vd = rng.randrange(64)
    if not bundle.ld_en:
        bundle.ld_vd = rng.randrange(64)
    if not bundle.st_en:
        bundle.st_vs = rng.randrange(64)
    bundle.imm |= 0 if op_class(bundle.op) == "alu" else rng.randrange(256)
    return bundle


class ResultStream:
    """Gives destinations from a pool and stores each result some bundles later."""

    def __init__(self, segment, rng, pool, delay=8):
        self.segment = segment
        self.rng = rng
        self.pool = pool
        self.delay = delay
        self.next = {thread: 0 for thread in range(4)}
        self.pending = []

    def destination(self, thread):
        registers = self.pool[thread] if isinstance(self.pool, dict) else self.pool
        for _ in range(len(registers)):
            candidate = registers[self.next[thread] % len(registers)]
            self.next[thread] += 1
            if all(not (item[0] == thread and item[1] == candidate) for item in self.pending):
                return candidate
        raise ValueError("destination pool exhausted")

    def emit(self, bundle, store=True, junk=True):
        index = len(self.segment.bundles)
        if store and not bundle.st_en:
            for item in self.pending:
                if item[0] == bundle.thread and index - item[2] >= self.delay:
                    bundle.st_en = True
                    bundle.st_vs = item[1]
                    self.pending.remove(item)
                    break
        if writes(bundle.op):
            self.pending.append((bundle.thread, bundle.vd, index))
        if junk:
            fill_unused(bundle, self.rng)
        return self.segment.add(bundle)

    def operation(self, thread, op, imm=0, vs1=0, vs2=0, vs3=0, store=True):
        bundle = Bundle(thread=thread, op=op, imm=imm, vs1=vs1, vs2=vs2, vs3=vs3)
        bundle.vd = self.destination(thread)
        return self.emit(bundle, store)

    def flush(self, spacing=8):
        self.segment.nops(spacing)
        for thread, value, _ in list(self.pending):
            self.segment.add(fill_unused(Bundle(thread=thread, st_en=True, st_vs=value), self.rng))
        self.pending = []


# initial register contents of every case

def make_init(rng):
    segment = Segment("initial registers")
    for thread in range(4):
        for index in range(64):
            bundle = Bundle(thread=thread, ld_en=True, ld_vd=index)
            segment.add(fill_unused(bundle, rng), random_vector(rng))
    return segment


# workload: register-blocked dot products on four threads

# Each thread computes 2 x 2 output tiles, one DOT for each tile element and step. The
# accumulators of alternate tiles, and the operands of alternate steps, use separate registers.
WORKLOAD_TILES = 3
WORKLOAD_STEPS = 4
TILE_ROWS = 2
TILE_COLUMNS = 2
ELEMENTS = TILE_ROWS * TILE_COLUMNS


def bias(column):
    return register(column, 1)


def accumulator(tile, row, column):
    return register(column, 2 + TILE_ROWS * (tile % 2) + row)


def operand_a(step, row):
    return register(2, 2 + TILE_ROWS * (step % 2) + row)


def operand_b(step, column):
    return register(3, 2 + TILE_COLUMNS * (step % 2) + column)


def operand_order(step):
    """The operands of one thread in one step, in the order in which its DOTs first read them."""
    order = []
    for element in range(ELEMENTS):
        row, column = divmod(element, TILE_COLUMNS)
        for value in (operand_a(step, row), operand_b(step, column)):
            if value not in order:
                order.append(value)
    return order


def case_workload(rng):
    case = Case("workload", rng)
    kernel = case.segment("dot kernel", exact=True)
    steps = WORKLOAD_TILES * WORKLOAD_STEPS
    slots = 4 * ELEMENTS

    # DOTs issue every other cycle. Pair p of a step is the DOT of element p // 4 for thread
    # p % 4, then a bundle of the same thread that loads an operand of the next step, stores
    # a finished result, or both. After the last step, empty pairs hold the last stores.
    finished = {}
    for step in range(steps + 1):
        tile, within = divmod(step, WORKLOAD_STEPS)
        following = operand_order(step + 1) if step + 1 < steps else []
        for position in range(slots):
            pair = step * slots + position
            element, thread = divmod(position, 4)
            if step < steps:
                row, column = divmod(element, TILE_COLUMNS)
                vd = accumulator(tile, row, column)
                dot = Bundle(thread=thread, op=DOT, vd=vd, vs1=operand_a(step, row), vs2=operand_b(step, column),
                             vs3=bias(column) if within == 0 else vd)
                kernel.add(fill_unused(dot, rng))

                # store a tile's result in the thread's next pair, 9 cycles after its last DOT
                if within == WORKLOAD_STEPS - 1:
                    finished[pair + 4] = vd
            elif finished:
                kernel.add(fill_unused(Bundle(thread=thread), rng))
            else:
                break

            other = Bundle(thread=thread)
            data = None
            if element < len(following):
                other.ld_en = True
                other.ld_vd = following[element]
                data = random_vector(rng)
            if pair in finished:
                other.st_en = True
                other.st_vs = finished.pop(pair)
            kernel.add(fill_unused(other, rng), data)
    return case


# bank conflicts and replay

def partitions(items):
    if not items:
        yield []
        return
    first, rest = items[0], items[1:]
    for partition in partitions(rest):
        for index in range(len(partition)):
            yield partition[:index] + [[first] + partition[index]] + partition[index + 1:]
        yield [[first]] + partition


def case_bank(rng):
    case = Case("bank", rng)
    segment = case.segment("read patterns")
    pool = {thread: [register(bank, index) for index in range(8, 16) for bank in range(4)]
            for thread in range(4)}
    stream = ResultStream(segment, rng, pool, delay=16)
    shapes = [
        ((0, 1, 2, 3), (DOT, SEL)),
        ((0, 1, 2), (SEL, DOT)),
        ((0, 1, 3), (ADD, PERM, MIN)),
        ((0, 1), (XOR, PERM)),
        ((0, 3), (SLL, REDADD)),
        ((2, 3), (NARROW,)),
        ((0,), (SRA, REDMAX)),
        ((2,), (NARROW,)),
        ((3,), (NOP,)),
    ]
    count = 0
    for slots, ops in shapes:
        for partition in partitions(list(slots)):
            for rotation in range(4):
                thread = count % 4
                op = ops[count % len(ops)]
                bundle = Bundle(thread=thread, op=op, imm=rng.randrange(256) & 0x7D)
                registers = {}
                for block_index, block in enumerate(partition):
                    bank = (rotation + block_index) % 4
                    for member, slot in enumerate(block):
                        registers[slot] = register(bank, (member + rotation) % 8)
                bundle.vs1 = registers.get(0, 0)
                bundle.vs2 = registers.get(1, 0)
                bundle.vs3 = registers.get(2, 0)
                if 3 in registers:
                    bundle.st_en = True
                    bundle.st_vs = stored_or_source(stream, thread, registers[3] % 4, len(segment.bundles),
                                                    registers[3])
                if writes(op):
                    bundle.vd = stream.destination(thread)
                stream.emit(bundle, store=False)
                count += 1

    # two slots naming one register
    same = [
        (DOT, 5, 5, 6),
        (DOT, 5, 6, 5),
        (DOT, 6, 5, 5),
        (DOT, 5, 5, 5),
        (DOT, 4, 4, 8),
        (SEL, 9, 9, 13),
        (ADD, 7, 7, 0),
        (PERM, 2, 2, 0),
        (XOR, 3, 3, 0),
    ]
    for index, (op, vs1, vs2, vs3) in enumerate(same):
        thread = index % 4
        bundle = Bundle(thread=thread, op=op, vs1=vs1, vs2=vs2, vs3=vs3)
        bundle.vd = stream.destination(thread)
        if index % 2 == 0:
            bundle.st_en = True
            bundle.st_vs = vs1
        stream.emit(bundle, store=False)

    # fields that the operation does not read name one bank
    for index, op in enumerate((ADD, SLL, NARROW, NOP, 0x1F, REDADD)):
        thread = index % 4
        bundle = Bundle(thread=thread, op=op, vs1=register(1, 2), vs2=register(1, 3), vs3=register(1, 4),
                        ld_vd=register(1, 5), st_vs=register(1, 6))
        bundle.vd = stream.destination(thread) if writes(op) else register(1, 7)
        stream.emit(bundle, store=False, junk=False)
    stream.flush(spacing=12)
    return case


def stored_or_source(stream, thread, bank, index, fallback):
    for item in stream.pending:
        if item[0] == thread and item[1] % 4 == bank and index - item[2] >= stream.delay:
            stream.pending.remove(item)
            return item[1]
    return fallback


# hazards, bypass and write ports

def case_hazard(rng):
    case = Case("hazard", rng)

    def new_segment(name):
        segment = case.segment(name)
        return segment

    def store_all(segment, items, spacing=10):
        segment.nops(spacing)
        for thread, value in items:
            segment.add(fill_unused(Bundle(thread=thread, st_en=True, st_vs=value), rng))

    # read after write from an ALU producer
    segment = new_segment("alu bypass ages")
    stored = []
    consumers = [
        (ADD, 0), (SUB, 1), (SEL, 2), (DOT, 0), (DOT, 1), (DOT, 2), (NARROW, 2), (PERM, 0), (PERM, 1),
        (REDADD, 0), (SLL, 0),
    ]
    destination = 0
    for distance in (1, 2, 3, 4):
        for op, slot in consumers:
            thread = (destination + distance) % 4
            produced = register(0, 8 + destination % 8)
            segment.add(fill_unused(Bundle(thread=thread, op=ADD, imm=destination % 3, vd=produced,
                                           vs1=register(1, 1), vs2=register(2, 1)), rng))
            segment.nops(distance - 1, thread=(thread + 1) % 4)
            sources = [register(1, 2), register(2, 2), register(3, 2)]
            sources[slot] = produced
            result = register(3, 12 + destination % 4)
            segment.add(fill_unused(Bundle(thread=thread, op=op, imm=1, vd=result, vs1=sources[0],
                                           vs2=sources[1], vs3=sources[2]), rng))
            segment.nops(8, thread=thread)
            stored.append((thread, result))
            if destination % 4 == 3:
                store_all(segment, stored, spacing=2)
                stored = []
            destination += 1
    store_all(segment, stored)

    # store source written by an ALU, DOT, NARROW or permute operation
    segment = new_segment("store distances")
    number = 0
    for op in (ADD, DOT, NARROW, PERM, REDMAX):
        for distance in range(1, OFFSET(op) + 1):
            thread = number % 4
            produced = register(number % 4, 10 + number % 6)
            segment.add(fill_unused(Bundle(thread=thread, op=op, imm=2, vd=produced, vs1=register((number + 1) % 4, 1),
                                           vs2=register((number + 2) % 4, 1),
                                           vs3=register((number + 3) % 4, 1)), rng))
            segment.nops(distance - 1, thread=(thread + 2) % 4)
            segment.add(fill_unused(Bundle(thread=thread, st_en=True, st_vs=produced), rng))
            segment.nops(9)
            number += 1

    # dot and narrow results through the MAC result register
    segment = new_segment("mac result ages")
    stored = []
    number = 0
    pairs = [(DOT, DOT, 2), (DOT, DOT, 0), (DOT, ADD, 1), (DOT, NARROW, 2), (NARROW, ADD, 0), (NARROW, DOT, 2),
             (DOT, PERM, 0)]
    for producer, consumer_op, slot in pairs:
        for distance in range(1, OFFSET(producer)):
            thread = number % 4
            produced = register(0, 4 + number % 8)
            segment.add(fill_unused(Bundle(thread=thread, op=producer, vd=produced, vs1=register(1, 1),
                                           vs2=register(2, 1), vs3=register(3, 1)), rng))
            segment.nops(distance - 1, thread=(thread + 1) % 4)
            sources = [register(1, 2), register(2, 2), register(3, 2)]
            sources[slot] = produced
            result = produced if (consumer_op == DOT and slot == 2) else register(3, 12 + number % 4)
            if consumer_op == PERM:
                result = register(1, 12 + number % 4)
            segment.add(fill_unused(Bundle(thread=thread, op=consumer_op, imm=2, vd=result, vs1=sources[0],
                                           vs2=sources[1], vs3=sources[2]), rng))
            segment.nops(9, thread=thread)
            stored.append((thread, result))
            if len(stored) == 4:
                store_all(segment, stored, spacing=1)
                stored = []
            number += 1
    store_all(segment, stored)

    # permute and reduction sources from the bypass, one or both operands, at every ALU age
    segment = new_segment("permute sources from the bypass")
    stored = []
    number = 0
    producer_ops = (ADD, SUB, XOR, SLL)
    for distance in (1, 2, 3, 4):
        for consumer_op, slots in ((PERM, (0,)), (PERM, (1,)), (PERM, (1, 0)), (REDADD, (0,)), (REDMAX, (0,))):
            thread = number % 4
            sources = [register(2, 2), register(3, 2), register(0, 2)]
            for position, slot in enumerate(slots):
                produced = register(slot, 8 + number % 8)
                segment.add(fill_unused(Bundle(thread=thread, op=producer_ops[(number + position) % 4],
                                               imm=number % 3 | (number % 5) << 2, vd=produced,
                                               vs1=register(2, 1 + position), vs2=register(3, 1)), rng))
                sources[slot] = produced
            segment.nops(distance - 1, thread=(thread + 1) % 4)
            result = register(3, 12 + number % 4)
            segment.add(fill_unused(Bundle(thread=thread, op=consumer_op, vd=result, vs1=sources[0],
                                           vs2=sources[1], vs3=sources[2]), rng))
            segment.nops(9, thread=thread)
            stored.append((thread, result))
            if len(stored) == 4:
                store_all(segment, stored, spacing=1)
                stored = []
            number += 1

    # from the MAC result register, around the distance that it serves
    for producer in (DOT, NARROW):
        served = OFFSET(producer) - 4
        for consumer_op, slot, distances in ((PERM, 0, range(1, OFFSET(producer))), (PERM, 1, (served,)),
                                             (REDADD, 0, (served - 1, served, served + 1)),
                                             (REDMAX, 0, (served,))):
            for distance in distances:
                thread = number % 4
                produced = register(slot, 8 + number % 8)
                segment.add(fill_unused(Bundle(thread=thread, op=producer, vd=produced, vs1=register(1, 1),
                                               vs2=register(2, 1), vs3=register(3, 1)), rng))
                segment.nops(distance - 1, thread=(thread + 1) % 4)
                sources = [register(2, 2), register(3, 2), register(0, 2)]
                sources[slot] = produced
                result = register(3, 12 + number % 4)
                segment.add(fill_unused(Bundle(thread=thread, op=consumer_op, vd=result, vs1=sources[0],
                                               vs2=sources[1], vs3=sources[2]), rng))
                segment.nops(9, thread=thread)
                stored.append((thread, result))
                if len(stored) == 4:
                    store_all(segment, stored, spacing=1)
                    stored = []
                number += 1
    store_all(segment, stored)

    # permute results are never bypassed
    segment = new_segment("permute result ages")
    stored = []
    number = 0
    for producer in (PERM, REDADD, REDMAX):
        for distance in range(1, 8):
            thread = number % 4
            produced = register(2, 4 + number % 8)
            segment.add(fill_unused(Bundle(thread=thread, op=producer, vd=produced, vs1=register(0, 1),
                                           vs2=register(1, 1)), rng))
            segment.nops(distance - 1, thread=(thread + 3) % 4)
            consumer_op = (ADD, DOT, PERM)[number % 3]
            result = register(3, 12 + number % 4)
            segment.add(fill_unused(Bundle(thread=thread, op=consumer_op, vd=result, vs1=produced,
                                           vs2=register(1, 2), vs3=register(0, 2)), rng))
            segment.nops(10, thread=thread)
            stored.append((thread, result))
            if len(stored) == 4:
                store_all(segment, stored, spacing=1)
                stored = []
            number += 1
    store_all(segment, stored)

    # write port: three latencies landing on one bank at one edge
    segment = new_segment("write ports")
    stored = []
    patterns = [
        [(PERM, 0), (DOT, 0)],
        [(PERM, 0), (None, 0), (None, 0), (ADD, 0)],
        [(DOT, 0), (None, 0), (ADD, 0)],
        [(PERM, 0), (DOT, 0), (ADD, 0)],
        [(PERM, 0), (DOT, 0), (None, 0), (ADD, 0)],
        [(REDADD, 1), (NARROW, 1), (SUB, 1)],
        [(PERM, 2), (DOT, 3), (None, 0), (ADD, 2)],
        [(DOT, 1), (DOT, 1), (ADD, 1), (ADD, 1)],
    ]
    for older, younger, bank in ((DOT, ADD, 2), (NARROW, SUB, 3), (PERM, DOT, 0), (REDADD, NARROW, 1)):
        distance = OFFSET(older) - OFFSET(younger)
        if distance > 0:
            patterns.append([(older, bank)] + [(None, 0)] * (distance - 1) + [(younger, bank)])
    number = 0
    for pattern_index, pattern in enumerate(patterns):
        for thread_shift in (0, 1):
            for position, (op, bank) in enumerate(pattern):
                thread = (number + position * thread_shift) % 4
                if op is None:
                    segment.add(Bundle(thread=thread))
                    continue
                result = register(bank, 8 + (number + position) % 8)
                segment.add(fill_unused(Bundle(thread=thread, op=op, imm=1, vd=result,
                                               vs1=register((bank + 1) % 4, 1), vs2=register((bank + 2) % 4, 1),
                                               vs3=register((bank + 3) % 4, 1)), rng))
                stored.append((thread, result))
            segment.nops(10)
            number += 1
        store_all(segment, stored, spacing=2)
        stored = []

    # write after write to one register, with other writes in flight between
    segment = new_segment("write after write")
    stored = []
    number = 0
    for older in (ADD, DOT, NARROW, PERM, REDMAX):
        for younger in (ADD, SLL, DOT, NARROW, PERM, REDADD):
            for distance in (1, 2, 3, 4):
                thread = number % 4
                value = register(number % 4, 8 + number % 8)
                segment.add(fill_unused(Bundle(thread=thread, op=older, imm=2, vd=value,
                                               vs1=register((number + 1) % 4, 1), vs2=register((number + 2) % 4, 1),
                                               vs3=register((number + 3) % 4, 1)), rng))
                for filler in range(distance - 1):
                    if number % 2:
                        other = register((number + 1 + filler) % 4, 4 + filler)
                        segment.add(fill_unused(Bundle(thread=(thread + 1) % 4, op=XOR, vd=other,
                                                       vs1=register(0, 1), vs2=register(1, 1)), rng))
                        stored.append(((thread + 1) % 4, other))
                    else:
                        segment.add(Bundle(thread=(thread + 1) % 4))
                segment.add(fill_unused(Bundle(thread=thread, op=younger, imm=1, vd=value,
                                               vs1=register((number + 1) % 4, 2), vs2=register((number + 2) % 4, 2),
                                               vs3=register((number + 3) % 4, 2)), rng))
                segment.nops(9)
                stored.append((thread, value))
                number += 1
            store_all(segment, stored, spacing=1)
            stored = []

        # the same register number in another thread is no hazard
        value = register(number % 4, 8)
        segment.add(fill_unused(Bundle(thread=0, op=older, vd=value, vs1=register(1, 1), vs2=register(2, 1),
                                       vs3=register(3, 1)), rng))
        segment.add(fill_unused(Bundle(thread=1, op=ADD, imm=2, vd=value, vs1=register(1, 2),
                                       vs2=register(2, 2)), rng))
        segment.nops(9)
        store_all(segment, [(0, value), (1, value)], spacing=1)
        number += 1

    # accumulator reuse by dot products, with DOTs between and with ALU operations between
    segment = new_segment("accumulator reuse")
    stored = []
    for filler_op in (DOT, XOR):
        for distance in range(1, OFFSET(DOT) + 1):
            accumulator_register = register(0, 4 + distance)
            segment.add(fill_unused(Bundle(thread=0, op=DOT, vd=accumulator_register, vs1=register(1, 1),
                                           vs2=register(2, 1), vs3=accumulator_register), rng))
            for filler in range(distance - 1):
                thread = 1 + filler % 3
                other = register(filler % 2, 12 + filler // 3)
                segment.add(fill_unused(Bundle(thread=thread, op=filler_op, vd=other, vs1=register(2, 3),
                                               vs2=register(3, 3), vs3=register((filler + 1) % 2, 1)), rng))
                stored.append((thread, other))
            segment.add(fill_unused(Bundle(thread=0, op=DOT, vd=accumulator_register, vs1=register(1, 2),
                                           vs2=register(2, 2), vs3=accumulator_register), rng))
            stored.append((0, accumulator_register))
            segment.nops(10)
            store_all(segment, stored, spacing=1)
            stored = []

    # four threads with one accumulator each, then two each
    for accumulators in (1, 2):
        for round_number in range(3):
            for slot in range(accumulators):
                for thread in range(4):
                    value = register(slot, 14)
                    segment.add(fill_unused(Bundle(thread=thread, op=DOT, vd=value,
                                                   vs1=register(2, round_number), vs2=register(3, round_number),
                                                   vs3=value), rng))
        segment.nops(10)
        store_all(segment, [(thread, register(slot, 14)) for thread in range(4) for slot in range(accumulators)],
                  spacing=1)
    return case


# ALU operations

def alu_operands(rng):
    byte_values = [0x00, 0x01, 0x7F, 0x80, 0xFF, 0x81, 0x7E, 0x55]
    half_values = [0x0000, 0x7FFF, 0x8000, 0xFFFF, 0x0001]
    word_values = [0x00000000, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF]
    halves_a = [half_values[i // 5] for i in range(25)] + [rng.getrandbits(16) for _ in range(7)]
    halves_b = [half_values[i % 5] for i in range(25)] + [rng.getrandbits(16) for _ in range(7)]
    return [
        vector_of_bytes([byte_values[i // 8] for i in range(64)]),
        vector_of_bytes([byte_values[i % 8] for i in range(64)]),
        vector_of_halfwords(halves_a),
        vector_of_halfwords(halves_b),
        vector_of_words([word_values[i // 4] for i in range(16)]),
        vector_of_words([word_values[i % 4] for i in range(16)]),
        random_vector(rng),
        random_vector(rng),
        vector_of_bytes([0x80 >> (i % 8) | (0x01 << (i % 8)) for i in range(64)]),
        vector_of_words([0x80000000 >> (i * 2) | 1 << i for i in range(16)]),
    ]


def load_operands(case, name, vectors):
    segment = case.segment(name)
    for thread in range(4):
        for index, vector in enumerate(vectors):
            segment.add(fill_unused(Bundle(thread=thread, ld_en=True, ld_vd=register(index % 4, index // 4)),
                                    case.rng), vector)
    return [register(index % 4, index // 4) for index in range(len(vectors))]


def case_alu(rng):
    case = Case("alu", rng)
    operand = load_operands(case, "alu operands", alu_operands(rng))
    segment = case.segment("alu operations")
    pool = [register(bank, index) for index in range(8, 16) for bank in range(4)]
    stream = ResultStream(segment, rng, pool, delay=8)
    pairs = [(0, 1), (2, 3), (4, 5), (6, 7), (1, 0), (5, 4)]
    number = 0
    for op in (ADD, SUB, MIN, MAX):
        for width in range(4):
            for first, second in pairs[:4] + pairs[4 + width % 2:5 + width % 2]:
                imm = width | (rng.randrange(32) << 2) | (rng.randrange(2) << 7)
                stream.operation(number % 4, op, imm, operand[first], operand[second])
                number += 1
    for op in (AND, OR, XOR):
        for first, second in pairs[::2]:
            stream.operation(number % 4, op, rng.randrange(256), operand[first], operand[second])
            number += 1
    for first, second, mask in ((0, 1, 6), (6, 7, 8), (4, 5, 2), (2, 3, 9)):
        stream.operation(number % 4, SEL, rng.randrange(256), operand[first], operand[second], operand[mask])
        number += 1
    for op in (SLL, SRL, SRA):
        for width in range(4):
            bits = (8, 16, 32, 32)[width]
            for amount in (0, 1, bits - 1, 31):
                for source in ((0, 8) if amount in (0, bits - 1) else (6,)):
                    imm = width | ((amount & 31) << 2) | ((number % 3 == 0) << 7)
                    stream.operation(number % 4, op, imm, operand[source])
                    number += 1

    # no operation and undefined codes leave vd alone and read nothing
    for code in (NOP,) + UNDEFINED_CODES:
        thread = number % 4
        target = pool[number % len(pool)]
        bundle = Bundle(thread=thread, op=code, imm=rng.randrange(256), vd=target, vs1=register(2, 1),
                        vs2=register(2, 0), vs3=register(2, 1))
        segment.add(bundle)
        stream.pending.append((thread, target, len(segment.bundles) - 1))
        number += 1
    stream.flush(spacing=8)
    return case


# dot product and narrowing

def mac_operands(rng):
    extremes = [-128, 127, -1, 0, 1, -127, 64, -64]
    narrow_low = [0x00008000, 0x00018000, 0x00028000, 0xFFFF8000, 0xFFFE8000, 0xFFFD8000, 0x00007FFF, 0x00008001,
                  0x00017FFF, 0x00018001, 0xFFFF7FFF, 0xFFFF8001, 0x7FFF7FFF, 0x7FFF8000, 0x7FFFFFFF, 0x80000000]
    narrow_high = [0x80008000, 0x80007FFF, 0xFFFFFFFF, 0x00000000, 0x12345678, 0x8000FFFF, 0x40000000, 0xC0000000,
                   0x7FFE8000, 0x7FFD8000, 0x80018000, 0x80028000, 0xFFFF0000, 0x00010000, 0x7FFF0000, 0x80010000]
    return [
        vector_of_bytes([extremes[i // 8] for i in range(64)]),
        vector_of_bytes([extremes[i % 8] for i in range(64)]),
        vector_of_bytes([-128] * 64),
        vector_of_bytes([127] * 32 + [-128] * 32),
        vector_of_words([0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 0x7FFF0000] * 4),
        vector_of_words(narrow_low),
        vector_of_words(narrow_high),
        random_vector(rng),
        random_vector(rng),
        vector_of_words([0x7FFFFFF0 - i for i in range(8)] + [0x80000010 + i for i in range(8)]),
        vector_of_words([(0x00008000 + (k << 16)) & MASK32 for k in range(-8, 8)]),
        vector_of_words([(0x00008000 + (k << 16)) & MASK32 for k in (-32770, -32769, -32768, -32767, 32765, 32766,
                                                                   32767, 32768, -2, -3, 4, 5, 100, -100, 7, -7)]),
    ]


def case_mac(rng):
    case = Case("mac", rng)
    operand = load_operands(case, "mac operands", mac_operands(rng))
    segment = case.segment("dot and narrow")
    pool = [register(bank, index) for index in range(8, 16) for bank in range(4)]
    stream = ResultStream(segment, rng, pool, delay=8)
    number = 0
    dots = [(0, 1, 4), (2, 2, 4), (3, 2, 9), (0, 0, 7), (1, 1, 8), (7, 8, 4), (2, 3, 9), (3, 3, 4), (8, 7, 5)]
    for first, second, third in dots:
        stream.operation(number % 4, DOT, 0, operand[first], operand[second], operand[third])
        number += 1
    for source in (5, 6, 10, 11, 4, 7, 9):
        stream.operation(number % 4, NARROW, rng.randrange(256), vs3=operand[source])
        number += 1

    # accumulate until the words wrap, then narrow the total
    for thread in range(4):
        total = register(0, 7)
        segment.add(fill_unused(Bundle(thread=thread, op=DOT, vd=total, vs1=operand[2], vs2=operand[2],
                                       vs3=operand[9]), rng))
    for step in range(3):
        for thread in range(4):
            total = register(0, 7)
            segment.add(fill_unused(Bundle(thread=thread, op=DOT, vd=total, vs1=operand[2 + step % 2],
                                           vs2=operand[2], vs3=total), rng))
            segment.nops(2, thread=thread)
    for thread in range(4):
        narrowed = register(1, 7)
        segment.add(fill_unused(Bundle(thread=thread, op=NARROW, vd=narrowed, vs3=register(0, 7)), rng))
    segment.nops(8)
    for thread in range(4):
        stream.pending.append((thread, register(0, 7), 0))
        stream.pending.append((thread, register(1, 7), 0))
    stream.flush(spacing=8)
    return case


# permute and reductions

def permute_operands(rng):
    controls = []
    for k in range(16):
        words = []
        for i in range(16):
            shuffle = 16 * k + i
            words.append(((i + k) % 16) | (shuffle << 4) | (rng.getrandbits(20) << 12))
        controls.append(vector_of_words(words))
    sources = [
        vector_of_bytes([(i * 37 + 11) & 0xFF for i in range(64)]),
        vector_of_words([0xFFFFFFFF] * 16),
        vector_of_words([0x80000000] * 15 + [0x7FFFFFFF]),
        vector_of_words([0x00000005] * 16),
        vector_of_words([(-(i + 3)) & MASK32 for i in range(16)]),
        vector_of_words([0x80000000, 0x7FFFFFFF] + [0] * 14),
        vector_of_words([0x12345678] * 8 + [0x12345677] * 7 + [0x12345678]),
        vector_of_words([0x80000000] * 16),
        vector_of_words([0] * 15 + [0x7FFFFFFF]),
        random_vector(rng),
        random_vector(rng),
    ]
    return sources + controls


def case_permute(rng):
    case = Case("permute", rng)
    vectors = permute_operands(rng)
    sources = load_operands(case, "permute operands", vectors)
    segment = case.segment("permute and reduce")
    pool = [register(bank, index) for index in range(8, 16) for bank in range(4)]
    stream = ResultStream(segment, rng, pool, delay=9)
    number = 0
    for k in range(16):
        stream.operation(number % 4, PERM, 0, sources[0], sources[11 + k])
        number += 1
    for first, second in ((9, 10), (10, 9), (9, 9)):
        stream.operation(number % 4, PERM, 0, sources[first], sources[second])
        number += 1
    for source in (1, 2, 3, 4, 9, 7):
        stream.operation(number % 4, REDADD, 0, sources[source])
        number += 1
    for source in (1, 2, 3, 4, 5, 6, 7, 8, 10):
        stream.operation(number % 4, REDMAX, 0, sources[source])
        number += 1
    stream.flush(spacing=9)

    # Maxima decided by one bit, at every word position and bit position: the largest word
    # has that bit set and zeros below it, the fifteen others clear it and set every bit below.
    vectors = []
    for position in range(16):
        for bit in range(32):
            high = rng.getrandbits(32) & ~((2 << bit) - 1) & MASK32
            winner = (high | 1 << bit) ^ 0x80000000
            others = (high | ((1 << bit) - 1)) ^ 0x80000000
            vectors.append(vector_of_words([winner if word == position else others for word in range(16)]))

    # Each bundle loads the next group's vector, reduces this group's and stores the last
    # group's result, for four threads in turn.
    segment = case.segment("maxima decided by one bit")
    groups = len(vectors) // 4
    for group in range(-1, groups + 1):
        for thread in range(4):
            bundle = Bundle(thread=thread)
            data = None
            if group + 1 < groups:
                bundle.ld_en = True
                bundle.ld_vd = register((group + 1) % 2, 12)
                data = vectors[4 * (group + 1) + thread]
            if 0 <= group < groups:
                bundle.op = REDMAX
                bundle.vs1 = register(group % 2, 12)
                bundle.vd = register(2 + group % 2, 12)
            if 0 <= group - 1 < groups:
                bundle.st_en = True
                bundle.st_vs = register(2 + (group - 1) % 2, 12)
            segment.add(fill_unused(bundle, rng), data)
    return case


# loads, stores, backpressure and credits

def credits_segment(case, rng, name):
    segment = case.segment(name, load="held", store="held")
    for index in range(20):
        thread = index % 4
        bundle = Bundle(thread=thread, op=(NOP, ADD, XOR)[index % 3], vd=register(0, 14 + index % 2),
                        vs1=register(1, 1), vs2=register(2, 1), ld_en=True, ld_vd=register(3, 12 + index // 4 % 4),
                        st_en=True, st_vs=register(0, 1 + index % 4))
        segment.add(fill_unused(bundle, rng), random_vector(rng))
    segment.nops(6)
    for thread in range(4):
        for index in range(4):
            segment.add(fill_unused(Bundle(thread=thread, st_en=True, st_vs=register(3, 12 + index)), rng))
        segment.add(fill_unused(Bundle(thread=thread, st_en=True, st_vs=register(0, 14)), rng))
        segment.add(fill_unused(Bundle(thread=thread, st_en=True, st_vs=register(0, 15)), rng))


def case_loadstore(rng):
    case = Case("loadstore", rng)

    # every bundle loads and stores, with both TCM channels held off at first
    for order in ("stores first", "loads first"):
        credits_segment(case, rng, "credits, " + order)

    # a store in every bundle, streaming one a cycle
    for mode in ("ready", "toggle", "random"):
        segment = case.segment("store stream " + mode, store=mode, parameter=50)
        for index in range(16):
            segment.add(fill_unused(Bundle(thread=index % 4, st_en=True, st_vs=(index * 5) % 64), rng))

    # loads wait behind writes to their bank until load priority holds new writers
    segment = case.segment("load priority")
    for index in range(32):
        bundle = Bundle(thread=index % 2, op=(ADD, SUB)[index % 2], imm=index % 3, vd=register(0, 8 + index // 4 % 4),
                        vs1=register(1, 1), vs2=register(2, 1), ld_en=True, ld_vd=register(0, 12 + index // 4 % 4))
        segment.add(fill_unused(bundle, rng), random_vector(rng))
    segment.nops(4)
    for thread in range(2):
        for index in range(8, 16):
            segment.add(fill_unused(Bundle(thread=thread, st_en=True, st_vs=register(0, index)), rng))

    # loads that wait for data give no load priority: writes to their bank go on
    segment = case.segment("late load data", load="late", parameter=40, exact=True)
    for index in range(4):
        segment.add(fill_unused(Bundle(thread=index, ld_en=True, ld_vd=register(1, 12 + index)), rng),
                    random_vector(rng))
    for index in range(24):
        segment.add(fill_unused(Bundle(thread=index % 4, op=(ADD, SUB, XOR)[index % 3], imm=index % 3,
                                       vd=register(1, 8 + index // 4 % 4), vs1=register(2, 1), vs2=register(3, 1)),
                                rng))
    for index in range(24):
        segment.add(fill_unused(Bundle(thread=index % 4, op=ADD, vd=register(2, 8 + index // 4 % 4),
                                       vs1=register(0, 1), vs2=register(3, 1)), rng))
    segment.nops(4)
    for thread in range(4):
        for value in (register(1, 12 + thread), register(1, 8 + thread), register(2, 8 + thread)):
            segment.add(fill_unused(Bundle(thread=thread, st_en=True, st_vs=value), rng))

    # a load and a store in every bundle with random answers
    segment = case.segment("load and store stream", load="random", store="random", parameter=60)
    for index in range(24):
        thread = index % 4
        bundle = Bundle(thread=thread, ld_en=True, ld_vd=register(index % 4, 8 + index // 4 % 4), st_en=True,
                        st_vs=register((index + 2) % 4, 8 + (index + 8) // 4 % 4))
        segment.add(fill_unused(bundle, rng), random_vector(rng))

    # operation and load naming one register, source written by an older load
    for mode, parameter in (("once", 0), ("late", 12)):
        segment = case.segment("load ordering " + mode, load=mode, parameter=parameter)
        checks = []
        for index, op in enumerate((ADD, DOT, NARROW, PERM, REDMAX, SLL)):
            thread = index % 4
            target = register(index % 4, 10)
            segment.add(fill_unused(Bundle(thread=thread, op=op, imm=1, vd=target, vs1=register((index + 1) % 4, 1),
                                           vs2=register((index + 2) % 4, 1), vs3=register((index + 3) % 4, 1),
                                           ld_en=True, ld_vd=target), rng), random_vector(rng))
            checks.append((thread, target))
        for index, op in enumerate((PERM, DOT, ADD, REDADD)):
            thread = index % 4
            target = register(index % 4, 11)
            segment.add(fill_unused(Bundle(thread=thread, op=op, vd=target, vs1=register((index + 1) % 4, 2),
                                           vs2=register((index + 2) % 4, 2), vs3=register((index + 3) % 4, 2)), rng))
            segment.add(fill_unused(Bundle(thread=thread, ld_en=True, ld_vd=target), rng), random_vector(rng))
            checks.append((thread, target))
        for index, op in enumerate((ADD, PERM, DOT)):
            thread = index % 4
            target = register(index % 4, 12)
            segment.add(fill_unused(Bundle(thread=thread, ld_en=True, ld_vd=target), rng), random_vector(rng))
            segment.add(fill_unused(Bundle(thread=thread, op=op, vd=target, vs1=register((index + 1) % 4, 3),
                                           vs2=register((index + 2) % 4, 3), vs3=register((index + 3) % 4, 3)), rng))
            checks.append((thread, target))
        for thread in range(4):
            target = register(thread, 13)
            segment.add(fill_unused(Bundle(thread=thread, ld_en=True, ld_vd=target), rng), random_vector(rng))
            segment.add(fill_unused(Bundle(thread=thread, ld_en=True, ld_vd=target), rng), random_vector(rng))
            checks.append((thread, target))
        for thread in range(4):
            loaded = register(thread, 14)
            result = register((thread + 1) % 4, 14)
            segment.add(fill_unused(Bundle(thread=thread, ld_en=True, ld_vd=loaded), rng), random_vector(rng))
            segment.add(fill_unused(Bundle(thread=thread, op=SUB, vd=result, vs1=loaded,
                                           vs2=register((thread + 2) % 4, 4)), rng))
            segment.add(fill_unused(Bundle(thread=thread, st_en=True, st_vs=loaded), rng))
            checks.append((thread, result))
        for thread in range(4):
            own = register(thread, 15)
            segment.add(fill_unused(Bundle(thread=thread, op=XOR, vd=own, vs1=register((thread + 1) % 4, 5),
                                           vs2=register((thread + 2) % 4, 5), ld_en=True,
                                           ld_vd=register((thread + 3) % 4, 15), st_en=True, st_vs=own), rng),
                        random_vector(rng))
            segment.add(fill_unused(Bundle(thread=thread, ld_en=True, ld_vd=own, st_en=True, st_vs=own), rng),
                        random_vector(rng))
            checks.append((thread, own))
            checks.append((thread, register((thread + 3) % 4, 15)))
        segment.nops(4)
        for thread, target in checks:
            segment.add(fill_unused(Bundle(thread=thread, st_en=True, st_vs=target), rng))

    # the load queue fills while the TCM holds its beats back
    segment = case.segment("load queue full", load="held")
    for index in range(20):
        segment.add(fill_unused(Bundle(thread=index % 4, ld_en=True, ld_vd=register(0, 15) if index < 4 else
                                       register(index % 4, 9)), rng), random_vector(rng))
    segment.nops(2)
    for thread in range(4):
        segment.add(fill_unused(Bundle(thread=thread, st_en=True, st_vs=register(thread, 9)), rng))

    # Operations write the load's bank at every edge, so the load is written only after load
    # priority has held them. Each load's data arrives after the one before has been written,
    # so that the wait of every load starts when its data arrives.
    spacing = 16
    length = 52
    for name, ops in (("alu", (ADD, SUB, XOR, SLL)), ("permute", (PERM, REDADD)), ("dot and permute", (DOT, PERM))):
        segment = case.segment("load priority, %s stream" % name, timed=True)
        final = {}
        for index in range(length):
            thread = index % 4
            bundle = Bundle(thread=thread, op=ops[index % len(ops)], imm=index % 3, vd=register(1, 8 + index // 4 % 4),
                            vs1=register(2, 1 + index % 2), vs2=register(3, 1 + index % 2), vs3=register(0, 1))
            data = None
            if index % spacing == 4 and index + spacing <= length:
                bundle.ld_en = True
                bundle.ld_vd = register(1, 12 + index // spacing)
                final[(thread, bundle.ld_vd)] = True
                data = random_vector(rng)
            final[(thread, bundle.vd)] = True
            segment.add(fill_unused(bundle, rng), data)
        segment.nops(8)
        for thread, value in final:
            segment.add(fill_unused(Bundle(thread=thread, st_en=True, st_vs=value), rng))
    return case


# AXI4-Lite registers

def case_axil(rng):
    case = Case("axil", rng)
    segment = case.segment("counted program")
    stream = ResultStream(segment, rng, [register(bank, index) for index in range(10, 16) for bank in range(4)])
    for index in range(40):
        op = (DOT, ADD, PERM, SEL, NARROW)[index % 5]
        stream.operation(index % 4, op, index % 4, register(index % 4, 1), register((index + 1) % 4, 2),
                         register((index + 2) % 4, 3))
    stream.flush(spacing=4)

    segment = case.segment("held program", robust=True)
    stream = ResultStream(segment, rng, [register(bank, index) for index in range(10, 16) for bank in range(4)],
                          delay=12)
    for index in range(60):
        stream.operation(index % 4, (ADD, XOR, SUB, MAX)[index % 4], index % 4, register(index % 4, 1),
                         register((index + 1) % 4, 2))
    stream.flush(spacing=8)

    # loads and stores waiting behind a held TCM, for the STATUS depths
    segment = case.segment("status depths", load="held", store="held")
    for index in range(6):
        bundle = Bundle(thread=index % 4, ld_en=True, ld_vd=register(2, 12 + index // 4),
                        st_en=index % 2 == 0, st_vs=register(1, 1 + index))
        segment.add(fill_unused(bundle, rng), random_vector(rng))
    segment.nops(2)
    for thread in range(4):
        segment.add(fill_unused(Bundle(thread=thread, st_en=True, st_vs=register(2, 12)), rng))
    return case


# resets

def scratch_traffic(case, rng, name, count, dense=False):
    segment = case.segment(name, load="early", interrupted=True)
    for index in range(count):
        thread = index % 4
        bundle = Bundle(thread=thread, op=(ADD, DOT, PERM, NOP)[index % 4],
                        vd=register(index % 4, 12 + index // 4 % 4), vs1=register(index % 4, 1),
                        vs2=register((index + 1) % 4, 2), vs3=register((index + 2) % 4, 3))
        if dense or index % 2 == 0:
            bundle.ld_en = True
            bundle.ld_vd = register((index + 1) % 4, 12 + index // 8 % 4)
        bundle.st_en = dense or index % 2 == 1
        bundle.st_vs = register((index + 3) % 4, index // 4 % 8)
        segment.add(fill_unused(bundle, rng), random_vector(rng) if bundle.ld_en else None)


def clean_program(case, rng, name, count):
    segment = case.segment(name)
    stream = ResultStream(segment, rng, [register(bank, index) for index in range(8, 12) for bank in range(4)])
    for index in range(count):
        stream.operation(index % 4, (ADD, DOT, PERM, SUB, NARROW)[index % 5], index % 4,
                         register(index % 4, index % 8), register((index + 1) % 4, 2), register((index + 2) % 4, 3))
        if index % 6 == 0:
            segment.add(fill_unused(Bundle(thread=index % 4, st_en=True, st_vs=register(index % 4, 4 + index % 4)),
                                    rng))
    stream.flush(spacing=4)


def in_flight_segments(case, rng, name, ops, reset_edge, loads, rewrite):
    """Writes due on either side of a reset edge, then stores of every register they name."""
    traffic = case.segment("writes in flight at reset, " + name, reset_edge=reset_edge)
    targets = []
    for index, op in enumerate(ops):
        thread = index % 4

        # sources in three other banks than the destination and the store, so nothing is held
        bundle = Bundle(thread=thread, op=op, imm=rng.randrange(128), vd=register(index % 4, 4 + index // 4),
                        vs1=register((index + 1) % 4, 1), vs2=register((index + 2) % 4, 2),
                        vs3=register((index + 3) % 4, 3))
        data = None
        if index in loads:
            bundle.ld_en = True
            bundle.ld_vd = register(index % 4, 7)
            targets.append((thread, bundle.ld_vd))
            data = random_vector(rng)
        if index % 4 == 0:
            bundle.st_en = True
            bundle.st_vs = register(index % 4, 0)
        targets.append((thread, bundle.vd))
        traffic.add(fill_unused(bundle, rng), data)

    # write some undefined registers again, then store everything
    after = case.segment("stores after reset, " + name, undefined_stores=True)
    for index in rewrite:
        after.add(fill_unused(Bundle(thread=index % 4, op=XOR, vd=register(index % 4, 4 + index // 4),
                                     vs1=register((index + 2) % 4, 3), vs2=register((index + 3) % 4, 1)), rng))
    after.nops(4)
    untouched = [(thread, register((thread + index) % 4, index)) for thread in range(4) for index in range(4)]
    for thread, value in targets + untouched:
        after.add(fill_unused(Bundle(thread=thread, st_en=True, st_vs=value), rng))


def case_reset_clk(rng):
    case = Case("reset_clk", rng)
    scratch_traffic(case, rng, "traffic before first reset", 64)
    clean_program(case, rng, "program after first reset", 24)
    scratch_traffic(case, rng, "traffic before second reset", 64)
    clean_program(case, rng, "program after second reset", 24)
    scratch_traffic(case, rng, "traffic before third reset", 48, dense=True)
    segment = case.segment("loads after third reset")
    for index in range(12):
        thread = index % 4
        segment.add(fill_unused(Bundle(thread=thread, ld_en=True, ld_vd=register(index % 4, 12 + index // 4)), rng),
                    random_vector(rng))
    segment.nops(4)
    for index in range(12):
        segment.add(fill_unused(Bundle(thread=index % 4, st_en=True, st_vs=register(index % 4, 12 + index // 4)), rng))

    # writes in flight at a reset edge a fixed number of edges after the first acceptance
    in_flight_segments(case, rng, "alu", [ADD, SUB, XOR, SLL, MAX, AND, SEL, OR, MIN, SRA, SRL, ADD], 8,
                       loads=(1, 6), rewrite=(3, 5))
    in_flight_segments(case, rng, "dot and permute", [DOT, PERM, ADD, NARROW, REDADD, XOR, DOT, REDMAX, SUB, PERM,
                                                      NARROW, ADD], 10, loads=(2,), rewrite=(4, 6))
    return case


def case_reset_aclk(rng):
    case = Case("reset_aclk", rng)
    clean_program(case, rng, "program under AXI4-Lite reset", 64)
    clean_program(case, rng, "program held by CTRL", 30)
    return case


# two sources naming one register, against two registers in one bank

PAIR_FORMS = [
    # name, operation, roles of vs1, vs2 and vs3, role of the store source
    ("vs1 and vs2 name one register", ADD, ("same", "same", "far"), None),
    ("vs1 and vs3 name one register", SEL, ("same", "far", "same"), None),
    ("vs2 and vs3 name one register", DOT, ("far", "same", "same"), None),
    ("all three sources name one register", DOT, ("same", "same", "same"), None),
    ("vs1 and vs2 name one register, vs3 another in its bank", SEL, ("same", "same", "near"), None),
    ("vs1 and vs2 name one register, vs3 and the store others in its bank", DOT, ("same", "same", "near"), "third"),
    ("vs1, vs2 and the store name one register", ADD, ("same", "same", "far"), "same"),
    ("vs1 and vs2 name two registers in one bank", ADD, ("same", "near", "far"), None),
    ("vs1 and vs3 name two registers in one bank", SEL, ("same", "far", "near"), None),
    ("three sources name three registers in one bank", DOT, ("same", "near", "third"), None),
]


def case_pairs(rng):
    """One segment for each form, in every bank and every thread, then stores of the results.

    A segment's only stalls are bank stalls, so the bench can check its held cycles against
    BANK_STALLS. A NOP follows each MAC operation, since with 8 multipliers a MAC issued in the
    next cycle would wait for the second pass.
    """
    case = Case("pairs", rng)
    for name, op, sources, store in PAIR_FORMS:
        segment = case.segment(name)
        results = []
        for bank in range(4):
            for thread in range(4):
                role = {"same": register(bank, 1 + thread), "near": register(bank, 5 + thread),
                        "third": register(bank, 9 + thread), "far": register((bank + 1) % 4, 1 + thread)}
                bundle = Bundle(thread=thread, op=op, imm=bank % 3, vd=register(bank, 15))
                bundle.vs1, bundle.vs2, bundle.vs3 = (role[slot] for slot in sources)
                if store is not None:
                    bundle.st_en = True
                    bundle.st_vs = role[store]
                segment.add(fill_unused(bundle, rng))
                if op_class(op) == "mac":
                    segment.add(fill_unused(Bundle(thread=thread), rng))
                results.append((thread, bundle.vd))
        segment.nops(8)
        for thread, value in results:
            segment.add(fill_unused(Bundle(thread=thread, st_en=True, st_vs=value), rng))

        result = issue_model().run(segment.bundles)
        if result.write_stalls or result.hazard_stalls or result.resource_stalls:
            raise ValueError("%s: bundles are held for more than bank conflicts" % name)
    return case


# narrowing of exact halves and at the saturation limits

def halves(values):
    return [(value << 16 | 0x8000) & MASK32 for value in values]


def case_halves(rng):
    case = Case("halves", rng)
    vectors = [
        vector_of_words(halves([0, 1, 2, 3, 4, 5, 100, 101, 0x1234, 0x1235, 32764, 32765, 32766, 32767])
                        + [0x7FFF7FFF, 0x7FFFFFFF]),
        vector_of_words(halves([-1, -2, -3, -4, -5, -6, -100, -101, -32763, -32764, -32765, -32766, -32767,
                                -32768]) + [0x80000000, 0x80007FFF]),
        vector_of_words([0x00027FFF, 0x00028001, 0xFFFD7FFF, 0xFFFD8001, 0x00017FFF, 0x00018001, 0xFFFE7FFF,
                         0xFFFE8001, 0x7FFE7FFF, 0x7FFE8001, 0x80017FFF, 0x80018001, 0x00000000, 0xFFFFFFFF,
                         0x00007FFF, 0xFFFF8001]),
        vector_of_words(halves([rng.randrange(-32768, 32768) for _ in range(16)])),
    ]
    operand = load_operands(case, "narrow operands", vectors)
    segment = case.segment("narrow exact halves")
    pool = [register(bank, index) for index in range(8, 16) for bank in range(4)]
    stream = ResultStream(segment, rng, pool, delay=8)
    for thread in range(4):
        for source in operand:
            stream.operation(thread, NARROW, rng.randrange(256), vs3=source)
    stream.flush(spacing=8)
    return case


# random programs

RANDOM_OPS = [ADD, SUB, MIN, MAX, AND, OR, XOR, SEL, SLL, SRL, SRA, DOT, DOT, DOT, NARROW, PERM, REDADD, REDMAX,
              NOP, 0x0C, 0x13, 0x1B]


def random_bundle(rng, recent, loads):
    thread = rng.randrange(4)
    op = rng.choice(RANDOM_OPS)
    bundle = Bundle(thread=thread, op=op, imm=rng.randrange(256))

    # favour registers written a few bundles ago
    def pick():
        mine = [value for owner, value in recent if owner == thread]
        if mine and rng.random() < 0.5:
            return rng.choice(mine[-6:])
        if rng.random() < 0.3:
            return register(rng.randrange(4), rng.randrange(4))
        return rng.randrange(64)

    bundle.vd = pick()
    bundle.vs1 = pick()
    bundle.vs2 = pick()
    bundle.vs3 = pick()
    if loads and rng.random() < 0.3:
        bundle.ld_en = True
        bundle.ld_vd = pick()
    if rng.random() < 0.25:
        bundle.st_en = True
        bundle.st_vs = pick()
    return bundle


def random_segment(case, rng, name, count, loads, **modes):
    segment = case.segment(name, **modes)
    recent = []
    models = [IssueModel(IssueConfig(stepping=stepping)) for stepping in STEPPINGS]
    while len(segment.bundles) < count:
        bundle = random_bundle(rng, recent, loads)
        segment.add(bundle, random_vector(rng) if bundle.ld_en else None)
        if not loads:
            # keep out programs whose counters depend on a reading that the plan leaves open, in
            # either stepping, so that both steppings run the same program
            if any(model.run(segment.bundles).ambiguous for model in models):
                segment.bundles.pop()
                continue
        if writes(bundle.op):
            recent.append((bundle.thread, bundle.vd))
        if bundle.ld_en:
            recent.append((bundle.thread, bundle.ld_vd))

    # store every register written since it was last stored
    unseen = {}
    for bundle in segment.bundles:
        if bundle.st_en:
            unseen.pop((bundle.thread, bundle.st_vs), None)
        if writes(bundle.op):
            unseen[(bundle.thread, bundle.vd)] = True
        if bundle.ld_en:
            unseen[(bundle.thread, bundle.ld_vd)] = True
    segment.nops(10)
    for thread, value in unseen:
        segment.add(fill_unused(Bundle(thread=thread, st_en=True, st_vs=value), rng))


def case_random(rng, number):
    case = Case("random%d" % number, rng)
    random_segment(case, rng, "random program with loads", 200, True, front="random", load="random",
                   store="random", parameter=65)
    random_segment(case, rng, "random program without loads", 160, False)
    return case


# output

def hex_word(value, bits):
    return "%0*x" % (bits // 4, value)


def write_file(name, lines):
    command = COMMAND if STEPPING == "A0" else "%s --stepping %s" % (COMMAND, STEPPING)
    text = "// generated by %s; do not edit\n" % command + "".join(line + "\n" for line in lines)
    path = os.path.join(CASES, name)

    # leave an unchanged file alone, since a bench may be reading it
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return len(text)
    with open(path, "w") as handle:
        handle.write(text)
    return len(text)


def packed_lines(bundles):
    """One line for each bundle, with a run of equal empty bundles as one line and a repeat count in bits 63:56."""
    lines = []
    index = 0
    while index < len(bundles):
        word = bundles[index].encode()
        empty = bundles[index].op == NOP and not bundles[index].ld_en and not bundles[index].st_en
        repeats = 0
        while (empty and index + repeats + 1 < len(bundles) and repeats < 255
               and bundles[index + repeats + 1].encode() == word):
            repeats += 1
        lines.append(hex_word(word | repeats << 56, 64))
        index += repeats + 1
    return lines


def structural_counters(bundles):
    counters = [len(bundles), 0, 0, 0, 0]
    for bundle in bundles:
        counters[1] += read_steps(bundle, STEPPING)[1] - 1
        counters[4] += bundle.op == DOT
    return counters


def robust_counters(bundles, rng, tries=12):
    """Counters that stay the same under random front-end gaps and store backpressure."""
    model = issue_model()
    base = model.run(bundles).counters()
    for _ in range(tries):
        accept = []
        cycle = 0
        for _ in bundles:
            cycle += 1 + (rng.randrange(4) if rng.random() < 0.4 else 0)
            accept.append(cycle)
        ready = {}
        trial = model.run(bundles, accept=accept,
                          store_ready=lambda c: ready.setdefault(c, rng.random() < 0.5)).counters()
        if trial != base:
            return False
    return True


def expected_counters(segment, rng):
    """Counters to compare and the mask of those that the plan fixes exactly."""
    reads = any(any(bundle.active_slots()) for bundle in segment.bundles)
    operations = any(writes(bundle.op) for bundle in segment.bundles)
    if segment.loads:
        counters = structural_counters(segment.bundles)
        if not reads and not operations:
            return counters, MASK_ALL, []

        # a segment built so that no bundle can be held, whatever the load timing
        if segment.exact:
            delay = segment.parameter
            result = issue_model().run(segment.bundles, load_valid=lambda cycle: cycle >= delay)
            if result.write_stalls or result.hazard_stalls:
                raise ValueError("%s: bundles are held" % segment.name)
            return counters, MASK_ALL, []

        # loads answered at once, one waiting at a time, so that the model fixes every counter
        if segment.timed:
            if (segment.front, segment.load, segment.store) != ("always", "once", "ready"):
                raise ValueError("%s: a timed segment needs a front end, TCM and store port that never wait"
                                 % segment.name)
            result = issue_model().run(segment.bundles)
            other = issue_model(wait_from_head=False).run(segment.bundles)
            if result.counters() != other.counters():
                raise ValueError("%s: counters depend on when a load starts to wait" % segment.name)
            if result.ambiguous:
                raise ValueError("%s: %s" % (segment.name, result.ambiguous[0][2]))
            return list(result.counters()), MASK_ALL, []
        return counters, MASK_STRUCTURAL, []
    result = issue_model().run(segment.bundles)
    mask = MASK_ALL
    if segment.robust or segment.front != "always" or segment.store != "ready":
        if not robust_counters(segment.bundles, rng):
            if segment.robust:
                raise ValueError("%s: counters depend on timing" % segment.name)
            mask = MASK_STRUCTURAL
    for index, cycle, reason in result.ambiguous:
        if reason.startswith("distance") and mask == MASK_ALL:
            raise ValueError("%s: bundle %d depends on an open reading (%s)" % (segment.name, index, reason))
    return list(result.counters()), mask, result.ambiguous


def emit(case, init, report):
    architecture = Architecture(STEPPING)
    for bundle, data in zip(init.bundles, init.loads):
        architecture.execute(bundle, data)

    bundle_lines = []
    load_lines = []
    store_lines = []
    segment_lines = []
    bundle_base = INIT_BUNDLES
    load_base = INIT_BUNDLES
    store_base = 0
    segments = [init] + case.segments
    for number, segment in enumerate(segments):
        stores = []
        if number > 0:
            loads = iter(segment.loads)
            written = set()
            accepted = segment.bundles if segment.reset_edge is None else segment.bundles[:segment.reset_edge]
            for bundle in accepted:
                data = next(loads) if bundle.ld_en else None
                value = architecture.execute(bundle, data, segment.undefined_stores)
                if bundle.st_en:
                    stores.append(value)
                if writes(bundle.op):
                    written.add((bundle.thread, bundle.vd))
                if bundle.ld_en:
                    written.add((bundle.thread, bundle.ld_vd))
            if segment.reset_edge is not None:
                written = undefined_after_reset(segment.bundles, segment.reset_edge, IssueConfig(stepping=STEPPING))
            if segment.interrupted or segment.reset_edge is not None:
                for thread, value in written:
                    architecture.forget(thread, value)
        counters, mask, ambiguous = expected_counters(segment, case.rng)
        if number == 0:
            first_bundle, first_load = 0, 0
        else:
            first_bundle, first_load = bundle_base, load_base
            lines = packed_lines(segment.bundles)
            bundle_lines.append("// segment %d: %s" % (number, segment.name))
            bundle_lines.extend(lines)
            load_lines.extend(hex_word(data, 512) for data in segment.loads)
            store_lines.extend(hex_word(0 if value is None else value, 512) for value in stores)
            bundle_base += len(lines)
            load_base += len(segment.loads)
        modes = FRONT[segment.front] | LOAD[segment.load] << 2 | STORE[segment.store] << 5
        line_count = len(segment.bundles) if number == 0 else len(lines)
        word = first_bundle | line_count << 16 | first_load << 32 | len(segment.loads) << 48
        # the initial registers' segment uses no parameter, so it carries the stepping
        parameter = segment.parameter if number > 0 else STEPPINGS.index(STEPPING)
        word |= store_base << 64 | len(stores) << 80 | mask << 96 | modes << 104 | parameter << 112
        word |= MULTS_PER_LANE << 120
        for index, value in enumerate(counters):
            word |= (value & MASK32) << (128 + 32 * index)

        # stores of undefined registers, which the bench does not compare
        for index, value in enumerate(stores):
            if value is None:
                if index >= UNDEFINED_STORE_LIMIT:
                    raise ValueError("%s: undefined store %d is past the bench's mask" % (segment.name, index))
                word |= 1 << (288 + index)
        segment_lines.append(hex_word(word, 288 + UNDEFINED_STORE_LIMIT))
        store_base += len(stores)
        held = "hazard and write port together in %d cycles" % len(ambiguous) if ambiguous else ""
        report.append("%-10s %2d %-34s bundles %4d loads %3d stores %3d counters %s mask %02x %s" % (
            case.name, number, segment.name, len(segment.bundles), len(segment.loads), len(stores),
            "/".join(str(value) for value in counters), mask, held))

    if bundle_base > BUNDLE_LIMIT or load_base > LOAD_LIMIT or store_base > STORE_LIMIT:
        raise ValueError("%s exceeds the testbench's memories" % case.name)
    # both steppings run the same bundles and loads, and expect their own stores and counters
    prefix = "" if STEPPING == "A0" else STEPPING.lower() + "_"
    size = write_file(prefix + case.name + "_segments.hex", segment_lines)
    size += write_file(prefix + case.name + "_stores.hex", store_lines)
    for suffix, lines in (("_bundles.hex", bundle_lines), ("_loads.hex", load_lines)):
        if STEPPING == "A0":
            size += write_file(case.name + suffix, lines)
        else:
            with open(os.path.join(CASES, case.name + suffix)) as handle:
                if handle.read().splitlines()[1:] != lines:
                    raise ValueError("%s%s is not this stepping's stimulus: generate the A0 cases first"
                                     % (case.name, suffix))
    return size


def workload_figures(case):
    """MACs per cycle from the first acceptance to the last DOT's write, as the testbench measures them."""
    kernel = case.segments[0]
    config = IssueConfig(stepping=STEPPING)
    result = IssueModel(config).run(kernel.bundles)
    stalls = (result.bank_stalls, result.write_stalls, result.hazard_stalls, result.resource_stalls)
    if any(stalls) or result.issue_cycles != list(range(1, len(kernel.bundles) + 1)):
        raise ValueError("workload kernel is held: stalls %d/%d/%d/%d" % stalls)
    dots = [cycle for cycle, bundle in zip(result.issue_cycles, kernel.bundles) if bundle.op == DOT]
    span = dots[-1] + config.write_offset(DOT) - (result.issue_cycles[0] - 1)
    macs = 64.0 * len(dots) / span
    return "workload model: %d dot bundles in %d cycles, %.2f MACs per cycle, %.1f%% of %d" % (
        len(dots), span, macs, 100.0 * macs / (4 * MULTS_PER_LANE), 4 * MULTS_PER_LANE)


def main():
    global STEPPING
    parser = argparse.ArgumentParser(description="Writes the testbench's cases into tests/cases.")
    parser.add_argument("--stepping", choices=STEPPINGS, default="A0",
                        help="stepping whose results the cases expect (default A0)")
    STEPPING = parser.parse_args().stepping

    os.makedirs(CASES, exist_ok=True)
    init = make_init(random.Random(7))
    total = 0
    if STEPPING == "A0":
        total += write_file("init_bundles.hex", [hex_word(bundle.encode(), 64) for bundle in init.bundles])
        total += write_file("init_loads.hex", [hex_word(data, 512) for data in init.loads])
    builders = [
        ("workload", case_workload), ("bank", case_bank), ("hazard", case_hazard), ("alu", case_alu),
        ("mac", case_mac), ("permute", case_permute), ("loadstore", case_loadstore), ("axil", case_axil),
        ("reset_clk", case_reset_clk), ("reset_aclk", case_reset_aclk), ("pairs", case_pairs),
        ("halves", case_halves),
    ]
    report = []
    for seed, (name, builder) in enumerate(builders, start=11):
        case = builder(random.Random(seed))
        total += emit(case, init, report)
        if name == "workload":
            report.append(workload_figures(case))
    for number in (1, 2):
        case = case_random(random.Random(100 + number), number)
        total += emit(case, init, report)
    print("cases for %d multipliers a lane, stepping %s" % (MULTS_PER_LANE, STEPPING))
    for line in report:
        print(line)
    print("wrote %d bytes to %s" % (total, os.path.relpath(CASES, ROOT)))


if __name__ == "__main__":
    main()
