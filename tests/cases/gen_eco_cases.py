#!/usr/bin/env python3
"""Case files for the ECO revision's own runs"""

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
    SETTING_LAG,
    STICKY_SHIFT,
    HhdModel,
    candidate_word,
    marker_word,
    prefix_hash,
    prefix_unhash,
)

MASK32 = 0xFFFFFFFF
OUTPUT = pathlib.Path(__file__).resolve().parent / "eco"
GENERATOR = "tests/cases/gen_eco_cases.py"

# Slice bench program (tb/hhd_slice_tb.sv)
FILE_PROGRAM = 0x12
PROGRAM_DEPTH = 65536
OP_RESET = 0x01
OP_ACCESS = 0x02
OP_KEYS = 0x03
OP_LIST = 0x04
OP_WINDOW_END = 0x05
OP_CANDIDATE = 0x06
OP_MARKER = 0x07
OP_RACE_CHECK = 0x08
OP_STEP = 0x09
OP_WAIT_WINDOWS = 0x0A
OP_END = 0x1F
ACCESS_WRITE = 0x01
ACCESS_RECORD = 0x02
ACCESS_FIRST = 0x04
ACCESS_UNCHECKED = 0x08
KEYS_SINGLE = 0
KEYS_ROUND = 1
KEYS_SPREAD = 2
RACE_WRITE_RECORDS = 64

# The slice under test and its registers
SLICE = 3
PREFIX_LEN = 0
THRESHOLD = 1
EMITTED = 3
EMIT_DROPS = 4
FORCED_CLEARS = 5
STICKY_THRESHOLD = 6
STICKY_DROP = 7
WINDOW_LEN = 0x002
SHORT_WINDOW = 32768

# One count of a sticky threshold step, and the build that fills a set with sticky ways. The prefix that
# enters last, in way 6, takes four keys a round, so that its count passes bits 19 and 20.
STICKY_UNIT = 1 << STICKY_SHIFT
BUILD_WAYS = 7
BUILD_ORDER = [0, 1, 2, 3, 4, 5, 6, 6, 6, 6]

# Spacing of the bench's own actions, in cycles
ACCESS_GAP = 40
SETTLE = 40
RESET_LENGTH = 40
PRE_WINDOW = 1000
FIRST_KEY = 4
QUIET_TAIL = 4000


def slice_register(offset, level=SLICE):
    return 0x200 + 0x80 * level + offset


def set_prefix(index, tag):
    """The /32 prefix whose hash puts it in set index with tag."""
    return prefix_unhash(((tag << 7) | index) & MASK32)


def sticky_sets(table, threshold):
    """Sets whose every way is sticky at threshold."""
    if threshold == 0:
        return set()
    found = set()
    for index in range(len(table.counts)):
        if all(count >> STICKY_SHIFT >= threshold for count in table.counts[index]):
            found.add(index)
    return found


