#!/usr/bin/env python3
"""Program files for the roll-up testbench"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from model.hhd_model import (  # noqa: E402
    COUNT_MAX,
    ERROR_MAX,
    READY_EDGE,
    RollupModel,
    candidate_word,
    marker_word,
    prefix_hash,
    prefix_mask,
)

MASK32 = 0xFFFFFFFF
OUTPUT = pathlib.Path(__file__).resolve().parent
GENERATOR = "tests/cases/gen_rollup_cases.py"

# Program operations (tb/hhd_rollup_tb_pkg.sv)
FILE_PROGRAM = 0x11
OP_RESET = 0x01
OP_ACCESS = 0x02
OP_WIN_END = 0x03
OP_CANDIDATE = 0x04
OP_SEND_WAIT = 0x05
OP_IDLE = 0x06
OP_WAIT_UNTIL = 0x07
OP_REPORTS_WAIT = 0x08
OP_CREDITS_WAIT = 0x09
OP_REPORT_MODE = 0x0A
OP_SEND_MODE = 0x0B
OP_WINDOW = 0x0C
OP_ATTACK = 0x0D
OP_DISCARD = 0x0E
OP_LIMIT = 0x0F
OP_FIGURE = 0x10
OP_STEP = 0x11
OP_RATE = 0x12
OP_END = 0x1F

ACCESS_WRITE = 1 << 0
ACCESS_ANSWERED = 1 << 1
ACCESS_FIRST = 1 << 2
ACCESS_POLL = 1 << 3
REPORT_FLOW = 0
REPORT_HOLD = 1
SEND_GARBAGE = 1 << 0

# Bench sizes (tb/hhd_rollup_tb.sv)
PROGRAM_DEPTH = 32768
MAX_WINDOWS = 256
MAX_EXPECTED_ATTACKS = 8192

# Registers
STATUS = 0x080
ALPHA_SHIFT = 0x081
GROWTH_SHIFT = 0x082
ATTACK_MARGIN = 0x083
NEW_LIMIT = 0x084
WINDOWS_DONE = 0x085
ATTACKS = 0x086
REGION_DROPS = 0x088
PREFIX_LEN = 0
THRESHOLD = 1
ROLLUP_REGISTERS = [STATUS, ALPHA_SHIFT, GROWTH_SHIFT, ATTACK_MARGIN, NEW_LIMIT, WINDOWS_DONE, ATTACKS] + [
    REGION_DROPS + level for level in range(4)]

# Partition reset as the top holds it, and the roll-up's clear after it
RESET_CYCLES = 40
CLEAR_POLL = 0x1

# Sweep of one slice: first read after the window end, cycles per set with and without keys
SWEEP_START = 12
SWEEP_STEP_KEYS = 2
SWEEP_STEP_IDLE = 1
SETS = 128

LENGTHS = [8, 16, 24, 32]

# Cycles a slice's burst may take beyond one word every two, for the credit loop at its start
RATE_SLACK = 8


def slice_register(level, offset):
    return 0x200 + 0x80 * level + offset


def row(prefix):
    return prefix_hash(prefix) & (SETS - 1)


class Program:
    """Bench operations of one run, with the roll-up model's expectations in line."""

    def __init__(self, name, limit):
        self.name = name
        self.lines = []
        self.model = RollupModel()
        self.busy = False
        self.windows = []
        self.open_allowed = set()
        self.discarding = False
        self.line(OP_LIMIT, value=limit)

    def line(self, op, flags=0, slice_number=0, addr=0, value=0, mask=0, data=0):
        word = (op << 120) | (flags << 112) | (slice_number << 108) | (addr << 96) | ((value & MASK32) << 64)
        word |= ((mask & MASK32) << 32) | (data & MASK32)
        self.lines.append(word)

    def step(self, number):
        self.line(OP_STEP, value=number)

    # Resets and registers

    def reset(self, cycles=RESET_CYCLES):
        if self.busy and not self.discarding:
            raise ValueError(f"{self.name}: reset while windows are outstanding")
        self.model.reset()
        self.busy = False
        self.discarding = False
        self.line(OP_RESET, value=cycles)

    def access(self, addr, data=0, write=False, first=False, poll=False, expect=None, mask=MASK32):
        answered = self.model.answers(addr)
        flags = (ACCESS_WRITE if write else 0) | (ACCESS_ANSWERED if answered else 0)
        flags |= (ACCESS_FIRST if first else 0) | (ACCESS_POLL if poll else 0)
        if write:
            setting = addr >= 0x200 and (addr - 0x200) % 0x80 in (PREFIX_LEN, THRESHOLD)
            if self.busy and (answered or setting):
                raise ValueError(f"{self.name}: write of {addr:#05x} while the roll-up may be processing")
            self.model.write(addr, data)
            self.line(OP_ACCESS, flags, addr=addr, data=data)
            return
        if expect is None and answered:
            if self.busy and addr not in (ALPHA_SHIFT, GROWTH_SHIFT, ATTACK_MARGIN, NEW_LIMIT):
                raise ValueError(f"{self.name}: read of {addr:#05x} while the roll-up may be processing")
            expect = self.model.read(addr)
        self.line(OP_ACCESS, flags, addr=addr, value=expect or 0, mask=mask if answered else 0, data=0x5A5A5A5A)

    def write(self, addr, data, first=False):
        self.access(addr, data, write=True, first=first)

    def read(self, addr, first=False, expect=None, mask=MASK32, poll=False):
        self.access(addr, first=first, expect=expect, mask=mask, poll=poll)

    def wait_clear(self):
        self.access(STATUS, poll=True, expect=CLEAR_POLL, mask=CLEAR_POLL)

    def thresholds(self, values):
        for level, value in enumerate(values):
            self.write(slice_register(level, THRESHOLD), value)

    def settings(self, alpha=None, growth=None, margin=None, new_limit=None):
        for addr, value in ((ALPHA_SHIFT, alpha), (GROWTH_SHIFT, growth), (ATTACK_MARGIN, margin),
                            (NEW_LIMIT, new_limit)):
            if value is not None:
                self.write(addr, value)

    # Candidates and windows

    def win_end(self):
        self.line(OP_WIN_END)

    def send(self, level, word, not_before=0, expect=True):
        self.busy = True
        self.lines.append((OP_CANDIDATE << 120) | (level << 108) | ((not_before & MASK32) << 72) | word)
        for window in self.model.receive(level, word):
            self.windows.append(window)
            if expect:
                self.expect(window)
            elif not window.exact:
                self.open_allowed.add(window.number)

    def expect(self, window):
        if not window.exact and window.number not in self.open_allowed:
            raise ValueError(f"{self.name}: window {window.number} is left open by the specification")
        attacks = window.words[:-1]
        self.line(OP_WINDOW, 1 if window.exact else 0, value=len(attacks), mask=window.words[-1] >> 32,
                  data=window.words[-1])
        for word in attacks:
            self.line(OP_ATTACK, mask=word >> 32, data=word)

    def window(self, levels, markers=None, win_end=True, expect=True, spread=0):
        """One window: the end pulse, each level's candidates, then the four markers.

        levels holds four lists of (prefix, count, error); markers four (dropped, forced, lost).
        """
        if win_end:
            self.win_end()
        for level, found in enumerate(levels):
            for index, (prefix, count, error) in enumerate(found):
                self.send(level, candidate_word(prefix, count, error), not_before=spread * index, expect=expect)
        markers = markers or [(False, False, 0)] * 4
        for level, (dropped, forced, lost) in enumerate(markers):
            self.send(level, marker_word(dropped, forced, lost), expect=expect)

    def rate(self, slack):
        """Hold the next burst, up to its send wait, to one word every two cycles from each slice."""
        self.line(OP_RATE, value=slack)

    def settle(self, limit=0):
        self.line(OP_SEND_WAIT)
        self.line(OP_REPORTS_WAIT, value=limit)
        self.line(OP_CREDITS_WAIT)
        self.busy = False

    def report_mode(self, mode, percent=100):
        self.line(OP_REPORT_MODE, mode, value=percent)

    def send_mode(self, percent=100, garbage=False):
        self.line(OP_SEND_MODE, SEND_GARBAGE if garbage else 0, value=percent)

    def discard(self):
        self.discarding = True
        self.line(OP_DISCARD)

    def finish(self, figure=False):
        if figure:
            self.line(OP_FIGURE)
        self.line(OP_END)

    # Output

    def write_file(self, folder, notes):
        if len(self.lines) >= PROGRAM_DEPTH:
            raise ValueError(f"{self.name}: {len(self.lines)} lines, the bench takes {PROGRAM_DEPTH - 1}")
        windows = sum(1 for word in self.lines if word >> 120 == OP_WINDOW)
        attacks = sum(1 for word in self.lines if word >> 120 == OP_ATTACK)
        if windows > MAX_WINDOWS or attacks > MAX_EXPECTED_ATTACKS:
            raise ValueError(f"{self.name}: expectations exceed the bench's arrays")
        lines = [f"// Generated by {GENERATOR}, do not edit"]
        lines += [f"// {text}" for text in notes]
        lines.append("// {operation 8, flags 8, slice, address, value, mask, data} or a candidate word")
        lines.append(f"{(0x4848 << 48) | (FILE_PROGRAM << 40) | (1 << 32) | len(self.lines):032x}")
        lines += [f"{word:032x}" for word in self.lines]
        (folder / f"rollup_{self.name}.prog.hex").write_text("\n".join(lines) + "\n")


