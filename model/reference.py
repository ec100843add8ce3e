#!/usr/bin/env python3
# =============================================================================
# reference.py  Indexer reference model and directed case writer
# =============================================================================

import argparse
import random
import sys
from pathlib import Path

BANKS = 8
LEVELS = 3
ID_VALUE = 0x52504931
COMMAND = "python3 model/reference.py tests/cases"

# Top registers
REG_ID = 0x0000
REG_CONTROL = 0x0001
REG_STATUS = 0x0002
REG_CREDITS = 0x0003

# Bank local regions
ROOT_BOUND = 0x000
ROOT_POINTER = 0x008
LEVEL2_BOUND = 0x040
LEVEL2_POINTER = 0x080
NODE_ROW = 0x200
POINTER_ROW = 0x400
LIST_ROW = (0x800, 0xA00, 0xC00)

# Case file opcodes
OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_EVENT = 3
OP_SYNC = 4
OP_IDLE = 5
OP_CASE = 6
OP_HOLD = 7

MASK32 = 0xFFFFFFFF


def bank_base(bank):
    return 0x8000 + 0x1000 * bank


def slot(bounds, key):
    return sum(1 for bound in bounds if bound <= key)


def list_words(count):
    return (count + 3) // 4


def pointer(count, base):
    return (count << 8) | (base & 0xFF)


def unique_id(bank, level, row, lane):
    # Every list word of every bank gets its own IDs, so that a misplaced
    # or repeated word shows in the ID sequence.  Odd rows set bit 15.
    value = (bank << 12) | (level << 10) | (row << 2) | lane
    if row & 1:
        value |= 0x8000
    return value


def list_word(bank, level, row):
    value = 0
    for lane in range(4):
        value |= unique_id(bank, level, row, lane) << (16 * lane)
    return value


# =============================================================================
# Lookup bank
# =============================================================================