class SliceProgram:
    """Timed keys, register accesses and window ends of one slice bench run, with the model's results."""

    def __init__(self, name):
        self.name = name
        self.keys = []
        self.segments = []
        self.accesses = []
        self.window_ends = []
        self.model_writes = []
        self.steps = []
        self.reset_at = None
        self.record_reads = 0
        self.record_writes = 0
        self.race_first_offset = 0
        self.last_access = -10 ** 9
        self.crossing = None
        self.drops = []
        self.end = 0

    # Keys

    def key(self, cycle, key):
        self.keys.append((cycle, key & MASK32))

    def round(self, start, keys, rounds, period=2):
        """keys in turn, rounds times, one every period cycles."""
        self.segments.append({"kind": KEYS_ROUND, "start": start, "period": period, "count": rounds,
                              "keys": list(keys)})
        return start + period * (rounds * len(keys) - 1)

    def spread(self, start, index, first_tag, count, period=2):
        """count distinct prefixes of set index, tags rising from first_tag."""
        self.segments.append({"kind": KEYS_SPREAD, "start": start, "period": period, "count": count,
                              "first": ((first_tag << 7) | index) & MASK32})
        return start + period * (count - 1)

    def expand(self):
        """Every key with its cycle, in time order."""
        keys = list(self.keys)
        for segment in self.segments:
            cycle = segment["start"]
            if segment["kind"] == KEYS_ROUND:
                for _ in range(segment["count"]):
                    for key in segment["keys"]:
                        keys.append((cycle, key))
                        cycle += segment["period"]
            else:
                hashed = segment["first"]
                for _ in range(segment["count"]):
                    keys.append((cycle, prefix_unhash(hashed)))
                    hashed = (hashed + (1 << 7)) & MASK32
                    cycle += segment["period"]
        keys.sort()
        for before, after in zip(keys, keys[1:]):
            if after[0] - before[0] < 2:
                raise ValueError(f"{self.name}: keys at cycles {before[0]} and {after[0]}")
        return keys

    # Register accesses

    def access(self, cycle, offset, data=0, write=False, expect=None, mask=MASK32, record=None, first=False):
        if not first and cycle - self.last_access < ACCESS_GAP:
            raise ValueError(f"{self.name}: access at cycle {cycle} follows one at {self.last_access}")
        if not first:
            self.last_access = cycle
        self.accesses.append({"cycle": cycle, "offset": offset, "data": data & MASK32, "write": write,
                              "expect": expect, "mask": mask, "record": record, "first": first})
        return cycle

    def write(self, cycle, offset, data, record=None):
        return self.access(cycle, offset, data, write=True, record=record)

    def read(self, cycle, offset, record=None, first=False):
        """A read whose expected value the model gives, or a recorded one the bench judges itself."""
        return self.access(cycle, offset, record=record, first=first, mask=0 if record is not None else MASK32)

    def step(self, cycle, text):
        self.steps.append((cycle, text))