# Prefix choices


class Rows:
    """Prefixes of one window, at most one heavy hitter per baseline row and level."""

    def __init__(self):
        self.used = [set() for _ in range(4)]
        self.prefixes = set()

    def take(self, level, prefix):
        if row(prefix) in self.used[level] or (level, prefix) in self.prefixes:
            return False
        self.used[level].add(row(prefix))
        self.prefixes.add((level, prefix))
        return True


def fresh(rng, rows, level, octets, length=None, under=None, under_length=0):
    """A prefix of level on a row that no other prefix of its level holds in this window."""
    length = LENGTHS[level] if length is None else length
    for _ in range(100000):
        value = (rng.choice(octets) << 24) | rng.getrandbits(24)
        if under is not None:
            value = (under & prefix_mask(under_length)) | (value & ~prefix_mask(under_length) & MASK32)
        prefix = value & prefix_mask(length)
        if rows.take(level, prefix):
            return prefix
    raise RuntimeError("no free row")


def start(program, thresholds=None, new_limit=None, first=None, first_expect=None):
    program.reset()
    if first is not None:
        program.read(first, first=True, expect=first_expect)
    program.wait_clear()
    if thresholds is not None:
        program.thresholds(thresholds)
    if new_limit is not None:
        program.settings(new_limit=new_limit)


# Runs


def run_workload(seed):
    """The candidate stream of the top's workload run, at the top's window times."""
    case, settings = gen_cases.case_workload(seed)
    top, _, _ = gen_cases.run_model(case, 0, settings, case.windows)
    program = Program("workload", 200000)
    program.report_mode(REPORT_FLOW, 100)
    program.send_mode(100)
    program.reset()

    # Settings over the ring in window 0, one access every ring frame or so
    program.line(OP_WAIT_UNTIL, value=1000)
    for addr, data in settings:
        program.write(addr, data)
        program.line(OP_IDLE, value=120)

    # Each window end, then the sweeps in set order and the markers
    window_len = gen_cases.WINDOW
    for number in range(case.windows):
        program.line(OP_WAIT_UNTIL, value=READY_EDGE + window_len * (number + 1))
        program.win_end()
        step = SWEEP_STEP_KEYS if number + 1 < case.windows else SWEEP_STEP_IDLE
        candidates = top.window_candidates(number)
        for level in range(4):
            for prefix, count, error in candidates[level]:
                when = SWEEP_START + step * row(prefix)
                program.send(level, candidate_word(prefix, count, error), not_before=when)
        for level in range(4):
            program.send(level, marker_word(), not_before=SWEEP_START + step * SETS + 4)
    program.settle()

    # The registers that the top's run reads at its end
    for addr, value in gen_cases.final_checks(top):
        if program.model.answers(addr) and program.model.read(addr) != value:
            raise ValueError(f"workload: register {addr:#05x} differs between the models")
        program.read(addr)
    program.finish(figure=True)

    # The roll-up on its own must give the whole model's words
    if [window.words for window in program.windows] != top.reports():
        raise ValueError("workload: the roll-up model disagrees with the whole model")
    return program, [f"run workload: the candidates of the top's workload run, traffic seed {seed}"]