class Bank:
    def __init__(self):
        self.root_bound = [0] * 7
        self.root_pointer = [0] * 8
        self.level2_bound = [0] * 64
        self.level2_pointer = [0] * 64
        self.node = [[0] * 7 for _ in range(64)]
        self.pointer_row = [0] * 128
        self.list_row = [[0] * 256 for _ in range(LEVELS)]
        self.staging = [0] * 6

    # Descent
    def path(self, key):
        root_slot = slot(self.root_bound, key)
        second_slot = slot(self.level2_bound[8 * root_slot:8 * root_slot + 7], key)
        node = 8 * root_slot + second_slot
        third_slot = slot(self.node[node], key)
        row = self.pointer_row[2 * node + third_slot // 4]
        third_pointer = (row >> (16 * (third_slot % 4))) & 0xFFFF
        return (root_slot, second_slot, third_slot,
                [self.root_pointer[root_slot], self.level2_pointer[node], third_pointer])

    def lookup(self, key, present=True):
        if not present:
            return []
        pointers = self.path(key)[3]
        counts = [value >> 8 for value in pointers]
        bases = [value & 0xFF for value in pointers]
        depth = max([1] + [list_words(count) for count in counts])
        hits = []
        for word in range(depth):
            for level in range(LEVELS):
                row = self.list_row[level][(bases[level] + word) % 256]
                for lane in range(4):
                    if 4 * word + lane < counts[level]:
                        hits.append((row >> (16 * lane)) & 0xFFFF)
        return hits

    # Register access
    def write(self, local, data):
        data &= MASK32
        if local < 0x007:
            self.root_bound[local] = data
        elif 0x008 <= local < 0x010:
            self.root_pointer[local - 0x008] = data & 0xFFFF
        elif 0x040 <= local < 0x080 and local % 8 != 7:
            self.level2_bound[local - 0x040] = data
        elif 0x080 <= local < 0x0C0:
            self.level2_pointer[local - 0x080] = data & 0xFFFF
        elif 0x200 <= local < 0x400:
            node, word = divmod(local - 0x200, 8)
            if word < 6:
                self.staging[word] = data
            elif word == 6:
                self.node[node] = self.staging[:6] + [data]
        elif 0x400 <= local < 0x500:
            row, half = divmod(local - 0x400, 2)
            if half == 0:
                self.staging[0] = data
            else:
                self.pointer_row[row] = (data << 32) | self.staging[0]
        elif 0x800 <= local < 0xE00:
            level = (local - 0x800) // 0x200
            row, half = divmod((local - 0x800) % 0x200, 2)
            if half == 0:
                self.staging[0] = data
            else:
                self.list_row[level][row] = (data << 32) | self.staging[0]

    def read(self, local):
        if local < 0x007:
            return self.root_bound[local]
        if 0x008 <= local < 0x010:
            return self.root_pointer[local - 0x008]
        if 0x040 <= local < 0x080 and local % 8 != 7:
            return self.level2_bound[local - 0x040]
        if 0x080 <= local < 0x0C0:
            return self.level2_pointer[local - 0x080]
        if 0x200 <= local < 0x400:
            node, word = divmod(local - 0x200, 8)
            return self.node[node][word] if word < 7 else 0
        if 0x400 <= local < 0x500:
            row, half = divmod(local - 0x400, 2)
            return (self.pointer_row[row] >> (32 * half)) & MASK32
        if 0x800 <= local < 0xE00:
            level = (local - 0x800) // 0x200
            row, half = divmod((local - 0x800) % 0x200, 2)
            return (self.list_row[level][row] >> (32 * half)) & MASK32
        return 0


# =============================================================================
# Indexer top
# =============================================================================

class Indexer:
    def __init__(self):
        self.banks = [Bank() for _ in range(BANKS)]
        self.lookup_enable = 0
        self.credit_overflow = 0

    def write(self, address, data):
        region = address >> 12
        if address == REG_CONTROL:
            self.lookup_enable = data & 1
        elif address == REG_STATUS and (data >> 16) & 1:
            self.credit_overflow = 0
        elif region >= 8:
            self.banks[region - 8].write(address & 0xFFF, data)

    def read(self, address):
        # STATUS is read with no write pending, and CREDITS follows the link.
        region = address >> 12
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.lookup_enable
        if address == REG_STATUS:
            return self.credit_overflow << 16
        if region >= 8:
            return self.banks[region - 8].read(address & 0xFFF)
        return 0

    def lookup(self, present, keys):
        hits = []
        for bank in range(BANKS):
            hits += self.banks[bank].lookup(keys[bank], (present >> bank) & 1)
        return hits

    def bank_hits(self, present, keys):
        return [self.banks[bank].lookup(keys[bank], (present >> bank) & 1)
                for bank in range(BANKS)]


# =============================================================================
# Hit link beats
# =============================================================================

def split_beats(tag, bank_hits):
    """One legal cut of an event into beats: entries of four IDs per bank,
    merged in bank order up to eight IDs a beat."""
    entries = []
    for hits in bank_hits:
        for start in range(0, len(hits), 4):
            entries.append(hits[start:start + 4])
    beats = []
    lanes = []
    for entry in entries:
        if len(lanes) + len(entry) > 8:
            beats.append(lanes)
            lanes = []
        lanes += entry
    beats.append(lanes)
    return [(tag, index == len(beats) - 1, lanes) for index, lanes in enumerate(beats)]


def check_beats(events, beats):
    """Checks a beat stream against the accepted events.  events is a list
    of (tag, ids) in acceptance order, beats a list of (tag, last, ids) in
    sending order.  Returns None or the first fault."""
    position = 0
    collected = []
    for number, (tag, last, ids) in enumerate(beats):
        if position >= len(events):
            return f"beat {number}: no event is waiting"
        event_tag, expected = events[position]
        if tag != event_tag:
            return f"beat {number}: tag {tag:04x}, expected {event_tag:04x}"
        if len(ids) > 8:
            return f"beat {number}: {len(ids)} IDs"
        if not ids and not last:
            return f"beat {number}: empty beat that is not the last"
        collected += ids
        if last:
            if collected != expected:
                return f"beat {number}: event {event_tag:04x} IDs differ"
            position += 1
            collected = []
    if position != len(events):
        return f"{len(events) - position} events have no last beat"
    return None


# =============================================================================
# Case files
# =============================================================================

class CaseFile:
    def __init__(self, name, model):
        self.name = name
        self.model = model
        self.lines = [f"// Generated by model/reference.py ({COMMAND}). Do not edit."]
        self.cases = 0
        self.tag = 0

    def case(self, title):
        self.cases += 1
        self.lines.append(f"// {title}")
        self.lines.append(f"{OP_CASE:08x} {self.cases:08x}")

    def write(self, address, data):
        self.model.write(address, data)
        self.lines.append(f"{OP_WRITE:08x} {address:08x} {data & MASK32:08x}")

    def read(self, address):
        value = self.model.read(address)
        self.lines.append(f"{OP_READ:08x} {address:08x} {value:08x}")

    def sync(self):
        self.lines.append(f"{OP_SYNC:08x}")

    def idle(self, cycles):
        self.lines.append(f"{OP_IDLE:08x} {cycles:08x}")

    def hold(self, cycles):
        # The counting stage returns no credit for this many cycles.
        self.lines.append(f"{OP_HOLD:08x} {cycles:08x}")

    def event(self, present, keys, tag=None):
        if tag is None:
            tag = self.tag
            self.tag = (self.tag + 1) & 0xFFFF
        hits = self.model.lookup(present, keys)
        words = [OP_EVENT, tag, present] + list(keys) + [len(hits)]
        self.lines.append(" ".join(f"{word:08x}" for word in words))
        for start in range(0, len(hits), 8):
            self.lines.append(" ".join(f"{value:08x}" for value in hits[start:start + 8]))
        return hits

    # Table helpers
    def row64(self, bank, region, row, value, lower=True):
        base = bank_base(bank) + region + 2 * row
        if lower:
            self.write(base, value & MASK32)
        self.write(base + 1, value >> 32)

    def list_rows(self, bank, level, first, count):
        for row in range(first, first + count):
            self.row64(bank, LIST_ROW[level], row % 256, list_word(bank, level, row % 256))

    def node(self, bank, node, bounds):
        base = bank_base(bank) + NODE_ROW + 8 * node
        for word in range(7):
            self.write(base + word, bounds[word])

    def root(self, bank, bounds, pointers):
        for k, bound in enumerate(bounds):
            self.write(bank_base(bank) + ROOT_BOUND + k, bound)
        for r, value in enumerate(pointers):
            if value is not None:
                self.write(bank_base(bank) + ROOT_POINTER + r, value)

    def level2(self, bank, node, bounds):
        for k, bound in enumerate(bounds):
            self.write(bank_base(bank) + LEVEL2_BOUND + 8 * node + k, bound)

    def level2_pointer(self, bank, index, value):
        self.write(bank_base(bank) + LEVEL2_POINTER + index, value)

    def third_pointers(self, bank, node, values):
        # values holds the pointers of slots 0 to 7
        for half_row in range(2):
            row = 0
            for lane in range(4):
                row |= values[4 * half_row + lane] << (16 * lane)
            self.row64(bank, POINTER_ROW, 2 * node + half_row, row)

    def save(self, folder):
        self.lines.append(f"{OP_END:08x}")
        path = Path(folder) / self.name
        path.write_text("\n".join(self.lines) + "\n")
        return path


# =============================================================================
# Tables: programming, readback, staging and the address map
# =============================================================================

def tables_case():
    generator = random.Random(11)
    out = CaseFile("tables.hex", Indexer())

    out.case("top registers")
    for address in (REG_ID, REG_CONTROL, REG_STATUS):
        out.read(address)
    out.write(REG_ID, 0xFFFFFFFF)
    out.read(REG_ID)
    out.write(REG_CONTROL, 0xFFFFFFFE)
    out.read(REG_CONTROL)
    out.write(REG_CONTROL, 0xFFFFFFFF)
    out.read(REG_CONTROL)
    out.write(REG_CONTROL, 0)
    out.read(REG_CONTROL)
    out.write(REG_STATUS, 0x0000FFFF)
    out.read(REG_STATUS)

    out.case("unmapped top and regions")
    for address in (0x0004, 0x0010, 0x0FFF, 0x1000, 0x4321, 0x7FFF):
        out.write(address, generator.getrandbits(32))
        out.read(address)
    out.read(REG_CONTROL)

    for bank in range(BANKS):
        base = bank_base(bank)
        full = bank == 0

        out.case(f"bank {bank} flop tables")
        entries = [ROOT_BOUND + k for k in (range(7) if full else (bank % 7,))]
        entries += [ROOT_POINTER + r for r in (range(8) if full else (7 - bank,))]
        entries += [LEVEL2_BOUND + index for index in ((0x00, 0x06, 0x13, 0x38, 0x3E) if full else (8 * bank + 6,))]
        entries += [LEVEL2_POINTER + index for index in ((0x00, 0x2A, 0x3F) if full else (9 * bank,))]
        for local in entries:
            out.write(base + local, generator.getrandbits(32))
        for local in entries:
            out.read(base + local)

        out.case(f"bank {bank} SRAM rows")
        nodes = (0, 63) if full else (8 * bank + 1,)
        for node in nodes:
            out.node(bank, node, [generator.getrandbits(32) for _ in range(7)])
        regions = [(POINTER_ROW, 128)] + [(region, 256) for region in LIST_ROW]
        rows = {}
        for region, size in regions:
            rows[region] = (0, size - 1) if full else ((bank * 37) % size,)
            for row in rows[region]:
                out.row64(bank, region, row, generator.getrandbits(64))
        for node in nodes:
            for word in range(8):
                out.read(base + NODE_ROW + 8 * node + word)
        for region, size in regions:
            for row in rows[region]:
                out.read(base + region + 2 * row)
                out.read(base + region + 2 * row + 1)

    out.case("unmapped bank addresses")
    base = bank_base(0)
    holes = (0x007, 0x010, 0x03F, 0x047, 0x07F, 0x0C0, 0x1FF, 0x500, 0x7FF, 0xE00, 0xFFF)
    neighbours = (0x006, 0x008, 0x00F, 0x046, 0x0BF, 0x4FF, 0x800, 0xDFF)
    for local in holes:
        out.write(base + local, generator.getrandbits(32))
    for local in holes + neighbours:
        out.read(base + local)
    for bank in (3, 6):
        out.write(bank_base(bank) + 0x0C7, 0x12345678)
        out.read(bank_base(bank) + 0x0C7)

    out.case("a node row changes only on word 6")
    base = bank_base(1)
    for word in range(6):
        out.write(base + NODE_ROW + 8 * 9 + word, 0x0F0F0000 + word)
    for word in range(7):
        out.read(base + NODE_ROW + 8 * 9 + word)
    out.write(base + NODE_ROW + 8 * 9 + 6, 0x0F0F0006)
    for word in range(7):
        out.read(base + NODE_ROW + 8 * 9 + word)

    out.case("node word 7 is unmapped")
    base = bank_base(2)
    out.node(2, 20, [0x1000 * (k + 1) for k in range(7)])
    out.write(base + NODE_ROW + 8 * 20 + 7, 0xDEADBEEF)
    for word in range(8):
        out.read(base + NODE_ROW + 8 * 20 + word)

    out.case("staging is shared and not cleared by a commit")
    base = bank_base(3)
    out.node(3, 5, [0x0A0A0000 + k for k in range(7)])
    out.write(base + NODE_ROW + 8 * 9 + 6, 0x99999999)
    for word in range(7):
        out.read(base + NODE_ROW + 8 * 9 + word)
    out.write(base + POINTER_ROW + 2 * 40 + 1, 0x12345678)
    out.read(base + POINTER_ROW + 2 * 40)
    out.read(base + POINTER_ROW + 2 * 40 + 1)
    out.write(base + LIST_ROW[1] + 2 * 77, 0xCAFEF00D)
    out.write(base + NODE_ROW + 8 * 11 + 6, 0x66666666)
    for word in range(7):
        out.read(base + NODE_ROW + 8 * 11 + word)

    out.case("row address of a lower word is not used")
    base = bank_base(4)
    for word in range(6):
        out.write(base + NODE_ROW + 8 * (50 - word) + word, 0x40400000 + word)
    out.write(base + NODE_ROW + 8 * 12 + 6, 0x40400006)
    for word in range(8):
        out.read(base + NODE_ROW + 8 * 12 + word)
    out.write(base + LIST_ROW[2] + 2 * 200, 0x55AA55AA)
    out.write(base + POINTER_ROW + 2 * 3 + 1, 0xAA55AA55)
    out.read(base + POINTER_ROW + 2 * 3)
    out.read(base + POINTER_ROW + 2 * 3 + 1)
    out.read(base + LIST_ROW[2] + 2 * 200)

    out.case("two lower-word writes to one word")
    base = bank_base(6)
    out.write(base + LIST_ROW[0] + 2 * 30, 0x11111111)
    out.write(base + LIST_ROW[0] + 2 * 30, 0x22222222)
    out.write(base + LIST_ROW[0] + 2 * 30 + 1, 0x33333333)
    out.read(base + LIST_ROW[0] + 2 * 30)
    out.read(base + LIST_ROW[0] + 2 * 30 + 1)
    out.write(base + NODE_ROW + 8 * 30 + 2, 0x0BAD0002)
    out.write(base + NODE_ROW + 8 * 31 + 2, 0x00C00002)
    out.write(base + NODE_ROW + 8 * 30 + 6, 0x00C00006)
    for word in range(7):
        out.read(base + NODE_ROW + 8 * 30 + word)

    out.case("banks are separate")
    for bank in range(BANKS):
        out.read(bank_base(bank) + ROOT_BOUND + bank % 7)
    return out


# =============================================================================
# Lookup: descent, pointer layout and hit order
# =============================================================================

def order_case():
    generator = random.Random(23)
    out = CaseFile("order.hex", Indexer())
    out.write(REG_CONTROL, 1)

    out.case("hit order with counts 6, 1 and 0")
    out.root(2, [100] * 7, [pointer(6, 10)] * 8)
    out.level2_pointer(2, 8 * 7 + 7, pointer(1, 20))
    out.list_rows(2, 0, 10, 2)
    out.list_rows(2, 1, 20, 1)
    out.sync()
    out.event(1 << 2, [0, 0, 500, 0, 0, 0, 0, 0])
    out.event(1 << 2, [0, 0, 99, 0, 0, 0, 0, 0])

    out.case("three levels interleaved by list word")
    out.root(1, [0] * 7, [pointer(9, 40)] * 8)
    out.level2_pointer(1, 63, pointer(5, 60))
    out.third_pointers(1, 63, [0] * 7 + [pointer(2, 80)])
    out.list_rows(1, 0, 40, 3)
    out.list_rows(1, 1, 60, 2)
    out.list_rows(1, 2, 80, 1)
    out.sync()
    out.event(0x02, [0, 7, 0, 0, 0, 0, 0, 0])

    out.case("unsorted root boundaries")
    bounds = [50, 10, 30, 70, 20, 60, 40]
    out.root(3, bounds, [pointer(1, r) for r in range(8)])
    out.list_rows(3, 0, 0, 8)
    out.sync()
    for key in (0, 9, 10, 11, 29, 30, 35, 40, 59, 60, 70, 71, MASK32):
        out.event(1 << 3, [0, 0, 0, key, 0, 0, 0, 0])

    out.case("boundary equal to the key and extreme values")
    out.root(4, [0, 0, 5, 5, 5, MASK32, MASK32], [pointer(1 + r % 4, r) for r in range(8)])
    out.list_rows(4, 0, 0, 8)
    out.sync()
    for key in (0, 1, 4, 5, 6, MASK32 - 1, MASK32):
        out.event(1 << 4, [0, 0, 0, 0, key, 0, 0, 0])

    out.case("third-level node and pointer layout")
    out.root(6, [0x100, 0x200, 0x300, 0x400, 0x500, 0x600, 0x700], [None] * 8)
    out.level2(6, 2, [0x240, 0x250, 0x260, 0x270, 0x280, 0x290, 0x2A0])
    node = 8 * 2 + 4
    out.node(6, node, [0x271 + k for k in range(7)])
    out.third_pointers(6, node, [pointer(1 + slot_index % 4, slot_index) for slot_index in range(8)])
    out.third_pointers(6, node - 1, [pointer(4, 8)] * 8)
    out.third_pointers(6, node + 1, [pointer(4, 9)] * 8)
    out.list_rows(6, 2, 0, 10)
    out.sync()
    for key in range(0x26E, 0x27B):
        out.event(1 << 6, [0, 0, 0, 0, 0, 0, key, 0])
    out.event(1 << 6, [0, 0, 0, 0, 0, 0, 0x265, 0])
    out.event(1 << 6, [0, 0, 0, 0, 0, 0, 0x285, 0])

    out.case("list wrap at row 255 and lanes beyond the count")
    out.root(7, [1000] * 7, [pointer(13, 253)] * 8)
    out.level2_pointer(7, 63, pointer(3, 254))
    out.third_pointers(7, 63, [0] * 7 + [pointer(7, 255)])
    for level, count in enumerate((4, 1, 2)):
        out.list_rows(7, level, 253 + level, count)
    out.sync()
    out.event(1 << 7, [0] * 7 + [2000])
    out.event(1 << 7, [0] * 7 + [999])

    out.case("absent attributes and empty events")
    out.root(0, [0] * 7, [pointer(2, 5)] * 8)
    out.list_rows(0, 0, 5, 1)
    out.sync()
    everything = [generator.getrandbits(32) for _ in range(BANKS)]
    out.event(0x00, everything)
    out.event(0xFE, everything)
    out.event(0x01, everything)
    out.event(0xFF, everything)
    out.event(0x00, [0] * BANKS)

    out.case("all banks in bank order")
    for _ in range(24):
        out.event(generator.getrandbits(8), [generator.choice((0, 7, 99, 500, 2000, 0x271, 0x3100))
                                            for _ in range(BANKS)])

    out.case("burst of mixed events")
    for _ in range(40):
        keys = [generator.choice((0, 35, 500, 0x1234, 0x271, 0x274, 2000, MASK32)) for _ in range(BANKS)]
        out.event(generator.getrandbits(8), keys)
    out.idle(20)
    for _ in range(20):
        out.event(generator.getrandbits(8), [generator.getrandbits(16) for _ in range(BANKS)])
    return out


# =============================================================================
# Second-level boundaries
# =============================================================================

def boundaries_case():
    """Every bit of every second-level boundary is set once and cleared once,
    with keys at and just below the boundary, in all banks at the same time."""
    generator = random.Random(61)
    out = CaseFile("boundaries.hex", Indexer())
    out.write(REG_CONTROL, 1)

    # Odd slots get a one-ID list and even slots keep the cleared pointer, so
    # a key that moves by one slot changes its hit count.
    out.case("pointers of the odd second-level slots")
    for bank in range(BANKS):
        for row in range(1, 8, 2):
            out.row64(bank, LIST_ROW[1], row, list_word(bank, 1, row))
        for index in range(1, 64, 2):
            out.level2_pointer(bank, index, pointer(1, index % 8))

    values = [[generator.randint(1, MASK32 - 1) for _ in range(7)] for _ in range(8 * BANKS)]
    for node in reversed(range(8)):
        # Root boundaries below this node's number are zero and the others
        # 0xFFFFFFFF, so every key below 0xFFFFFFFF takes this root slot.
        for bank in range(BANKS):
            if node < 7:
                out.write(bank_base(bank) + ROOT_BOUND + node, MASK32)
        for polarity, name in ((0, "values"), (MASK32, "complements")):
            out.case(f"node {node} boundaries, {name}")
            keys = []
            for bank in range(BANKS):
                bounds = [value ^ polarity for value in values[8 * bank + node]]
                out.level2(bank, node, bounds)
                keys.append(edge_keys(bounds))
            out.sync()
            for position in range(14):
                out.event(0xFF, [keys[bank][position] for bank in range(BANKS)])
    return out


# =============================================================================
# Multi-word lists
# =============================================================================

def multiword_case():
    generator = random.Random(37)
    out = CaseFile("multiword.hex", Indexer())
    out.write(REG_CONTROL, 1)

    # Bank 0 holds 64-word lists on every level, the second one wrapping.
    out.case("bank 0 lists of 255 IDs")
    out.list_rows(0, 0, 0, 64)
    out.list_rows(0, 1, 224, 64)
    out.list_rows(0, 2, 100, 20)
    out.root(0, [0x100 * (k + 1) for k in range(7)],
             [pointer(255, 0), pointer(1, 5), pointer(64, 0), pointer(4, 60),
              pointer(255, 0), pointer(200, 1), pointer(0, 0), pointer(17, 40)])
    for r in range(8):
        out.level2_pointer(0, 8 * r + 7, pointer((255, 3, 128, 0, 65, 150, 100, 1)[r], 224 + 5 * r))
    out.third_pointers(0, 63, [0] * 7 + [pointer(77, 100)])
    out.third_pointers(0, 7, [0] * 7 + [pointer(80, 100)])
    out.third_pointers(0, 15, [0] * 7 + [pointer(33, 110)])

    out.case("bank 3 and bank 7 long lists")
    out.list_rows(3, 0, 10, 5)
    out.list_rows(3, 2, 0, 24)
    out.root(3, [MASK32] * 7, [pointer(17, 10)] * 8)
    out.third_pointers(3, 7, [0] * 7 + [pointer(93, 0)])
    out.list_rows(7, 1, 128, 16)
    out.level2_pointer(7, 63, pointer(64, 128))
    out.sync()

    out.case("single long events")
    out.event(0x01, [0x000] + [0] * 7)
    out.event(0x01, [0x450] + [0] * 7)
    out.event(0x08, [0] * 3 + [5] + [0] * 4)
    out.event(0x80, [0] * BANKS)
    out.event(0x89, [0x0] + [0] * 2 + [5] + [0] * 3 + [1])

    out.case("burst of long and short events")
    for _ in range(12):
        keys = [generator.choice((0x000, 0x150, 0x250, 0x350, 0x450, 0x550, 0x650, 0x750)) for _ in range(BANKS)]
        out.event(generator.choice((0x01, 0x89, 0x88, 0xFF, 0x00, 0x7E)), keys)
    out.idle(30)

    out.case("short events behind a long one")
    out.event(0xFF, [0x450, 0, 0, 1, 0, 0, 0, 9])
    for _ in range(30):
        out.event(0x01, [0x150] + [0] * 7)
    return out


# =============================================================================
# Hit FIFO watermark
# =============================================================================

# ID counts of the three levels for key 0xFFFFFFFF, which takes slot 7 at
# every level while the second level is empty.  Their beats write one, two
# or three entries, some end on beats of 5, 6, 9, 10 and 11 IDs, and the
# order gives every bank all three write sizes over the three rounds.
WATERMARK_COUNTS = ((63, 0, 0), (63, 63, 63), (40, 40, 37), (40, 40, 38),
                    (40, 40, 39), (63, 63, 0), (45, 41, 0), (57, 0, 46))
WATERMARK_BASES = (3, 250, 70)


def watermark_case(model):
    """Continues from the multiword tables.  In each round every bank gets
    other counts and its hit FIFO fills while the link has no credits."""
    out = CaseFile("watermark.hex", model)
    for round_number in range(3):
        out.case(f"round {round_number}: link stalled while the hit FIFOs fill")
        for bank in range(BANKS):
            counts = WATERMARK_COUNTS[(bank + 3 * round_number) % len(WATERMARK_COUNTS)]
            base = bank_base(bank)
            out.write(base + ROOT_POINTER + 7, pointer(counts[0], WATERMARK_BASES[0]))
            out.level2_pointer(bank, 63, pointer(counts[1], WATERMARK_BASES[1]))
            out.row64(bank, POINTER_ROW, 127, pointer(counts[2], WATERMARK_BASES[2]) << 48)
        out.sync()
        for _ in range(6):
            out.event(0xFF, [MASK32] * BANKS)
        out.hold(300)
    return out


# =============================================================================
# Sustained workload tables
# =============================================================================

# List rows of the workload.  Each row number mixes ones and zeros, so a
# base bit stuck either way moves a list onto a row that was never written.
WORKLOAD_ROWS = (0x5A, 0xA5, 0x3C, 0xC3, 0x69, 0x96, 0x0F, 0xF0)


def edge_keys(bounds):
    """Keys on both sides of each boundary, which change the slot if any bit
    of that boundary is wrong."""
    keys = []
    for bound in bounds:
        keys += [(bound - 1) & MASK32, bound]
    return keys


def flip_keys(bounds):
    """Keys that differ from a boundary in one bit, which settle its compare
    at every level of the comparator tree."""
    return [bound ^ (1 << bit) for bound in bounds for bit in range(32)]


def sorted_sample(generator, low, high, count=7):
    return sorted(generator.sample(range(low, high + 1), count))


def workload_case(random_events=256):
    generator = random.Random(53)
    out = CaseFile("workload.hex", Indexer())
    model = out.model
    pending = []
    deep = []

    # Every flop-table word of every bank is written once, with one-word
    # lists of at most two IDs on level 1 and one on levels 2 and 3.
    for bank in range(BANKS):
        out.case(f"bank {bank} tree")
        for level, rows in enumerate((WORKLOAD_ROWS[:4], WORKLOAD_ROWS, WORKLOAD_ROWS[4:])):
            for row in rows:
                out.row64(bank, LIST_ROW[level], row, list_word(bank, level, row))

        # Root slot "wide" spans most of the keys, so the upper boundary bits
        # of the second level are ones in some nodes and zeros in others.
        wide = bank
        root_bounds = sorted_sample(generator, 1, (1 << 28) - 1, wide)
        root_bounds += sorted_sample(generator, 0xF0000000, MASK32, 7 - wide)
        out.root(bank, root_bounds, [pointer(1 + r % 2, WORKLOAD_ROWS[r // 2]) for r in range(8)])
        keys = edge_keys(root_bounds) + flip_keys(root_bounds)

        ranges = []
        for r in range(8):
            low = 0 if r == 0 else root_bounds[r - 1]
            high = MASK32 if r == 7 else root_bounds[r] - 1
            bounds = sorted_sample(generator, low + 1, high)
            out.level2(bank, r, bounds)
            for s2 in range(8):
                out.level2_pointer(bank, 8 * r + s2, pointer(1, WORKLOAD_ROWS[(r + s2) % 8]))
            keys += edge_keys(bounds)
            ranges.append((low, high, bounds))
        for k in range(7):
            keys += flip_keys([ranges[(k + bank) % 8][2][k]])

        # One third-level node, in the wide root slot
        bounds = ranges[wide][2]
        third = generator.randint(1, 6)
        node_low = bounds[third - 1]
        node_high = bounds[third] - 1
        third_bounds = sorted(generator.randint(node_low + 1, max(node_low + 1, node_high)) for _ in range(7))
        out.node(bank, 8 * wide + third, third_bounds)
        out.third_pointers(bank, 8 * wide + third, [pointer(1, WORKLOAD_ROWS[4 + s3 % 4]) for s3 in range(8)])
        keys += edge_keys(third_bounds) + flip_keys(third_bounds)
        deep.append((node_low, node_high))

        generator.shuffle(keys)
        pending.append(keys)
    out.write(REG_CONTROL, 1)
    out.sync()

    # Each event carries the next key of as many banks as fit in eight IDs.
    out.case("boundary keys")
    while any(pending):
        keys = [generator.getrandbits(32) for _ in range(BANKS)]
        present = 0
        total = 0
        order = list(range(BANKS))
        generator.shuffle(order)
        for bank in order:
            if not pending[bank]:
                continue
            count = len(model.banks[bank].lookup(pending[bank][-1]))
            assert count <= 4
            if total + count > 8:
                continue
            keys[bank] = pending[bank].pop()
            present |= 1 << bank
            total += count
        out.event(present, keys)

    out.case("random keys")
    for _ in range(random_events):
        keys = []
        for bank in range(BANKS):
            if generator.random() < 0.5:
                keys.append(generator.getrandbits(32))
            else:
                keys.append(generator.randint(*deep[bank]))
        present = 0xFF
        counts = [len(hits) for hits in model.bank_hits(present, keys)]
        assert max(counts) <= 4
        order = list(range(BANKS))
        generator.shuffle(order)
        for bank in order:
            if sum(counts) <= 8:
                break
            present &= ~(1 << bank)
            counts[bank] = 0
        out.event(present, keys)
    return out


# =============================================================================
# Self-test
# =============================================================================

def self_test():
    bank = Bank()
    bank.root_pointer = [pointer(6, 10)] * 8
    bank.level2_pointer[63] = pointer(1, 20)
    for row in range(256):
        bank.list_row[0][row] = list_word(0, 0, row)
        bank.list_row[1][row] = list_word(0, 1, row)
    hits = bank.lookup(5)
    level1 = [unique_id(0, 0, 10 + k // 4, k % 4) for k in range(6)]
    assert hits == level1[:4] + [unique_id(0, 1, 20, 0)] + level1[4:], hits

    assert slot([50, 10, 30, 70, 20, 60, 40], 35) == 3
    assert slot([0] * 7, 0) == 7

    bank.root_pointer = [pointer(2, 255)] * 8
    assert bank.lookup(5)[:2] == [unique_id(0, 0, 255, 0), unique_id(0, 0, 255, 1)]
    bank.root_pointer = [pointer(6, 255)] * 8
    assert bank.lookup(5)[4] == unique_id(0, 1, 20, 0)
    assert bank.lookup(5)[5] == unique_id(0, 0, 0, 0)

    model = Indexer()
    model.write(0x8200 + 6, 7)
    model.write(0x8400 + 1, 9)
    assert model.read(0x8400) == 0 and model.read(0x8401) == 9
    model.write(0x8000 + 0x0A, 0xFFFF1234)
    assert model.read(0x800A) == 0x1234
    assert model.read(0x8207) == 0 and model.read(0x8047) == 0

    events = [(1, [1, 2, 3]), (2, []), (3, list(range(20)))]
    beats = []
    for tag, ids in events:
        beats += split_beats(tag, [ids])
    assert check_beats(events, beats) is None
    assert check_beats(events, beats[1:]) is not None
    assert check_beats(events, [(1, False, [])] + beats) is not None


def main():
    parser = argparse.ArgumentParser(description="Write the indexer's directed cases.")
    parser.add_argument("folder", nargs="?", default="tests/cases")
    parser.add_argument("--self-test", action="store_true", help="check the model and write nothing")
    arguments = parser.parse_args()

    self_test()
    if arguments.self_test:
        return 0
    Path(arguments.folder).mkdir(parents=True, exist_ok=True)
    multiword = multiword_case()
    for case in (tables_case(), order_case(), boundaries_case(), multiword, watermark_case(multiword.model),
                 workload_case()):
        path = case.save(arguments.folder)
        print(f"{path}: {case.cases} cases, {len(case.lines)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