def build_slice_sticky(seed):
    """Sticky rule of one slice: an all-sticky set, drops, the flag and the threshold."""
    rng = random.Random(seed)
    program = SliceProgram("sticky")
    notes = ["run sticky: the ECO revision's sticky rule at the ports of one slice",
             f"slice {SLICE} at its reset prefix length of 32, traffic seed {seed}"]

    # Prefixes: one set of the slice filled with sticky ways, another crowded below the rule, background sets
    sticky_set = 120
    crowd_set = 37
    tags = rng.sample(range(1, 1 << 20), 200)
    build = [set_prefix(sticky_set, tag) for tag in tags[:BUILD_WAYS]]
    probes = [set_prefix(sticky_set, tag) for tag in tags[BUILD_WAYS:BUILD_WAYS + 120]]
    crowd = [set_prefix(crowd_set, tag) for tag in tags[BUILD_WAYS + 120:BUILD_WAYS + 132]]
    spread_tag = 1 << 22
    background_sets = [index for index in range(128) if index not in (sticky_set, crowd_set)]
    background = [set_prefix(index, rng.randrange(1, 1 << 24)) for index in rng.sample(background_sets, 48)]
    probe_iter = iter(probes)

    def new_probe():
        return next(probe_iter)

    # Reset values in the first cycle the slice takes after the power-on reset, then settings before window 0
    program.read(1 - PRE_WINDOW, STICKY_THRESHOLD, first=True)
    program.read(40 - PRE_WINDOW, STICKY_DROP)
    settings = [(THRESHOLD, 1), (STICKY_THRESHOLD, 0xFFFFFFC5), (STICKY_THRESHOLD, 0x40), (STICKY_DROP, 0xFFFFFFFF),
                (STICKY_DROP, 0xFFFFFFFE), (STICKY_DROP, 1), (STICKY_DROP, 0)]
    cycle = 100 - PRE_WINDOW
    for offset, data in settings:
        program.write(cycle, offset, data)
        program.read(cycle + ACCESS_GAP, offset)
        cycle += 2 * ACCESS_GAP
    if cycle > -20:
        raise ValueError("the settings run into window 0")

    # Window 0: keys flow across threshold writes while no set is near the rule
    program.step(0, "window 0: sticky threshold written while keys flow, no set near the rule")
    cycle = FIRST_KEY
    writes = [1, 63, 0, 2, 1]
    write_cycles = [3000 + 5000 * number for number in range(len(writes))]
    for number, value in enumerate(writes):
        program.write(write_cycles[number], STICKY_THRESHOLD, value)
        program.read(write_cycles[number] + ACCESS_GAP, STICKY_THRESHOLD)
        program.read(write_cycles[number] + 2 * ACCESS_GAP, STICKY_DROP)
    traffic = background[:24] + crowd
    while cycle < 27000:
        program.key(cycle, rng.choice(traffic))
        cycle += rng.choice((2, 2, 3, 4, 6))

    # Window 1: seven sticky ways, one of them four times as heavy, an eighth evicted by distinct prefixes,
    # then the crossing
    window_one = SHORT_WINDOW
    program.step(window_one, "window 1: building seven ways of 262,144 keys, one of 1,048,576")
    cycle = program.round(window_one + FIRST_KEY, [build[way] for way in BUILD_ORDER], STICKY_UNIT) + 2
    program.step(cycle, "window 1: 262,143 distinct prefixes evict the eighth way")
    cycle = program.spread(cycle, sticky_set, spread_tag, STICKY_UNIT - 1) + 2

    # A replacement makes the last way sticky, and a missing key two cycles behind it is dropped
    crossing = cycle
    program.key(crossing, new_probe())
    program.key(crossing + 2, new_probe())
    program.step(crossing, "window 1: the eighth way turns sticky, the next missing key is dropped")
    cycle = crossing + SETTLE
    program.read(cycle, STICKY_DROP)
    program.read(cycle + ACCESS_GAP, STICKY_THRESHOLD)
    cycle += 2 * ACCESS_GAP

    def clear_flag(at):
        program.write(at, STICKY_DROP, 0)
        program.read(at + ACCESS_GAP, STICKY_DROP)
        return at + 2 * ACCESS_GAP

    def look(at):
        program.read(at, STICKY_DROP)
        return clear_flag(at + ACCESS_GAP)

    # Hits on sticky ways drop nothing, the heaviest way read back past bit 20
    cycle = clear_flag(cycle)
    program.key(cycle, build[6])
    program.key(cycle + 4, build[0])
    cycle = look(cycle + SETTLE)

    # Keys of the set 2 to 4 cycles apart
    program.step(cycle, "window 1: keys of the sticky set 2 to 4 cycles apart")
    for distance in (2, 3, 4):
        pairs = [
            (build[1], build[2]),
            (build[6], build[6]),
            (new_probe(), build[4]),
            (build[5], new_probe()),
            (new_probe(), new_probe()),
        ]
        for first, second in pairs:
            program.key(cycle, first)
            program.key(cycle + distance, second)
            cycle = look(cycle + distance + SETTLE)

    # Threshold values around the counts, which sit at 1 in bits 23:18
    program.step(cycle, "window 1: missing keys under each sticky threshold")
    for value in (2, 1, 3, 5, 9, 17, 33, 63, 0, 0x41, 0xFFFFFFFE, 1):
        program.write(cycle, STICKY_THRESHOLD, value)
        program.read(cycle + ACCESS_GAP, STICKY_THRESHOLD)
        cycle += ACCESS_GAP + SETTLE
        program.key(cycle, new_probe())
        cycle = look(cycle + SETTLE)

    # A dropped key and a read of the flag at growing distances
    program.step(cycle, "window 1: reads of the flag right behind a dropped key")
    reads = 25
    for distance in range(reads):
        program.key(cycle, new_probe())
        program.read(cycle + distance, STICKY_DROP, record=distance)
        cycle = clear_flag(cycle + max(distance, 1) + ACCESS_GAP)
    program.record_reads = reads

    # A dropped key and a clearing write at growing distances
    program.step(cycle, "window 1: clearing writes around a dropped key")
    first_offset = -4
    writes = 25
    for number in range(writes):
        offset = first_offset + number
        key_cycle = cycle + 8
        program.key(key_cycle, new_probe())
        program.write(key_cycle + offset, STICKY_DROP, 0)
        program.read(key_cycle + max(offset, 0) + ACCESS_GAP, STICKY_DROP, record=RACE_WRITE_RECORDS + number)
        cycle = clear_flag(key_cycle + max(offset, 0) + 2 * ACCESS_GAP)
    program.record_writes = writes
    program.race_first_offset = first_offset

    # Background keys beside the probes, kept clear of them
    taken = {item[0] for item in program.keys}
    for at in range(crossing + 5, cycle, 6):
        if not taken & {at - 1, at, at + 1}:
            program.key(at, rng.choice(background))

    # Window 2: a dropped key in the last cycles of window 1. Three keys of the new window replace stale
    # sticky ways before the sweep reaches their set, and the sweep emits the other five. More keys of the set
    # come once the sweep is done.
    window_two = cycle + 600
    program.step(window_two, "window 2: stale sticky ways met by keys and by the sweep")
    program.key(window_two - 2, new_probe())
    stale_probes = [set_prefix(sticky_set, tag) for tag in rng.sample(range(1 << 21, 1 << 22), 40)]
    for number, key in enumerate(stale_probes[:3]):
        program.key(window_two + 4 * number, key)
    for at in range(window_two + 2, window_two + 2000, 4):
        program.key(at, rng.choice(background))
    for number, key in enumerate(stale_probes[3:]):
        program.key(window_two + 3000 + 40 * number, key)
    program.read(window_two + SETTLE, STICKY_DROP)
    clear_flag(window_two + SETTLE + ACCESS_GAP)
    program.read(window_two + 6000, STICKY_DROP)
    program.read(window_two + 6000 + ACCESS_GAP, STICKY_THRESHOLD)

    # Window 3 holds no keys, and its start closes window 2
    window_three = window_two + SHORT_WINDOW

    # Registers once every window is reported, then a core reset with the rule on and the flag set
    final = window_three + QUIET_TAIL
    program.step(final, "final registers, then a core reset")
    cycle = final
    for offset in (PREFIX_LEN, THRESHOLD, EMITTED, EMIT_DROPS, FORCED_CLEARS, STICKY_THRESHOLD, STICKY_DROP):
        program.read(cycle, offset)
        cycle += ACCESS_GAP
    program.write(cycle, STICKY_THRESHOLD, 21)
    program.write(cycle + ACCESS_GAP, STICKY_DROP, 1)
    program.read(cycle + 2 * ACCESS_GAP, STICKY_THRESHOLD)
    program.read(cycle + 3 * ACCESS_GAP, STICKY_DROP)
    program.reset_at = cycle + 4 * ACCESS_GAP
    released = program.reset_at + RESET_LENGTH
    program.read(released + 1, STICKY_THRESHOLD, first=True)
    cycle = released + ACCESS_GAP
    for offset in (STICKY_DROP, PREFIX_LEN, THRESHOLD, EMITTED):
        program.read(cycle, offset)
        cycle += ACCESS_GAP
    program.write(cycle, STICKY_THRESHOLD, 9)
    program.read(cycle + ACCESS_GAP, STICKY_THRESHOLD)
    program.end = cycle + 2 * ACCESS_GAP

    program.window_ends = [window_one, window_two, window_three]
    program.model_writes = [(100, WINDOW_LEN, window_two - window_one), (window_one + 100, WINDOW_LEN, SHORT_WINDOW)]
    program.crossing = crossing
    return program, notes