def run_registers(seed):
    rng = random.Random(seed)
    program = Program("registers", 200000)
    program.report_mode(REPORT_FLOW, 100)
    program.send_mode(100, garbage=True)

    # Reset values, the first of them sampled with the release
    program.step(1)
    start(program, first=STATUS, first_expect=0)
    for addr in ROLLUP_REGISTERS + [0x087, 0x08C, 0x08F, 0x0C0, 0x0FF]:
        program.read(addr)

    # Read-back, widths and read-only offsets
    program.step(2)
    writes = [(ALPHA_SHIFT, 0xFFFFFFF5), (GROWTH_SHIFT, 0x8), (ATTACK_MARGIN, 0xFF123456), (NEW_LIMIT, 0x01000000),
              (ATTACKS, 0xDEADBEEF), (REGION_DROPS, 0x11111111), (REGION_DROPS + 1, 0x22222222),
              (REGION_DROPS + 2, 0x80000000), (REGION_DROPS + 3, 0x00000001), (STATUS, 0xFFFFFFFF),
              (WINDOWS_DONE, 0x12345678), (0x087, 0xFFFFFFFF), (0x08C, 0x5), (0x0FF, 0x77)]
    for addr, data in writes:
        program.write(addr, data)
        program.read(addr)
    for addr in ROLLUP_REGISTERS:
        program.read(addr)
    for pattern in (0x00000000, 0xFFFFFFFF, 0xAAAAAAAA, 0x55555555, 0x12345678, 0xEDCBA987):
        for addr in (ALPHA_SHIFT, GROWTH_SHIFT, ATTACK_MARGIN, NEW_LIMIT, ATTACKS) + tuple(
                REGION_DROPS + level for level in range(4)):
            program.write(addr, pattern ^ (addr * 0x01010101))
        for addr in ROLLUP_REGISTERS:
            program.read(addr)
    for value in (0, 7, 2):
        program.write(ALPHA_SHIFT, value)
        program.read(ALPHA_SHIFT)
        program.write(GROWTH_SHIFT, 7 - value)
        program.read(GROWTH_SHIFT)
    for value in (0, 0xFFFFFF, 0x800000):
        program.write(ATTACK_MARGIN, value)
        program.read(ATTACK_MARGIN)
        program.write(NEW_LIMIT, value ^ 0x5A5A5A)
        program.read(NEW_LIMIT)

    # Accesses that other owners answer
    program.step(3)
    foreign = [0x000, 0x001, 0x002, 0x006, 0x07F, 0x100, 0x101, 0x180, 0x181, 0x1FF, 0x200, 0x201, 0x202, 0x203,
               0x27F, 0x280, 0x303, 0x381, 0x3FF]
    for addr in foreign:
        program.read(addr)
    for addr in foreign:
        if addr >= 0x200 and (addr - 0x200) % 0x80 in (PREFIX_LEN, THRESHOLD):
            continue
        program.write(addr, rng.getrandbits(32))
    for addr in ROLLUP_REGISTERS:
        program.read(addr)

    # Every register back at its reset value after a reset, each read with the release
    program.step(4)
    for addr in ROLLUP_REGISTERS[1:]:
        for other in ROLLUP_REGISTERS[1:]:
            if other != WINDOWS_DONE:
                program.write(other, 0x00A5A5A5 ^ other)
        program.reset()
        program.read(addr, first=True)
        program.wait_clear()
        program.read(addr)

    # Counters stop at their limit, markers show in STATUS
    program.step(5)
    program.thresholds([1, 1, 1, 1])
    program.settings(new_limit=0)
    program.write(ATTACKS, 0xFFFFFFFD)
    rows = Rows()
    octets = list(range(100, 140))
    levels = [[(fresh(rng, rows, level, octets), 500 + 10 * index, 0) for index in range(2)] for level in range(4)]
    program.win_end()
    for level, found in enumerate(levels):
        for prefix, count, error in found:
            program.send(level, candidate_word(prefix, count, error))
    for level in (1, 3, 0):
        program.send(level, marker_word())
        program.settle()
        program.read(STATUS)
    program.send(2, marker_word())
    program.settle()
    for addr in (STATUS, ATTACKS, WINDOWS_DONE):
        program.read(addr)

    # STATUS while a full window is processed
    program.step(6)
    program.settings(new_limit=COUNT_MAX)
    rows = Rows()
    levels = [[(fresh(rng, rows, level, list(range(1, 224))), 1000 + index, 0) for index in range(128)]
              for level in range(4)]
    program.window(levels)
    program.line(OP_SEND_WAIT)
    program.read(STATUS, poll=True, expect=0x3, mask=0x3)
    program.read(STATUS, poll=True, expect=0x1, mask=0xF3)
    program.settle()
    for addr in ROLLUP_REGISTERS:
        program.read(addr)
    program.finish()
    return program, ["run registers: reset values, read-back, foreign ranges, counter limits, STATUS"]


