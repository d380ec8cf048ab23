#!/usr/bin/env python3
"""Write lookup, commit and register cases with the reference model's results into tests/cases/."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lpm_model as lpm  # noqa: E402

# Cases use the first 24 entries and 32 row words, so they hold for every size from 24 to 36 entries.
ENTRIES = 24
ROW_WORDS = 32

RECORD_END = 0x00
RECORD_RING = 0x01
RECORD_COMMIT = 0x02
RECORD_LOOKUP = 0x03
RECORD_COLLIDE = 0x04
RECORD_STATUS = 0x05
RECORD_CORE_RESET = 0x06
RECORD_IDLE = 0x07
RECORD_RING_RESET = 0x08
RECORD_SETTLE = 0x09


class CaseWriter:
    def __init__(self, seed, root_entries):
        self.random = random.Random(seed)
        self.root_entries = root_entries
        self.model = lpm.Leveret(ENTRIES, ROW_WORDS, root_entries)
        self.records = []
        self.tag = 0x4000
        self.before = None

    def record(self, op, a=0, b=0):
        self.records.append((op << 184) | (a << 64) | b)

    # Ring words with the response the model gives
    def ring(self, word):
        response = self.model.ring(word)
        self.record(RECORD_RING, word, response)

    def write(self, address, data):
        self.ring(lpm.ring_word(0, lpm.OP_WRITE, address, data))

    def read(self, address):
        self.ring(lpm.ring_word(0, lpm.OP_READ, address, self.random.getrandbits(32)))

    def commit(self, kind, index, collide=None):
        """Commit and take its slot; lookups that follow carry the old and the new result."""
        self.before = self.model.tables.copy()
        word = lpm.ring_word(0, lpm.OP_WRITE, lpm.COMMAND, (kind << 8) | index)
        response = self.model.ring(word)
        result = self.model.slot(collide=collide is not None)
        if collide is not None:
            vrf, addr = collide
            hit, hop = result
            packed = (hit << 12) | hop
            self.record(RECORD_COLLIDE, self.lookup_fields(vrf, addr), (packed << 13) | packed)
        self.record(RECORD_COMMIT, word, response)

    def lookup_fields(self, vrf, addr):
        self.tag = (self.tag + 1) & 0xFFFF
        return (vrf << 56) | (addr << 24) | (self.tag << 8)

    def lookup(self, vrf, addr):
        hit, hop = self.model.lookup(vrf, addr)
        new = (hit << 12) | hop
        if self.before is not None:
            hit, hop = self.before.lookup(vrf, addr)
            old = (hit << 12) | hop
        else:
            old = new
        self.record(RECORD_LOOKUP, self.lookup_fields(vrf, addr), (new << 13) | old)

    def settle(self):
        self.record(RECORD_SETTLE)
        self.before = None

    def status(self):
        self.record(RECORD_STATUS, 0, self.model.collision << 1)

    # Table loading through staging
    def stage_root(self, value, mask, length, valid):
        for address, data in ((lpm.ROOT_VALUE, value), (lpm.ROOT_MASK, mask), (lpm.ROOT_CONTROL, (valid << 8) | length)):
            self.write(address, data)

    def stage_row(self, row):
        for index in range(ROW_WORDS):
            word = (row >> (32 * index)) & 0xFFFFFFFF
            if word != self.model.stage_row[index]:
                self.write(lpm.ROW_DATA + index, word)

    def random_row(self, base, default_percent):
        row = 0
        for index in range(ENTRIES):
            choice = self.random.randrange(20)
            if choice == 0:
                length = 0
            elif choice == 1:
                length = self.random.randint(1, 7)
            elif choice == 2:
                length = self.random.randint(33, 63)
            else:
                length = self.random.randint(8, 32)
            keep = self.random.randint(8, 31)
            prefix = base ^ (self.random.getrandbits(24) & ~((0xFFFFFF << (32 - keep)) & 0xFFFFFF))
            row = lpm.put_entry(row, index, lpm.make_entry(length, self.random.getrandbits(12), prefix & 0xFFFFFF))
        valid = 1 if self.random.randrange(100) < default_percent else 0
        return lpm.put_default(row, (self.random.getrandbits(1) << 13) | (valid << 12) | self.random.getrandbits(12))

    def near_address(self, pivots):
        if not pivots or self.random.randrange(100) < 5:
            return self.random.choice((1, 2, 3, 9)), self.random.getrandbits(32)
        index = self.random.choice(pivots)
        root = self.model.tables.root[index]
        key = (root.value & root.mask) | (self.random.getrandbits(24) & ~root.mask & 0xFFFFFF)
        row = self.model.tables.rows[index]
        entry = lpm.get_entry(row, self.random.randrange(ENTRIES))
        length = (entry >> 36) & 0x3F
        low = entry & 0xFFFFFF
        if 8 < length < 32:
            free = (1 << (32 - length)) - 1
            low = (low & ~free) | (self.random.getrandbits(24) & free)
        elif not 8 <= length <= 32:
            low = self.random.getrandbits(24)
        if self.random.randrange(4) == 0:
            low ^= 1 << self.random.randrange(24)
        high = (key & 0xFFFF) << 16
        addr = high | low
        addr = (addr & ~(root.mask & 0xFFFF) << 16 & 0xFFFFFFFF) | ((key & root.mask & 0xFFFF) << 16)
        return key >> 16, addr & 0xFFFFFFFF

    def lookups(self, pivots, count):
        for _ in range(count):
            self.lookup(*self.near_address(pivots))


def pivot_mask(length):
    return 0xFF0000 | ((0xFFFF << (16 - length)) & 0xFFFF)


def ip(a, b, c, d):
    return (a << 24) | (b << 16) | (c << 8) | d


def worked_example(cases):
    """The interface document's example: insert, split and a route that sets a default, with its results."""
    row = lpm.put_default(lpm.put_entry(0, 0, lpm.make_entry(10, 0x033, 0x400000)), 0x1010)
    cases.stage_row(row)
    cases.stage_root(0x030A00, 0xFFFF00, 8, 1)
    cases.commit(lpm.ROW_AND_ROOT, 0)
    cases.settle()
    steps = (
        ((0x0400_0100_3340_0000, 0x0400_0101_0408_00A0, 0x0400_0102_0006_00A8, 0x0400_010B_4000_0000,
          0x0400_011B_4000_0000), ((lpm.ROW, 0),), (0x02A, 0x010, 0x010)),
        ((0x0400_0100_2A01_0200, 0x0400_0101_0000_0180, 0x0400_0102_0000_0000, 0x0400_0002_0003_0A01,
          0x0400_0003_00FF_FFFF, 0x0400_0004_0000_0110), ((lpm.ROW_AND_ROOT, 1),), (0x02A, 0x010, 0x010)),
        ((0x0400_0100_3340_0000, 0x0400_0101_0000_00A0), ((lpm.ROW, 0),), (0x02A, 0x010, 0x010)),
        ((0x0400_0102_0003_02C0,), ((lpm.ROW, 0),), (0x02A, 0x010, 0x0B0)),
        ((0x0400_0100_2A01_0200, 0x0400_0101_0000_0180, 0x0400_0102_0000_0000, 0x0400_010B_C000_0000,
          0x0400_010F_8000_0000), ((lpm.ROW, 1),), (0x02A, 0x0B0, 0x0B0)),
    )
    for words, commits, (first, second, third) in steps:
        for word in words:
            cases.ring(word)
        for kind, index in commits:
            cases.commit(kind, index)
        cases.settle()
        expected = ((ip(10, 1, 2, 3), (1, first)), (ip(10, 1, 9, 9), (1, second)), (ip(10, 0, 5, 5), (1, third)),
                    (ip(10, 65, 0, 1), (1, 0x033)), (ip(11, 0, 0, 1), (0, 0)))
        for addr, result in expected:
            got = cases.model.lookup(3, addr)
            assert got == result, f"worked example: {addr:08x} gives {got}, the document {result}"
            cases.lookup(3, addr)
    assert lpm.ring_word(0, lpm.OP_WRITE, lpm.COMMAND, 0x200) == 0x0400_0001_0000_0200

    # Out of the way of the random tables
    for index, value, mask, length in ((0, 0x030A00, 0xFFFF00, 8), (1, 0x030A01, 0xFFFFFF, 16)):
        cases.stage_root(value, mask, length, 0)
        cases.commit(lpm.ROOT, index)
    cases.settle()