def run_slice_model(program):
    """Replay the program through the reference model; fill in expected reads and note the drops.

    The model leaves a sticky set's results open after any threshold write in
    its window, because it does not know when the keys came. The replay
    checks the specification's condition instead (no key of a set that is all
    sticky at the lower threshold near the write) and takes the model's values.
    """
    model = HhdModel(revision="eco")
    keys = program.expand()
    events = [(cycle, 0, "key", key) for cycle, key in keys]
    for number, item in enumerate(program.accesses):
        events.append((item["cycle"], 1, "access", number))
    for cycle, addr, data in program.model_writes:
        events.append((cycle, 1, "model", (addr, data)))
    if program.reset_at is not None:
        events.append((program.reset_at, 2, "reset", None))
    events.sort(key=lambda item: (item[0], item[1]))

    # Count the drops of the slice's level
    level = SLICE
    table = model.tables[level]
    drops = []
    update = table.update

    def counted_update(hashed):
        taken = update(hashed)
        if not taken:
            drops.append(now[0])
        return taken

    table.update = counted_update
    now = [0]
    lag_checks = []
    windows = None
    for cycle, _, kind, item in events:
        now[0] = cycle
        if kind == "reset":
            model.advance(cycle)
            windows = list(model.records)
            model.reset()
            continue
        if kind == "key":
            model.offer_key(cycle, item)
            continue
        when = cycle if cycle >= 0 and windows is None else None
        if kind == "model":
            model.write(item[0], item[1], when)
            continue
        access = program.accesses[item]
        addr = slice_register(access["offset"])
        if access["write"]:
            if access["offset"] == STICKY_THRESHOLD and windows is None:
                old = model.sticky_threshold[level]
                new = access["data"] & 0x3F
                low = min([value for value in (old, new) if value] or [0])
                lag_checks += [(cycle, index) for index in sticky_sets(table, low)]
            model.write(addr, access["data"], when)
        else:
            access["expect"] = model.read(addr, when)
    if windows is None:
        windows = list(model.records)

    # Window ends as the model has them
    for record in windows:
        if record.number > 0 and record.start != program.window_ends[record.number - 1]:
            raise ValueError(f"model window {record.number} starts at {record.start}, the program ends window "
                             f"{record.number - 1} at {program.window_ends[record.number - 1]}")
    for cycle, index in lag_checks:
        near = [key_cycle for key_cycle, key in keys
                if abs(key_cycle - cycle) <= SETTING_LAG + 4 and prefix_hash(key) & 127 == index]
        if near:
            raise ValueError(f"keys of sticky set {index} at cycles {near} are near a threshold write at {cycle}")
    program.drops = drops
    return model, windows