def run_counts(seed):
    rng = random.Random(seed)
    program = Program("counts", 200000)
    program.report_mode(REPORT_FLOW, 100)
    program.send_mode(100, garbage=True)
    start(program, thresholds=[1, 1, 1, 1], new_limit=0)

    # Lower bounds: each /24 sees one /32 child of a chosen error
    program.step(1)
    rows = Rows()
    octets = list(range(1, 60))
    errors = [0, 1, 127, 128, 129, 255, 256, 1000, 8191, 8192, 16255, 16256, 16257, 16382, 16383]
    levels = [[], [], [], []]
    for error in errors:
        for child_count in (error + 20000, max(1, error // 2), 128 * -(-error // 128) + 1):
            parent = fresh(rng, rows, 2, octets)
            child = fresh(rng, rows, 3, octets, under=parent, under_length=24)
            levels[2].append((parent, child_count + 5000, rng.choice([0, 3000, ERROR_MAX])))
            levels[3].append((child, child_count, error))
    levels[2] = levels[2][:128]
    levels[3] = levels[3][:128]
    program.window(levels)
    program.settle()

    # Counts around 2^21 and 2^24, directly and through a discount
    program.step(2)
    rows = Rows()
    octets = list(range(60, 120))
    big = [(1 << 21) - 1, 1 << 21, (1 << 21) + 1, (1 << 21) + 12345, 3 << 21, (1 << 22) + (1 << 21), 1 << 23,
           (1 << 24) - 2, COUNT_MAX, (1 << 20) + (1 << 21), 0x2AAAAA, 0x155555]
    levels = [[], [], [], []]
    for count in big:
        levels[3].append((fresh(rng, rows, 3, octets), count, 0))
        parent = fresh(rng, rows, 1, octets)
        child = fresh(rng, rows, 2, octets, under=parent, under_length=16)
        levels[1].append((parent, COUNT_MAX, 0))
        levels[2].append((child, max(1, COUNT_MAX - count), 0))
        levels[0].append((fresh(rng, rows, 0, list(range(120, 224))), count, rng.randrange(0, ERROR_MAX)))
    program.window(levels)
    program.settle()

    # Thresholds at each level: one below, at and above
    program.step(3)
    thresholds = [777, 1 << 21, 0x800000, COUNT_MAX]
    program.thresholds(thresholds)
    rows = Rows()
    levels = [[], [], [], []]
    for level, threshold in enumerate(thresholds):
        for delta in (-1, 0, 1, -1000):
            count = threshold + delta
            if 0 < count <= COUNT_MAX:
                levels[level].append((fresh(rng, rows, level, list(range(1, 224))), count, 0))
    program.window(levels)
    program.settle()

    # Threshold 0 makes a discount of 0 heavy
    program.thresholds([0, 0, 0, 0])
    rows = Rows()
    parent = fresh(rng, rows, 2, list(range(1, 224)))
    child = fresh(rng, rows, 3, list(range(1, 224)), under=parent, under_length=24)
    program.window([[], [], [(parent, 400, 0)], [(child, 900, 0)]])
    program.settle()

    # Each set of levels present, so that the finest level is any of the four
    program.step(4)
    program.thresholds([1, 1, 1, 1])
    program.settings(new_limit=0)
    subsets = [{0}, {1}, {2}, {3}, {0, 1}, {1, 2}, {0, 2}, {0, 1, 2}, {2, 3}, {1, 3}, {0, 3}, {0, 1, 3}]
    for subset in subsets:
        rows = Rows()
        levels = [[], [], [], []]
        for _ in range(3):
            octet = rng.randrange(1, 224)
            host = (octet << 24) | rng.getrandbits(24)
            for level in sorted(subset):
                prefix = host & prefix_mask(LENGTHS[level])
                if rows.take(level, prefix):
                    levels[level].append((prefix, 50000 - 10000 * level + rng.randrange(1000), rng.choice([0, 300])))
        program.window(levels)
        program.settle()

    # Random trees: discounts over several levels, with heavy and light ancestors
    program.step(5)
    for tree in range(6):
        program.thresholds([rng.choice([1, 500, 2000, 9000]) for _ in range(4)])
        program.settings(new_limit=rng.choice([0, 1000, 5000]))
        rows = Rows()
        levels = [[], [], [], []]
        for _ in range(4):
            top = fresh(rng, rows, 0, list(range(1, 224)))
            for _ in range(rng.randrange(1, 5)):
                middle = fresh(rng, rows, 1, [top >> 24], under=top, under_length=8)
                for _ in range(rng.randrange(0, 5)):
                    low = fresh(rng, rows, 2, [top >> 24], under=middle, under_length=16)
                    for _ in range(rng.randrange(0, 4)):
                        host = fresh(rng, rows, 3, [top >> 24], under=low, under_length=24)
                        levels[3].append((host, rng.randrange(1, 12000), rng.choice([0, 100, 1000, 16383])))
                    levels[2].append((low, rng.randrange(1, 30000), rng.choice([0, 200, 2000, 16383])))
                levels[1].append((middle, rng.randrange(1, 60000), rng.choice([0, 500, 5000])))
            levels[0].append((top, rng.randrange(1, 120000), rng.choice([0, 1000, 16383])))
        for found in levels:
            rng.shuffle(found)
        program.window(levels)
        program.settle()
    for addr in ROLLUP_REGISTERS:
        program.read(addr)
    program.finish()

    # Properties the run is for
    details = [window.details for window in program.windows]
    words = [word for window in program.windows for word in window.words[:-1]]
    if not any((word >> 21) & 1 for word in words):
        raise ValueError("counts: no attack word with bit 21 of its count set")
    if COUNT_MAX not in [word & 0xFFFFFF for word in words]:
        raise ValueError("counts: no attack word at 16,777,215")
    clamped = [item for window in details for level in window for item in level
               if item["below"] > item["count"]]
    if not clamped:
        raise ValueError("counts: no discount clamped at zero")
    return program, ["run counts: lower bounds, counts near 2^21 and 2^24, thresholds, discount trees"]


def distinct(level, prefixes, limit=128):
    """Prefixes in order, skipping those whose baseline row an earlier one holds."""
    rows = set()
    found = []
    for prefix in prefixes:
        if row(prefix) not in rows:
            rows.add(row(prefix))
            found.append(prefix)
            if len(found) == limit:
                break
    return found


def run_sums(seed):
    rng = random.Random(seed)
    program = Program("sums", 200000)
    program.report_mode(REPORT_FLOW, 100)
    program.send_mode(100, garbage=True)
    start(program, thresholds=[1, 1, 1, 1], new_limit=COUNT_MAX - 1)
    x24 = 0x0A010200
    y16 = 0x0A010000
    z8 = 0x0A000000
    hosts = distinct(3, [x24 | index for index in range(256)])

    # Hosts at the count limit under one /24: sums far beyond 2^25
    program.step(1)
    program.window([[(z8, COUNT_MAX, 0)], [(y16, COUNT_MAX, 0)], [(x24, COUNT_MAX, 0)],
                    [(host, COUNT_MAX, 0) for host in hosts]])
    program.settle()
    program.window([[(z8, COUNT_MAX, 0)], [(y16, 5000000, 0)], [(x24, 1000, ERROR_MAX)],
                    [(host, COUNT_MAX - index, 0) for index, host in enumerate(hosts)]])
    program.settle()

    # Sums of 2^25, 2^26, 2^27 and 2^28 and one either side, of hosts right under a /16 and a /8
    program.step(2)
    program.thresholds([1, 1, 1, 1])
    for power in (25, 26, 27, 28):
        for delta in (-1, 0, 1):
            total = (1 << power) + delta
            rows = Rows()
            low = fresh(rng, rows, 2, list(range(30, 90)))
            full, rest = divmod(total, COUNT_MAX)
            counts = [COUNT_MAX] * full + ([rest] if rest else [])
            children = distinct(3, [low | index for index in range(256)], len(counts))
            light = (low & prefix_mask(16)) ^ 0x00010000
            program.window([[(low & prefix_mask(8), COUNT_MAX, 0)], [(low & prefix_mask(16), COUNT_MAX - 1, 0)],
                            [], list(zip(children, counts, [0] * len(counts)))])
            program.settle()
            program.window([[(low & prefix_mask(8), COUNT_MAX, 0)], [(light, 5, 0)], [],
                            list(zip(children, counts, [delta + 1] * len(counts)))])
            program.settle()

    # Sixteen /24s with sums around the hold, one at each cell of the discount array
    program.step(3)
    targets = [3 << 24, (3 << 24) - 1, (3 << 24) + 1, 1 << 25, (1 << 25) - 1, (1 << 25) + 1, 1 << 26, 1 << 27,
               COUNT_MAX + 1, COUNT_MAX, 7 * COUNT_MAX, 8 * COUNT_MAX, (1 << 26) + 1, (1 << 26) - 1, 5 << 24,
               (1 << 25) + (1 << 24)]
    for shift in range(4):
        rows = Rows()
        parents = []
        hosts = []
        order = targets[shift:] + targets[:shift]
        for index, total in enumerate(order):
            low = fresh(rng, rows, 2, list(range(100, 200)))
            full, rest = divmod(total, COUNT_MAX)
            counts = [COUNT_MAX] * full + ([rest] if rest else [])
            children = []
            while len(children) < len(counts):
                host = low | rng.getrandbits(8)
                if host not in children and rows.take(3, host):
                    children.append(host)
            parents.append((low, COUNT_MAX - 2 * index, 0))
            hosts += list(zip(children, counts, [0] * len(counts)))
        rng.shuffle(hosts)
        program.window([[], [], parents, hosts[:128]])
        program.settle()

    # Sixteen /16s over pairs of terms that cancel, one at each cell
    program.step(4)
    program.thresholds([1, 1, 1000, 1])
    rows = Rows()
    sixteens = []
    lows = []
    hosts = []
    for index in range(16):
        top = fresh(rng, rows, 1, list(range(100, 200)))
        sixteens.append((top, COUNT_MAX - index, 0))
        for _ in range(4):
            low = fresh(rng, rows, 2, [top >> 24], under=top, under_length=16)
            host = fresh(rng, rows, 3, [top >> 24], under=low, under_length=24)
            lows.append((low, COUNT_MAX, ERROR_MAX))
            hosts.append((host, COUNT_MAX - 1000, 0))
    for _ in range(2):
        program.window([[], sixteens, lows, hosts])
        program.settle()
        lows.reverse()
        hosts.reverse()
    program.thresholds([1, 1, 1, 1])

    # Level 0 over three levels of heavy hitters
    program.step(5)
    z = 0x0B000000
    sixteens = distinct(1, [z | (index << 16) for index in range(128)])
    twenty_fours = distinct(2, [z | ((128 + index // 2) << 16) | ((index % 2) << 8) for index in range(256)])
    taken = set(twenty_fours)
    thirty_twos = distinct(3, [z | ((128 + index // 2) << 16) | ((2 + index % 2) << 8) | 9 for index in range(256)])
    assert not taken & {host & prefix_mask(24) for host in thirty_twos}
    levels = [[(prefix, COUNT_MAX, 0) for prefix in found] for found in (sixteens, twenty_fours, thirty_twos)]
    program.window([[(z, COUNT_MAX, 0)]] + levels)
    program.settle()
    for addr in ROLLUP_REGISTERS:
        program.read(addr)
    program.finish()

    below = max(item["below"] for window in program.windows for level in window.details for item in level)
    if below < 1 << 32:
        raise ValueError("sums: no sum beyond 2^32")
    return program, ["run sums: discount sums beyond the count width, every threshold 1 or more"]


def run_wide_terms(seed):
    """Terms beyond the widths that counts of one window can give: threshold 0, and large terms that cancel."""
    rng = random.Random(seed)
    program = Program("wide_terms", 100000)
    program.report_mode(REPORT_FLOW, 100)
    program.send_mode(100, garbage=True)
    start(program, thresholds=[1, 1, 0, 1], new_limit=COUNT_MAX - 1)

    # A /24 of discount 0 heavy at threshold 0, its term far below -2^24
    program.step(1)
    x24 = 0x0A010200
    hosts = distinct(3, [x24 | index for index in range(256)])
    program.window([[(0x0A000000, COUNT_MAX, 0)], [(0x0A010000, COUNT_MAX, 0)], [(x24, 1000, ERROR_MAX)],
                    [(host, COUNT_MAX, 0) for host in hosts]])
    program.settle()
    for power in (24, 25, 26, 27):
        for delta in (-1, 1):
            total = (1 << power) + delta
            rows = Rows()
            low = fresh(rng, rows, 2, list(range(30, 90)))
            full, rest = divmod(total, COUNT_MAX)
            counts = [COUNT_MAX] * full + ([rest] if rest else [])
            children = distinct(3, [low | index for index in range(256)], len(counts))
            program.window([[], [(low & prefix_mask(16), COUNT_MAX, 0)], [(low, 2000, 1)],
                            list(zip(children, counts, [0] * len(counts)))])
            program.settle()

    # Pairs of a /24 and its one /32 whose terms cancel under one /16, every threshold 1 or more
    program.step(2)
    program.thresholds([1, 1, 1000, 1])
    y16 = 0x0C050000
    z8 = 0x0C000000
    lows = distinct(2, [y16 | (index << 8) for index in range(256)])
    used = set()
    pairs = []
    for low in lows:
        for index in (7, 77, 177, 217):
            if row(low | index) not in used:
                used.add(row(low | index))
                pairs.append((low | index, low))
                break
    for _ in range(2):
        program.window([[(z8, COUNT_MAX, 0)], [(y16, COUNT_MAX, 0)],
                        [(low, COUNT_MAX, ERROR_MAX) for _, low in pairs],
                        [(host, COUNT_MAX - 1000, 0) for host, _ in pairs]])
        program.settle()
        pairs.reverse()

    # Seven such pairs under each of sixteen /16s whose counts are just below the limit
    program.step(3)
    program.settings(new_limit=COUNT_MAX - 1)
    rows = Rows()
    sixteens = []
    lows = []
    hosts = []
    for index in range(16):
        top = fresh(rng, rows, 1, list(range(100, 200)))
        sixteens.append((top, COUNT_MAX - index, 0))
        for _ in range(7):
            low = fresh(rng, rows, 2, [top >> 24], under=top, under_length=16)
            host = fresh(rng, rows, 3, [top >> 24], under=low, under_length=24)
            lows.append((low, COUNT_MAX, ERROR_MAX))
            hosts.append((host, COUNT_MAX - 1000, 0))
    program.window([[], sixteens, lows, hosts])
    program.settle()
    program.finish()
    return program, ["run wide_terms: terms beyond the count width, outside the sign-off runs"]


def run_unmasked_prefix(seed):
    """Candidate prefixes with bits below their level's length."""
    program = Program("unmasked_prefix", 100000)
    program.report_mode(REPORT_FLOW, 100)
    program.send_mode(100, garbage=True)
    start(program, thresholds=[1, 1, 1, 1], new_limit=0)
    program.window([[(0x21000001, 2001, 0)], [(0x22330044, 2002, 0)], [(0x23445566, 2003, 0)], []])
    program.settle()
    program.finish()
    return program, ["run unmasked_prefix: attack words of unmasked candidate prefixes, outside the sign-off runs"]


def run_repeated_prefix(seed):
    """One /24 sent several times in a window, a thing no slice sends, with counts of one window."""
    program = Program("repeated_prefix", 100000)
    program.report_mode(REPORT_FLOW, 100)
    program.send_mode(100, garbage=True)
    start(program, thresholds=[1, 1, 0, 1], new_limit=COUNT_MAX - 1)

    # The copies share a baseline row, so only the end words are judged
    program.open_allowed.update(range(6))
    host = 0x0A010203
    low = host & prefix_mask(24)
    count = (1 << 23) - 200

    # Copies of discount 0 under the second /8 of level 0, which the design gets right
    program.step(1)
    for copies in (8, 10, 12):
        program.window([[(0x0B000000, 5000, 0), (0x0A000000, 3000, 0)], [], [(low, 1, 0)] * copies,
                        [(host, count, 0)]])
        program.settle()

    # Copies of another /24 under a /16, whose term is beyond its width; these windows are exact
    program.step(2)
    host = 0x0C050607
    low = host & prefix_mask(24)
    for copies, sixteen, eight in ((3, 5000, 6000), (4, 100, 20000), (6, 100, 9000)):
        program.window([[(host & prefix_mask(8), eight, 0)], [(host & prefix_mask(16), sixteen, 0)],
                        [(low, 1, 0)] * copies, [(host, count, 0)]])
        program.settle()
    program.finish()
    if not all(window.exact for window in program.windows[3:]):
        raise ValueError("repeated_prefix: the windows under the /16 are not exact")
    return program, ["run repeated_prefix: a /24 repeated in one window, outside the sign-off runs"]


def run_baseline(seed):
    rng = random.Random(seed)
    program = Program("baseline", 300000)
    program.report_mode(REPORT_FLOW, 100)
    program.send_mode(100, garbage=True)
    start(program, thresholds=[1, 1, 1, 1])

    # Prefixes on their own rows, unrelated across levels, and intruders on some of those rows
    rows = Rows()
    octets = [list(range(1 + 55 * level, 56 + 55 * level)) for level in range(4)]
    owners = [[fresh(rng, rows, level, octets[level]) for _ in range(28)] for level in range(4)]
    intruders = []
    for level in range(4):
        found = []
        for owner in owners[level][:6]:
            pool = range(256) if level == 0 else octets[level]
            while True:
                prefix = ((rng.choice(pool) << 24) | rng.getrandbits(24)) & prefix_mask(LENGTHS[level])
                if row(prefix) == row(owner) and prefix != owner:
                    found.append(prefix)
                    break
        intruders.append(found)
    plan = [
        (3, 1, 1024, 5000),
        (3, 1, 1024, 5000),
        (0, 0, 0, 5000),
        (7, 7, COUNT_MAX, 100),
        (1, 2, 300, 0),
        (3, 1, 1024, COUNT_MAX),
        (5, 3, 4096, 20000),
        (2, 0, 0, 1),
        (0, 1, 1024, 1000),
        (4, 6, 70000, 3000000),
    ]
    for number, (alpha, growth, margin, new_limit) in enumerate(plan):
        program.step(number)
        program.settings(alpha, growth, margin, new_limit)
        levels = [[], [], [], []]
        for level in range(4):
            states = program.model.guess_rows[level]
            for index, owner in enumerate(owners[level]):
                prefix = owner
                if index < 6 and number in (3, 6):
                    prefix = intruders[level][index]
                state = states[row(prefix)]
                if state is not None and state[0] == prefix:
                    base = state[1]
                    limit = base + (base >> growth) + margin
                else:
                    base = new_limit
                    limit = new_limit
                pick = rng.randrange(8)
                if pick == 0:
                    count = limit
                elif pick == 1:
                    count = limit + 1
                elif pick == 2:
                    count = max(1, base - rng.randrange(1, 5000))
                elif pick == 3:
                    count = base
                elif pick == 4:
                    count = COUNT_MAX
                elif pick == 5 and index % 7 == 0:
                    continue
                else:
                    count = rng.randrange(1, 2 * max(limit, 2))
                levels[level].append((prefix, max(1, min(count, COUNT_MAX)), 0))
        program.window(levels)
        program.settle()

    # Heavy hitters sharing rows back to back, with counts whose attacks do not depend on the order
    program.step(len(plan))
    program.settings(3, 1, 1024, 5000)
    for number in range(3):
        levels = [[], [], [], []]
        for level in range(4):
            possible = program.model.possible_rows[level]
            for index, owner in enumerate(owners[level][:12]):
                rivals = [owner] + ([intruders[level][index]] if index < 6 else [])

                # Keep counts equal to discounts: no /8 over the finer levels' prefixes
                rivals = [prefix for prefix in rivals if level > 0 or not 56 <= prefix >> 24 < 224]
                for prefix in rivals:
                    limits = [5000]
                    for state in possible[row(prefix)]:
                        if state is not None:
                            limits.append(state[1] + (state[1] >> 1) + 1024)
                    if rng.randrange(2) and max(limits) + 3000 < COUNT_MAX:
                        count = max(limits) + 1 + rng.randrange(3000)
                    else:
                        count = rng.randrange(1, min(limits) + 1)
                    levels[level].append((prefix, min(count, COUNT_MAX), 0))
            if number == 1:
                rng.shuffle(levels[level])
        program.window(levels)
        program.settle()
    for addr in ROLLUP_REGISTERS:
        program.read(addr)
    program.finish()

    words = [window.words for window in program.windows]
    if sum(len(item) - 1 for item in words) < 60:
        raise ValueError("baseline: too few attacks")
    return program, ["run baseline: baseline rows over ten windows of changing settings"]


def run_regions(seed):
    rng = random.Random(seed)
    program = Program("regions", 400000)
    program.report_mode(REPORT_FLOW, 100)
    program.send_mode(100, garbage=True)
    thresholds = [5000, 5000, 1000, 4000]
    start(program, thresholds=thresholds, new_limit=0)
    program.write(REGION_DROPS, 0xFFFFFFF0)
    used = set()

    def prefixes(level, count):
        if level == 0:
            return [octet << 24 for octet in rng.sample(range(256), min(count, 256))]
        found = []
        while len(found) < count:
            prefix = ((rng.randrange(1, 224) << 24) | rng.getrandbits(24)) & prefix_mask(LENGTHS[level])
            if (level, prefix) not in used:
                used.add((level, prefix))
                found.append(prefix)
        return found

    def region(level, size, heavy_places):
        """size candidates below threshold but at heavy_places, which hold distinct rows."""
        chosen = prefixes(level, size)
        rows = set()
        found = []
        for index, prefix in enumerate(chosen):
            heavy = index in heavy_places and row(prefix) not in rows
            if heavy:
                rows.add(row(prefix))
            count = rng.randrange(thresholds[level], 20000) if heavy else rng.randrange(1, thresholds[level])
            found.append((prefix, count, 0))
        return found

    # Overflow at every level, some heavy hitters beyond 128 and dropped
    program.step(1)
    places = {0, 5, 40, 127, 128, 130, 139, 150}
    levels = [region(level, size, places) for level, size in enumerate([200, 129, 128, 140])]

    # A dropped /32 must not discount its kept /24
    parent = levels[2][0][0]
    levels[2][0] = (parent, 5000, 0)
    levels[3][135] = (parent | 0x33, 4500, 0)
    program.window(levels)
    program.settle()
    for level in range(4):
        program.read(REGION_DROPS + level)

    # Exactly 128 at every level, then 130 at one
    program.step(2)
    program.window([region(level, 128, places) for level in range(4)])
    program.settle()
    program.window([[], [], region(2, 130, places), []])
    program.settle()
    program.window([[], [], [], []])
    program.settle()
    for level in range(4):
        program.read(REGION_DROPS + level)
        program.write(REGION_DROPS + level, 0)
    program.window([[], [], [], region(3, 131, places)])
    program.settle()

    # Each counter near its limit while the others are not, and the reverse
    program.step(3)
    for level in range(4):
        for addr in range(4):
            program.write(REGION_DROPS + addr, 0xFFFFFFF8 if addr == level else 0x100 * addr)
        program.window([region(other, 140, places) for other in range(4)])
        program.settle()
        for addr in range(4):
            program.read(REGION_DROPS + addr)
        for addr in range(4):
            program.write(REGION_DROPS + addr, 0x10 if addr == level else 0xFFFFFFFF)
        program.window([region(other, 133 + other, places) for other in range(4)])
        program.settle()
        for addr in range(4):
            program.read(REGION_DROPS + addr)

    # Long overflows on one slice of a macro pair while the other stops early or late
    program.step(4)
    heavy = set(range(0, 700, 9))
    shapes = [(600, 3, 130, 0), (3, 600, 0, 130), (128, 700, 400, 128), (0, 300, 300, 1), (700, 700, 700, 700),
              (1, 129, 129, 1)]
    for number, sizes in enumerate(shapes):
        program.send_mode(rng.choice([20, 50, 80, 100]), garbage=True)
        program.window([region(level, size, heavy) for level, size in enumerate(sizes)])
        program.settle(limit=60000)

    # Full-rate bursts from all four slices at once, held to the plan's drain rate
    program.step(5)
    program.send_mode(100, garbage=True)
    for sizes in ((300, 300, 300, 300), (40, 200, 200, 40), (129, 0, 0, 129), (256, 256, 700, 700)):
        program.rate(RATE_SLACK)
        program.window([region(level, size, heavy) for level, size in enumerate(sizes)])
        program.settle(limit=60000)
    for addr in ROLLUP_REGISTERS:
        program.read(addr)
    program.finish()

    first = program.windows[0]
    if not any(item["prefix"] == parent and item["heavy"] for item in first.details[2]):
        raise ValueError("regions: the /24 above the dropped /32 is not heavy")
    return program, ["run regions: more than 128 candidates in a level, REGION_DROPS and its limit"]


def run_markers(seed):
    rng = random.Random(seed)
    program = Program("markers", 200000)
    program.report_mode(REPORT_FLOW, 100)
    program.send_mode(100, garbage=True)
    start(program, thresholds=[1, 1, 1, 1], new_limit=0)
    lost_sets = [
        [0, 0, 0, 0],
        [1023, 0, 0, 0],
        [0, 0, 0, 1024],
        [300, 300, 300, 123],
        [300, 300, 300, 124],
        [0x3FF, 0x3FF, 0x3FF, 0x3FF],
        [COUNT_MAX, COUNT_MAX, COUNT_MAX, COUNT_MAX],
        [COUNT_MAX, 1, 0, 0],
        [0xFFFC00, 0x400, 0, 0],
        [0, 0x401, 0, 0],
        [0, 0, 0x200, 0x1FF],
        [0, 0, 0x200, 0x200],
        [1, 2, 4, 8],
        [0, 0x800000, 0x800000, 0],
        [0x1000, 0, 0, 0],
    ]
    flag_sets = [(1, 0), (0, 1), (2, 2), (3, 3), (None, None)]

    # Markers with and without flags, each window with a few candidates
    program.step(1)
    for number, lost in enumerate(lost_sets):
        dropped_slice, forced_slice = flag_sets[number % len(flag_sets)]
        markers = [(level == dropped_slice, level == forced_slice, lost[level]) for level in range(4)]
        rows = Rows()
        levels = [[(fresh(rng, rows, level, list(range(1, 224))), rng.randrange(100, 5000), 0)
                   for _ in range(rng.randrange(0, 4))] for level in range(4)]
        program.window(levels, markers)
        program.settle()

    # Markers in while the others wait
    program.step(2)
    program.win_end()
    order = [2, 0, 3, 1]
    for index, level in enumerate(order):
        program.send(level, marker_word(index == 0, index == 1, 100 * index))
        program.settle()
        program.read(STATUS)

    # One slice runs two windows ahead of the others
    program.step(3)
    program.win_end()
    for level in range(4):
        program.send(0, candidate_word((0x21 + 0x10 * level) << 24, 2000 + level, 0))
    program.send(0, marker_word(True, False, 5))
    program.send(0, candidate_word(0x22000000, 3000, 0))
    program.send(0, marker_word(False, True, 6))
    program.line(OP_SEND_WAIT)
    program.win_end()
    for level in (1, 2, 3):
        program.send(level, marker_word(False, False, level))
    program.settle()
    for level in (1, 2, 3):
        program.send(level, marker_word(False, False, 10 * level))
    program.settle()
    for addr in ROLLUP_REGISTERS:
        program.read(addr)
    program.finish()
    return program, ["run markers: marker flags, lost counts up to their widths, STATUS markers"]


def run_copies(seed):
    rng = random.Random(seed)
    program = Program("copies", 200000)
    program.report_mode(REPORT_FLOW, 100)
    program.send_mode(100, garbage=True)
    start(program, thresholds=[1, 1, 1, 1], new_limit=0)

    def family(lengths, octet):
        """A prefix at every level, each inside the one above it at the given lengths."""
        host = (octet << 24) | rng.getrandbits(24) | 0x00F0F0F0
        return [host & prefix_mask(length) for length in lengths]

    def chain_window(lengths, counts, errors=(0, 0, 0, 0), octet=None):
        octet = octet if octet is not None else rng.randrange(1, 224)
        prefixes = family(lengths, octet)
        program.window([[(prefixes[level], counts[level], errors[level])] for level in range(4)])
        program.settle()

    # Copies at their reset values
    program.step(1)
    chain_window([8, 16, 24, 32], [40000, 30000, 20000, 10000])

    # Prefix lengths written at each slice, the roll-up taking them without an answer
    program.step(2)
    for lengths in ([6, 13, 20, 27], [1, 2, 3, 4], [12, 18, 27, 32], [16, 20, 24, 28], [0, 9, 17, 31]):
        for level, length in enumerate(lengths):
            program.write(slice_register(level, PREFIX_LEN), length)
        chain_window(lengths, [40000, 30000, 20000, 10000])

    # Values above 32 store 32, every data bit compared; a /32 at level 2 discounts the same host at level 3
    program.step(3)
    for value in (33, 0x40, 0x80000010, 0xFFFFFFFF, 0x100):
        program.write(slice_register(3, PREFIX_LEN), 32)
        program.write(slice_register(2, PREFIX_LEN), value)
        program.write(slice_register(1, PREFIX_LEN), 12)
        program.write(slice_register(0, PREFIX_LEN), 4)
        chain_window([4, 12, 32, 32], [40000, 30000, 20000, 10000])

    # Reads and writes of other offsets and ranges leave the copies alone
    program.step(4)
    for level, length in enumerate([8, 16, 24, 32]):
        program.write(slice_register(level, PREFIX_LEN), length)
    noise = [slice_register(level, offset) for level in range(4) for offset in (2, 3, 4, 5, 0x40, 0x41, 0x7F)]
    noise += [0x100, 0x101, 0x180, 0x181, 0x000, 0x001, 0x080 + 0x40]
    for addr in noise:
        program.write(addr, 20)
    for level in range(4):
        program.read(slice_register(level, PREFIX_LEN))
        program.read(slice_register(level, THRESHOLD))
    chain_window([8, 16, 24, 32], [40000, 30000, 20000, 10000])

    # Thresholds: 24 bits, at and around each candidate's discount
    program.step(5)
    for values in ([0x01000005, 5, 6, 4], [0, 0, COUNT_MAX, 0xFF000000 | 9999], [10000, 10001, 10000, 9999]):
        program.thresholds(values)
        chain_window([8, 16, 24, 32], [30000, 20000, 10000, 10000], errors=(0, 0, 0, 0))
        chain_window([8, 16, 24, 32], [5, 6, 7, 5])
    program.thresholds([1, 1, 1, 1])

    # Copies return to their reset values with the roll-up
    program.step(6)
    for level, length in enumerate([30, 20, 10, 5]):
        program.write(slice_register(level, PREFIX_LEN), length)
        program.write(slice_register(level, THRESHOLD), 3)
    program.reset()
    program.wait_clear()
    program.settings(new_limit=0)
    chain_window([8, 16, 24, 32], [40000, 30000, 5000, 4095])
    chain_window([8, 16, 24, 32], [9000, 8000, 4096, 4096])
    program.finish()
    return program, ["run copies: PREFIX_LEN and THRESHOLD taken from the slices' writes without an answer"]


def attack_window(rng, heavy, octets):
    """Heavy hitters at every level that are all attacked while NEW_LIMIT is 0."""
    rows = Rows()
    return [[(fresh(rng, rows, level, octets), rng.randrange(100, 200000), rng.choice([0, 500]))
             for _ in range(heavy)] for level in range(4)]


def run_credits(seed):
    rng = random.Random(seed)
    program = Program("credits", 400000)
    program.report_mode(REPORT_FLOW, 100)
    program.send_mode(100, garbage=True)
    start(program, thresholds=[1, 1, 1, 1], new_limit=0)

    # Windows back to back at full rate, the report stage held over some of them
    program.step(1)
    for number in range(4):
        program.window(attack_window(rng, 12 + 4 * number, list(range(1, 224))))
        if number == 1:
            program.report_mode(REPORT_HOLD)
            program.line(OP_IDLE, value=3000)
            program.report_mode(REPORT_FLOW, 100)
    program.settle()

    # Random gaps on both sides
    program.step(2)
    for percent, report in ((40, 30), (100, 5), (10, 100), (70, 60)):
        program.send_mode(percent, garbage=True)
        program.report_mode(REPORT_FLOW, report)
        for _ in range(2):
            program.window(attack_window(rng, 20, list(range(1, 224))))
        program.settle(limit=120000)

    # The following window ends before the markers leave, so the end word is late
    program.step(3)
    program.send_mode(100, garbage=True)
    program.report_mode(REPORT_FLOW, 100)
    for number in range(3):
        program.win_end()
        levels = attack_window(rng, 8, list(range(1, 224)))
        for level, found in enumerate(levels):
            for prefix, count, error in found:
                program.send(level, candidate_word(prefix, count, error))
        program.line(OP_SEND_WAIT)
        program.win_end()
        program.line(OP_IDLE, value=20)
        for level in range(4):
            program.send(level, marker_word())
        program.settle()
        program.window([[], [], [], []], win_end=False)
        program.settle()

    # End word held in the report stage across the following window's end
    program.step(4)
    program.report_mode(REPORT_HOLD)
    program.window(attack_window(rng, 3, list(range(1, 224))))
    program.line(OP_SEND_WAIT)
    program.line(OP_IDLE, value=4000)
    program.win_end()
    program.line(OP_IDLE, value=200)
    program.report_mode(REPORT_FLOW, 100)
    program.settle()
    program.window([[], [], [], []], win_end=False)
    program.settle()
    for addr in ROLLUP_REGISTERS:
        program.read(addr)
    program.finish()
    return program, ["run credits: candidate and report credits, stalls, back-to-back and late windows"]


def run_drain(seed):
    rng = random.Random(seed)
    program = Program("drain", 200000)
    program.report_mode(REPORT_FLOW, 100)
    program.send_mode(100, garbage=True)
    thresholds = [5000, 5000, 5000, 5000]
    start(program, thresholds=thresholds, new_limit=0)

    def burst(sizes):
        """Each level's candidates, light apart from a few heavy hitters on rows of their own."""
        rows = Rows()
        used = set()
        levels = []
        for level, size in enumerate(sizes):
            found = []
            while len(found) < size:
                if len(found) % 9 == 0:
                    prefix = fresh(rng, rows, level, list(range(1, 224)))
                    count = rng.randrange(thresholds[level], 40000)
                else:
                    prefix = ((rng.randrange(1, 224) << 24) | rng.getrandbits(24)) & prefix_mask(LENGTHS[level])
                    count = rng.randrange(1, thresholds[level])
                    if (level, prefix) in rows.prefixes or (level, prefix) in used:
                        continue
                used.add((level, prefix))
                found.append((prefix, count, rng.choice([0, 200])))
            levels.append(found)
        return levels

    # One slice of a macro pair with a long burst and the other with a short one, in both orders
    program.step(1)
    shapes = [(128, 12, 0, 0), (12, 128, 0, 0), (0, 0, 128, 12), (0, 0, 12, 128), (128, 24, 24, 128),
              (40, 128, 128, 40), (128, 2, 2, 128)]
    for sizes in shapes:
        program.rate(RATE_SLACK)
        program.window(burst(sizes))
        program.settle()

    # Short bursts that start together after an idle macro pair
    program.step(2)
    for sizes in ((3, 3, 3, 3), (1, 5, 5, 1), (6, 2, 2, 6)):
        for _ in range(2):
            program.rate(RATE_SLACK)
            program.window(burst(sizes))
            program.settle()
    for addr in ROLLUP_REGISTERS:
        program.read(addr)
    program.finish()
    return program, ["run drain: full-rate bursts of unequal length on the two slices of each macro pair"]


def run_resets(seed):
    rng = random.Random(seed)
    program = Program("resets", 300000)
    program.report_mode(REPORT_FLOW, 100)
    program.send_mode(100, garbage=True)
    start(program, thresholds=[1, 1, 1, 1], new_limit=5000)

    # Baselines of 10,000 before the reset
    program.step(1)
    rows = Rows()
    octets = list(range(1, 224))
    held = [[fresh(rng, rows, level, octets) for _ in range(20)] for level in range(4)]
    program.window([[(prefix, 10000, 0) for prefix in found] for found in held])
    program.settle()
    program.write(ATTACKS, 0x7FFFFFFF)

    # Reset, read in the first cycle; the rows must be empty again
    program.step(2)
    program.reset()
    program.read(NEW_LIMIT, first=True)
    program.wait_clear()
    program.thresholds([1, 1, 1, 1])
    program.settings(new_limit=5000)
    program.window([[(prefix, 6000, 0) for prefix in found] for found in held])
    program.settle()

    # Reset while collecting: the words before it belong to no window
    program.step(3)
    rows = Rows()
    parent = fresh(rng, rows, 2, octets)
    child = fresh(rng, rows, 3, octets, under=parent, under_length=24)
    program.win_end()
    program.send(3, candidate_word(child, 9000, 0), expect=False)
    program.send(3, marker_word(True, True, 77), expect=False)
    program.send(2, candidate_word(parent | 0, 100, 0), expect=False)
    program.line(OP_SEND_WAIT)
    program.line(OP_IDLE, value=50)
    program.discard()
    program.reset()
    program.read(ATTACKS, first=True)
    program.wait_clear()
    program.thresholds([1, 1, 1, 1])
    program.settings(new_limit=0)
    program.window([[], [], [(parent, 10000, 0)], []])
    program.settle()

    # Reset while a full window is processed and its words wait for credits
    program.step(4)
    rows = Rows()
    full = [[(fresh(rng, rows, level, octets), 20000 + index, 0) for index in range(128)] for level in range(4)]
    program.report_mode(REPORT_FLOW, 20)
    program.window(full, expect=False)
    program.line(OP_SEND_WAIT)
    program.line(OP_IDLE, value=400)
    program.discard()
    program.reset()
    program.read(WINDOWS_DONE, first=True)
    program.report_mode(REPORT_FLOW, 100)
    program.wait_clear()
    program.thresholds([1, 1, 1, 1])
    program.settings(new_limit=15000)
    again = [[(prefix, 16000, 0) for prefix, _, _ in found[:40]] for found in full]
    program.window(again)
    program.settle()

    # Reset with the report stage full
    program.step(5)
    program.report_mode(REPORT_HOLD)
    program.window(attack_window(rng, 10, octets), expect=False)
    program.line(OP_SEND_WAIT)
    program.line(OP_IDLE, value=3000)
    program.discard()
    program.reset()
    program.read(REGION_DROPS + 2, first=True)
    program.report_mode(REPORT_FLOW, 100)
    program.wait_clear()
    program.thresholds([1, 1, 1, 1])
    program.settings(new_limit=0)
    for _ in range(2):
        program.window(attack_window(rng, 10, octets))
    program.settle()

    # Short resets back to back
    program.step(6)
    for cycles in (3, 1, 10):
        program.reset(cycles)
        program.read(STATUS, first=True, expect=0)
    program.wait_clear()
    program.thresholds([1, 1, 1, 1])
    program.settings(new_limit=0)
    program.window(attack_window(rng, 5, octets))
    program.settle()
    for addr in ROLLUP_REGISTERS:
        program.read(addr)
    program.finish()
    return program, ["run resets: resets while collecting, processing and reporting, reads with the release"]


BUILDERS = [run_workload, run_registers, run_counts, run_sums, run_baseline, run_regions, run_markers, run_copies,
            run_credits, run_resets, run_drain, run_wide_terms, run_unmasked_prefix, run_repeated_prefix]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the roll-up testbench programs")
    parser.add_argument("--seed", type=int, default=1, help="seed of the choices")
    parser.add_argument("--only", help="write one run")
    parser.add_argument("--out", type=pathlib.Path, default=OUTPUT, help="folder for the program files")
    arguments = parser.parse_args(argv)
    for builder in BUILDERS:
        name = builder.__name__[len("run_"):]
        if arguments.only and arguments.only != name:
            continue
        print(f"gen_rollup_cases: {name}", flush=True)
        program, notes = builder(arguments.seed)
        attacks = sum(len(window.words) - 1 for window in program.windows)
        print(f"gen_rollup_cases:   {len(program.lines)} lines, {len(program.windows)} windows, {attacks} attack words")
        program.write_file(arguments.out, notes)
    print("gen_rollup_cases: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