def upper_half(cases, pivots):
    """Root ties between index k and k + half, and commits at the last index, for the large-table derivative."""
    rnd = cases.random
    half = cases.root_entries // 2
    last = cases.root_entries - 1
    lower = rnd.choice([i for i in range(2, half) if i not in pivots and i + half not in pivots])
    upper = lower + half
    value = (4 << 16) | 0x0B00 | rnd.getrandbits(8)
    mask = pivot_mask(12)
    base = ((value & 0xFFFF) << 16 | rnd.getrandbits(16)) & 0xFFFFFF

    # Lookups stream across the slot, and more follow once the commit is done
    def step(kind, index, reached):
        cases.commit(kind, index)
        cases.lookups(reached, 60)
        cases.settle()
        cases.lookups(reached, 20)

    # The upper entry alone, then the lower one with the same key and length, which wins the tie
    cases.stage_root(value, mask, 12, 1)
    cases.stage_row(cases.random_row(base, 90))
    step(lpm.ROW_AND_ROOT, upper, [upper])
    cases.stage_row(cases.random_row(base, 90))
    step(lpm.ROW_AND_ROOT, lower, [lower])
    cases.read(lpm.COMMAND)

    # A longer upper entry wins, and so does the upper one once the lower is invalid
    cases.stage_root(value, mask, 13, 1)
    step(lpm.ROOT, upper, [upper])
    cases.stage_root(value, mask, 12, 1)
    step(lpm.ROOT, upper, [upper])
    cases.stage_root(value, mask, 12, 0)
    step(lpm.ROOT, lower, [upper])

    # Row and root, row, and root at the last index
    cases.stage_row(cases.random_row(base ^ 0x000100, 90))
    cases.stage_root(value ^ 0x000001, pivot_mask(16), 16, 1)
    step(lpm.ROW_AND_ROOT, last, [last, upper])
    cases.stage_row(cases.random_row(base ^ 0x000100, 90))
    step(lpm.ROW, last, [last, upper])
    cases.stage_root(value ^ 0x000001, pivot_mask(16), 16, 0)
    step(lpm.ROOT, last, [last, upper])
    cases.read(lpm.COMMAND)