def program_lines(program, windows):
    lines = []

    def line(op, flags=0, aux=0, cycle=0, arg1=0, arg0=0):
        lines.append((op << 120) | (flags << 112) | ((aux & 0xFFFF) << 96) | ((cycle & MASK32) << 64)
                     | ((arg1 & MASK32) << 32) | (arg0 & MASK32))

    # Key segments in time order: single keys between the long ones
    singles = [{"kind": KEYS_SINGLE, "start": cycle, "period": 2, "count": 1, "key": key}
               for cycle, key in program.keys]
    for segment in sorted(singles + program.segments, key=lambda item: item["start"]):
        if segment["kind"] == KEYS_SINGLE:
            line(OP_KEYS, KEYS_SINGLE, segment["period"] << 8, segment["start"], 1, segment["key"])
        elif segment["kind"] == KEYS_ROUND:
            line(OP_KEYS, KEYS_ROUND, segment["period"] << 8, segment["start"], segment["count"],
                 len(segment["keys"]))
            for key in segment["keys"]:
                line(OP_LIST, arg0=key)
        else:
            line(OP_KEYS, KEYS_SPREAD, segment["period"] << 8, segment["start"], segment["count"], segment["first"])
    for cycle in program.window_ends:
        line(OP_WINDOW_END, cycle=cycle)

    # Expected words of each window: candidates of the slice's level, then a marker with no loss
    for record in windows:
        for prefix, count, error in record.candidates[SLICE]:
            word = candidate_word(prefix, min(count, COUNT_MAX), min(error, ERROR_MAX))
            lines.append((OP_CANDIDATE << 120) | ((record.number & 0xFFFF) << 96) | word)
        lines.append((OP_MARKER << 120) | ((record.number & 0xFFFF) << 96) | marker_word())

    # Accesses, steps and the reset in time order
    actions = [(item["cycle"], 1, "access", item) for item in program.accesses]
    actions += [(cycle, 0, "step", text) for cycle, text in program.steps]
    if program.reset_at is not None:
        actions.append((program.reset_at, 2, "reset", None))
    actions.sort(key=lambda item: (item[0], item[1]))
    step_number = 0
    waited = False
    for cycle, _, kind, item in actions:
        if kind == "reset":
            line(OP_RESET, cycle=cycle, arg1=RESET_LENGTH)
            continue
        if kind == "step":
            step_number += 1
            line(OP_STEP, cycle=cycle, arg0=step_number)
            if item.startswith("final") and not waited:
                line(OP_WAIT_WINDOWS, aux=len(windows), cycle=cycle)
                waited = True
            continue
        flags = (ACCESS_WRITE if item["write"] else 0) | (ACCESS_FIRST if item["first"] else 0)
        record = 0
        if item["record"] is not None:
            flags |= ACCESS_RECORD
            record = item["record"]
        value = item["data"] if item["write"] else (item["expect"] if item["expect"] is not None else 0)
        mask = item["mask"]
        if not item["write"] and item["record"] is None and item["expect"] is None:
            flags |= ACCESS_UNCHECKED
        line(OP_ACCESS, flags, (record << 8) | item["offset"], cycle, mask, value)
    if program.record_reads or program.record_writes:
        line(OP_RACE_CHECK, cycle=program.record_reads, arg1=program.record_writes, arg0=program.race_first_offset)
    line(OP_END, cycle=program.end)
    if len(lines) >= PROGRAM_DEPTH:
        raise ValueError(f"{program.name}: {len(lines)} program lines, the bench takes {PROGRAM_DEPTH - 1}")
    return lines


def write_program(folder, program, lines, notes):
    text = [f"// Generated by {GENERATOR}, do not edit"]
    text += [f"// {note}" for note in notes]
    text.append("// {operation 8, flags 8, auxiliary 16, cycle 32, argument 32, argument 32} or an expected word")
    text.append(f"{(0x4848 << 48) | (FILE_PROGRAM << 40) | (1 << 32) | len(lines):032x}")
    text += [f"{item:032x}" for item in lines]
    (folder / f"slice_{program.name}.prog.hex").write_text("\n".join(text) + "\n")


def verify_slice(program, model, windows):
    """Properties the run depends on, so that a changed model or seed cannot quietly weaken it."""
    problems = []
    reads = [item for item in program.accesses if not item["write"] and item["record"] is None]
    flag_reads = [item["expect"] for item in reads if item["offset"] == STICKY_DROP]
    if flag_reads.count(1) < 10 or flag_reads.count(0) < 10:
        problems.append(f"flag reads: {flag_reads.count(1)} set, {flag_reads.count(0)} clear")
    if program.crossing + 2 not in program.drops or program.crossing in program.drops:
        problems.append("the key behind the crossing is not the first drop")
    sticky = [count for prefix, count, _ in windows[1].candidates[SLICE] if prefix_hash(prefix) & 127 == 120]
    if len(sticky) != 8 or min(sticky) < STICKY_UNIT:
        problems.append(f"window 1 does not end with eight sticky ways in set 120: {sorted(sticky)}")
    if max(sticky, default=0) < 4 * STICKY_UNIT:
        problems.append("no way of set 120 reaches a count of 1,048,576")
    if any(len(record.candidates[SLICE]) > 1000 for record in windows):
        problems.append("a window has more candidates than the bench holds")
    return problems


# Top bench run (the ECO revision's copy of tb/hhd_tb.sv)
PARAM_STICKY_CYCLE = 12


def run_top_model(case, settings, timed, windows):
    """Feed the keys, the settings before window 0 and the timed writes to one model of the ECO revision."""
    model = HhdModel(ways=8, revision="eco")
    keys = case.all_keys(0)
    for addr, data in settings:
        model.write(addr, data)
    model.advance(0)
    events = [(cycle, 0, key) for cycle, key in keys] + [(cycle, 1, item) for cycle, item in timed]
    events.sort(key=lambda item: (item[0], item[1]))
    for cycle, kind, item in events:
        if kind == 0:
            model.offer_key(cycle, item)
        else:
            model.write(item[0], item[1], cycle)
    model.advance(model.window_bounds(windows - 1)[1] + 1)
    return model, keys