def generate(seed, root_entries):
    cases = CaseWriter(seed, root_entries)
    rnd = cases.random

    # Staging starts unknown: write every word once
    for index in range(ROW_WORDS):
        cases.write(lpm.ROW_DATA + index, 0)
    cases.stage_root(0, 0, 0, 0)
    worked_example(cases)

    # Pivots with overlapping roots and random rows
    pivots = []
    for _ in range(24):
        index = rnd.choice([i for i in range(2, root_entries) if i not in pivots])
        vrf = rnd.choice((1, 2, 3))
        high = 0x0A00 | rnd.getrandbits(6)
        length = rnd.randint(8, 16)
        mask = pivot_mask(length)
        if rnd.randrange(5) == 0:
            mask &= ~(1 << rnd.randrange(16))
        base = (high << 16 | rnd.getrandbits(16)) & 0xFFFFFF
        cases.stage_root((vrf << 16) | high, mask, rnd.choice((length, length, rnd.randint(0, 31))), 1)
        cases.stage_row(cases.random_row(base, 70))
        cases.commit(lpm.ROW_AND_ROOT, index)
        pivots.append(index)
        cases.lookups(pivots, 12)
    cases.settle()
    cases.lookups(pivots, 300)

    # Updates of rows and roots with lookups streaming across each slot
    for step in range(24):
        index = rnd.choice(pivots)
        kind = rnd.choice((lpm.ROOT, lpm.ROW, lpm.ROW, lpm.ROW_AND_ROOT))
        if kind & lpm.ROW:
            row = cases.model.tables.rows[index]
            for _ in range(rnd.randint(1, 4)):
                row = lpm.put_entry(row, rnd.randrange(ENTRIES), lpm.make_entry(rnd.randint(8, 32), rnd.getrandbits(12), rnd.getrandbits(24)))
            cases.stage_row(row)
        if kind & lpm.ROOT:
            root = cases.model.tables.root[index]
            cases.stage_root(root.value, root.mask, rnd.randint(0, 20), rnd.choice((1, 1, 1, 0)))
        cases.commit(kind, index)
        cases.lookups(pivots, 60)
        cases.settle()

    if root_entries > lpm.ROOT_ENTRIES:
        upper_half(cases, pivots)

    # Register ring: read-back, unknown addresses, pass-through and hop count
    cases.read(lpm.COMMAND)
    cases.read(lpm.ROOT_VALUE)
    cases.read(lpm.ROOT_MASK)
    cases.read(lpm.ROOT_CONTROL)
    cases.read(lpm.ROW_DATA + 5)
    for address in (0x0005, 0x00FF, 0x0130, 0x0200, 0x7FFF, 0xFFFF):
        cases.read(address)
        cases.write(address, rnd.getrandbits(32))
    for hop in range(16):
        for op in (lpm.OP_NONE, lpm.OP_RESPONSE, lpm.OP_READ, lpm.OP_WRITE):
            if op in (lpm.OP_READ, lpm.OP_WRITE) and hop == 0:
                continue
            cases.ring((hop << 60) | (op << 58) | rnd.getrandbits(58))
    cases.write(lpm.ROOT_CONTROL, 0xFFFFFFFF)
    cases.read(lpm.ROOT_CONTROL)
    cases.ring(lpm.ring_word(0, lpm.OP_READ, lpm.ROOT_VALUE, 0, error=1, reserved=0x155))

    # Collisions and the clearing commit
    cases.status()
    target = cases.near_address(pivots)
    cases.stage_row(cases.model.tables.rows[pivots[0]])
    cases.commit(lpm.ROW, pivots[0], collide=target)
    cases.lookups(pivots, 10)
    cases.settle()
    cases.status()
    cases.commit(lpm.CLEAR, 0)
    cases.settle()
    cases.status()
    cases.commit(lpm.CLEAR, 0, collide=target)
    cases.settle()
    cases.status()
    cases.commit(lpm.CLEAR, 0)
    cases.settle()
    cases.status()

    # Core reset: roots gone, rows kept; then a collision flag cleared by reset
    cases.stage_row(cases.model.tables.rows[pivots[1]])
    cases.commit(lpm.ROW, pivots[1], collide=target)
    cases.settle()
    cases.status()
    cases.record(RECORD_CORE_RESET, 6)
    cases.model.core_reset()
    cases.status()
    cases.lookups(pivots, 40)
    for index in pivots[:12]:
        entry = cases.model.tables.root[index]
        cases.stage_root(entry.value, entry.mask, entry.length, 1)
        cases.commit(lpm.ROOT, index)
        cases.lookups(pivots, 8)
    cases.settle()
    cases.lookups(pivots, 200)

    # Ring reset: staging and command stay
    cases.record(RECORD_RING_RESET, 3)
    cases.model.ring_reset()
    cases.model.post_reset_busy = 0
    cases.read(lpm.COMMAND)
    cases.read(lpm.ROOT_VALUE)
    cases.read(lpm.ROOT_CONTROL)
    cases.stage_row(cases.random_row(0x0A1234, 80))
    cases.commit(lpm.ROW, pivots[2])
    cases.lookups(pivots, 60)
    cases.settle()

    cases.record(RECORD_END)
    return cases.records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--root-entries", type=int, choices=(128, 256), default=lpm.ROOT_ENTRIES,
                        help="128 for the base part, 256 for the large-table derivative")
    parser.add_argument("--out", default=None,
                        help="default tests/cases/model_cases.hex, or model_cases_large.hex with 256 root entries")
    args = parser.parse_args()
    if args.out is None:
        name = "model_cases.hex" if args.root_entries == lpm.ROOT_ENTRIES else "model_cases_large.hex"
        args.out = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", name)
    records = generate(args.seed, args.root_entries)
    options = f"--seed {args.seed}"
    if args.root_entries != lpm.ROOT_ENTRIES:
        options += f" --root-entries {args.root_entries}"
    with open(args.out, "w") as handle:
        handle.write(f"// Generated by model/gen_cases.py {options} from model/lpm_model.py; regenerate, do not edit\n")
        for value in records:
            handle.write(f"{value:048x}\n")
    print(f"{len(records)} records written to {os.path.normpath(args.out)}")


if __name__ == "__main__":
    main()