def case_sticky_registers(seed):
    """Sticky thresholds and flags through the ring: set, rewritten while keys flow, ring and core resets."""
    rng = random.Random(seed)
    case = gen_cases.Case("sticky_registers", 3)
    case.revision = "eco"
    settings = gen_cases.standard_settings([300, 250, 200, 150], 280, margin=200)
    settings += [(slice_register(STICKY_THRESHOLD, level), value)
                 for level, value in enumerate([0xFFFFFFC1, 7, 63, 0x20])]
    for addr, data in settings:
        case.set(addr, data)

    # Keys of every level, with crowded sets whose ways are evicted while the thresholds change
    used = [set() for _ in range(4)]
    octets = list(range(1, 224))
    lengths = [8, 16, 24, 32]
    entries, _ = gen_cases.mix_entries(rng, [("host", 12, 350, octets), ("/24", 10, 330, octets),
                                             ("/16", 6, 420, octets), ("noise", 1, 700, octets)], used)
    entries += gen_cases.level_entries(rng, lengths, 3, 12, 60, octets, used, crowds=(12,))
    table = case.traffic.table(entries)
    for window in (1, 2):
        case.traffic.segment(table, window * gen_cases.WINDOW, gen_cases.KEYS_PER_WINDOW)

    # New thresholds and flags in window 1, while keys flow
    rewrite = gen_cases.WINDOW + 6000
    case.params[PARAM_STICKY_CYCLE] = rewrite
    rewrites = [(slice_register(STICKY_THRESHOLD, level), value)
                for level, value in enumerate([63, 1, 0x25, 0xFFFFFFC1])]
    rewrites += [(slice_register(STICKY_DROP, level), value)
                 for level, value in enumerate([1, 0, 0xFFFFFFFF, 2])]
    for addr, data in rewrites:
        case.set(addr, data, phase=1)
    timed = [(rewrite + 300 * number, item) for number, item in enumerate(rewrites)]
    return case, settings, timed


def build_sticky_registers(seed):
    case, settings, timed = case_sticky_registers(seed)
    model, keys = run_top_model(case, settings, timed, case.windows)
    case.sections.append(gen_cases.section(model, keys, case.windows))
    case.sections.append({"starts": [0, gen_cases.WINDOW], "windows": [], "counts": []})
    case.checks = gen_cases.final_checks(model)
    notes = [f"run {case.name}, traffic seed {seed}", "revision eco"]
    return case, notes, model


def verify_sticky_registers(case, model):
    problems = []
    for number, exact, words in case.sections[0]["windows"]:
        if not exact:
            problems.append(f"window {number} is left open")
    if len(case.sections[0]["windows"][1][2]) < 2:
        problems.append("window 1 has no attack word")
    sticky = [addr for addr, _ in case.checks if addr >= 0x200 and addr % 0x80 in (STICKY_THRESHOLD, STICKY_DROP)]
    if len(sticky) != 8:
        problems.append(f"the final checks hold {len(sticky)} sticky registers, not 8")
    for level in range(4):
        for number in range(case.windows):
            counts = [count for _, count, _ in model.window_candidates(number)[level]]
            if counts and max(counts) >= STICKY_UNIT:
                problems.append(f"window {number} level {level} reaches the sticky rule")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the case files of the ECO revision's own runs")
    parser.add_argument("--seed", type=int, default=1, help="seed of the traffic choices")
    parser.add_argument("--out", type=pathlib.Path, default=OUTPUT, help="folder for the case files")
    arguments = parser.parse_args(argv)
    arguments.out.mkdir(parents=True, exist_ok=True)

    # The base runs as the ECO revision's model sees them
    failed = gen_cases.main(["--revision", "eco", "--seed", str(arguments.seed), "--out", str(arguments.out)]) != 0

    print("gen_eco_cases: sticky_registers", flush=True)
    case, notes, model = build_sticky_registers(arguments.seed)
    for line in gen_cases.summary(case):
        print(f"gen_eco_cases:   {line}")
    problems = verify_sticky_registers(case, model)
    for problem in problems:
        print(f"gen_eco_cases:   PROBLEM {problem}")
    failed = failed or bool(problems)
    gen_cases.GENERATOR = GENERATOR
    gen_cases.write_case(case, notes, arguments.out)

    print("gen_eco_cases: slice_sticky", flush=True)
    program, notes = build_slice_sticky(arguments.seed)
    model, windows = run_slice_model(program)
    for record in windows:
        print(f"gen_eco_cases:   window {record.number}: {len(record.candidates[SLICE])} candidates of slice {SLICE}")
    print(f"gen_eco_cases:   {len(program.drops)} dropped updates, the first at cycle {program.drops[0]}")
    problems = verify_slice(program, model, windows)
    for problem in problems:
        print(f"gen_eco_cases:   PROBLEM {problem}")
    failed = failed or bool(problems)
    write_program(arguments.out, program, program_lines(program, windows), notes)

    if failed:
        print("gen_eco_cases: some runs lack the property they test")
        return 1
    print("gen_eco_cases: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
