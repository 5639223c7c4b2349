#!/usr/bin/env python3
"""Case files for the top-level testbench"""

import argparse
import copy
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.hhd_model import REVISIONS, HhdModel, prefix_hash, prefix_mask  # noqa: E402

MASK32 = 0xFFFFFFFF
OUTPUT = pathlib.Path(__file__).resolve().parent
GENERATOR = "tests/cases/gen_cases.py"

# Bench limits (tb/hhd_tb.sv)
TABLES = 16
ENTRIES = 256
SEGMENTS = 256
KEY_DEPTH = 8192
EXPECT_DEPTH = 16384

# Shortest window
WINDOW = 32768

# Registers
WINDOW_LEN = 0x002
KEYS = 0x003
KEY_OVERRUNS = 0x004
KEY_DROPS = 0x005
WINDOWS = 0x006
ALPHA_SHIFT = 0x081
GROWTH_SHIFT = 0x082
ATTACK_MARGIN = 0x083
NEW_LIMIT = 0x084
WINDOWS_DONE = 0x085
ATTACKS = 0x086
REGION_DROPS = 0x088


def slice_register(level, offset):
    return 0x200 + 0x80 * level + offset


PREFIX_LEN = 0
THRESHOLD = 1
EMITTED = 3
EMIT_DROPS = 4
FORCED_CLEARS = 5
STICKY_THRESHOLD = 6
STICKY_DROP = 7

# Run parameters (tb/hhd_tb_pkg.sv)
PARAM_RESET_CYCLE = 1
PARAM_RESET_LENGTH = 2
PARAM_GAP_CYCLE = 3
PARAM_KEYS_AFTER_GAP = 4
PARAM_STALL_CYCLE = 5
PARAM_TRAFFIC_END = 6
PARAM_HOLD_CYCLE = 7
PARAM_HOLD_LOW = 8
PARAM_HOLD_HIGH = 9
PARAM_STALL_END = 10
PARAM_FLAGGED = 11
PARAM_TEST_MODE_START = 13
PARAM_TEST_MODE_END = 14
PARAM_TEST_MODE_KEYS = 15

# Probes of the loss counters end this many cycles before their window's end
PROBE_LEAD = 5000
QUIET_TAIL = 6000

# Full rate is one key every two cycles
FULL_RATE = 2
KEYS_PER_WINDOW = WINDOW // FULL_RATE


def xorshift(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def level_set(prefix, length):
    return prefix_hash(prefix & prefix_mask(length)) & 127


class Traffic:
    """Key program that the bench expands with the same xorshift32 stream."""

    def __init__(self):
        self.tables = []
        self.segments = []
        self.seeds = {0: 0x2545F491, 1: 0x6C8E9CF5}

    def table(self, entries):
        """entries: (base, host mask, weight). Returns the table number."""
        if len(self.tables) >= TABLES or not 0 < len(entries) <= ENTRIES:
            raise ValueError("traffic table does not fit the bench")
        total = sum(weight for _, _, weight in entries)
        rows = []
        running = 0
        for base, mask, weight in entries:
            running += weight
            cumulative = min(0xFFFF, (running * 0x10000) // total)
            rows.append((base & ~mask & MASK32, mask & MASK32, cumulative))
        self.tables.append(rows)
        return len(self.tables) - 1

    def segment(self, table, start, count, period=FULL_RATE, mode=0, phase=0):
        """mode 0 picks entries by weight, mode 1 takes them in turn."""
        if count <= 0:
            return
        self.segments.append({"table": table, "start": start, "count": count, "period": period,
                              "mode": mode, "phase": phase, "sum": 0})

    def end(self, index):
        item = self.segments[index]
        return item["start"] + item["period"] * (item["count"] - 1)

    def expand(self, phase):
        state = self.seeds[phase]
        keys = []
        last = None
        for item in self.segments:
            if item["phase"] != phase:
                continue
            if last is not None and item["start"] <= last:
                raise ValueError("traffic segments overlap")
            rows = self.tables[item["table"]]
            total = 0
            for made in range(item["count"]):
                state = xorshift(state)
                pick = state
                state = xorshift(state)
                host = state
                if item["mode"] == 0:
                    entry = 0
                    while entry < len(rows) - 1 and (pick >> 16) >= rows[entry][2]:
                        entry += 1
                else:
                    entry = made % len(rows)
                base, mask, _ = rows[entry]
                key = base | (host & mask)
                keys.append((item["start"] + made * item["period"], key))
                total = (total + key) & MASK32
            item["sum"] = total
            last = keys[-1][0] if keys else last
        return keys

    def words(self):
        words = []
        for phase, seed in sorted(self.seeds.items()):
            words.append((0x10 << 56) | (phase << 48) | seed)
        for number, rows in enumerate(self.tables):
            for base, mask, cumulative in rows:
                words.append((0x20 << 56) | (number << 48) | (cumulative << 32) | base)
                words.append((0x21 << 56) | (number << 48) | mask)
        for item in self.segments:
            words.append((0x30 << 56) | (item["phase"] << 52) | (item["mode"] << 48) | (item["table"] << 40)
                         | (item["period"] << 32) | (item["start"] & MASK32))
            words.append((0x31 << 56) | item["count"])
            words.append((0x32 << 56) | item["sum"])
        return words


class Case:
    """Settings, keys, model results and bench parameters of one run."""

    def __init__(self, name, windows):
        self.name = name
        self.windows = windows
        self.config = []
        self.keys = {0: [], 1: []}
        self.traffic = Traffic()
        self.params = {}
        self.reset_cycle = None
        self.sections = []
        self.checks = []
        self.emitted = {}
        self.probes = []
        self.focus = {}
        self.revision = "base"
        self.test_mode = None

    def set(self, addr, data, phase=0):
        self.config.append((phase, addr, data))

    def key(self, cycle, key, phase=0):
        self.keys[phase].append((cycle, key & MASK32))

    def all_keys(self, phase):
        keys = sorted(self.keys[phase] + self.traffic.expand(phase))
        for before, after in zip(keys, keys[1:]):
            if before[0] == after[0]:
                raise ValueError(f"{self.name}: two keys at cycle {before[0]}")
        return keys

    def in_test_mode(self, phase, cycle):
        if self.test_mode is None or self.test_mode[0] != phase:
            return False
        return self.test_mode[1] <= cycle <= self.test_mode[2]


def accepted_keys(keys):
    """Cycles of the keys that the key input rule accepts."""
    taken = []
    last = None
    for cycle, _ in keys:
        if cycle < 0:
            continue
        if last == cycle - 1:
            continue
        taken.append(cycle)
        last = cycle
    return taken


def run_model(case, phase, settings, windows, stop=None, emitted=False, test_keys=False):
    """Feed one phase to a fresh model and collect the windows it closes.

    Keys taken in test mode change no table, so the model gets them only with test_keys.
    The keys returned include them, since the key input still accepts them.
    """
    model = HhdModel(ways=8, revision=case.revision)
    keys = case.all_keys(phase)
    if stop is not None:
        keys = [item for item in keys if item[0] < stop]
    fed = [item for item in keys if test_keys or not case.in_test_mode(phase, item[0])]
    early = [item for item in fed if item[0] < 0]
    later = [item for item in fed if item[0] >= 0]
    for cycle, key in early:
        model.offer_key(cycle, key)

    # Slice and roll-up settings before window 0 starts, the window length after
    for addr, data in settings:
        if addr != WINDOW_LEN:
            model.write(addr, data)
    model.advance(0)
    for addr, data in settings:
        if addr == WINDOW_LEN:
            model.write(addr, data)

    # Keys, closing each window in turn for the running candidate totals
    totals = {}
    index = 0
    for number in range(windows):
        end = model.window_bounds(number)[1]
        while index < len(later) and later[index][0] <= end:
            model.offer_key(*later[index])
            index += 1
        model.advance(end + 1)
        if emitted:
            totals[number] = [model.read(slice_register(level, EMITTED)) for level in range(4)]
    while index < len(later):
        model.offer_key(*later[index])
        index += 1
    return model, keys, totals


def section(model, keys, windows):
    """Expected windows, window starts and accepted keys per window."""
    starts = [model.window_bounds(number)[0] for number in range(windows + 2)]
    reports = model.reports()
    items = []
    for number in range(windows):
        items.append((number, model.window_exact(number), reports[number]))
    counts = [0] * windows
    for cycle in accepted_keys(keys):
        for number in range(windows):
            if starts[number] <= cycle < starts[number + 1]:
                counts[number] += 1
    return {"starts": starts, "windows": items, "counts": counts}


def final_checks(model, skip=()):
    """Registers that the model gives exactly once traffic has stopped."""
    addrs = [WINDOW_LEN, KEYS, KEY_OVERRUNS, KEY_DROPS, WINDOWS, ALPHA_SHIFT, GROWTH_SHIFT, ATTACK_MARGIN,
             NEW_LIMIT, WINDOWS_DONE, ATTACKS]
    addrs += [REGION_DROPS + level for level in range(4)]
    for level in range(4):
        addrs += [slice_register(level, offset) for offset in (PREFIX_LEN, THRESHOLD, EMITTED, EMIT_DROPS,
                                                                FORCED_CLEARS)]
    if model.revision == "eco":
        for level in range(4):
            addrs += [slice_register(level, offset) for offset in (STICKY_THRESHOLD, STICKY_DROP)
                      if model.read_mask(slice_register(level, offset)) == MASK32]
    return [(addr, model.read(addr)) for addr in addrs if addr not in skip]


def write_hex(path, kind, words, comments):
    lines = [f"// Generated by {GENERATOR}, do not edit"]
    lines += [f"// {text}" for text in comments]
    lines.append(f"{(0x4848 << 48) | (kind << 40) | (1 << 32) | len(words):016x}")
    lines += [f"{word & 0xFFFFFFFFFFFFFFFF:016x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def write_case(case, notes, folder=OUTPUT):
    config = [(phase << 56) | (addr << 32) | (data & MASK32) for phase, addr, data in case.config]
    keys = []
    for phase in (0, 1):
        if phase == 1 and case.reset_cycle is not None:
            keys.append((0x80000000 << 32) | case.reset_cycle)
        keys += [((cycle & MASK32) << 32) | key for cycle, key in sorted(case.keys[phase])]
    expect = []
    for number, item in enumerate(case.sections):
        if number > 0:
            expect.append(0xF5 << 56)
        for start in item["starts"]:
            expect.append((0xF6 << 56) | (start & MASK32))
        for window, exact, words in item["windows"]:
            expect.append((0xF1 << 56) | (int(exact) << 48) | (window << 32) | (len(words) << 16))
            expect += words
        for window, count in enumerate(item["counts"]):
            expect.append((0xF3 << 56) | (window << 32) | count)
    for addr, value in case.checks:
        expect.append((0xF2 << 56) | (addr << 32) | value)
    for ident, value in sorted(case.params.items()):
        expect.append((0xF7 << 56) | (ident << 48) | (value & MASK32))
    for window, values in sorted(case.emitted.items()):
        for level, value in enumerate(values):
            expect.append((0xF8 << 56) | (level << 48) | (window << 32) | value)
    for window, cycle in case.probes:
        expect.append((0xF9 << 56) | (window << 32) | (cycle & MASK32))
    if len(keys) >= KEY_DEPTH or len(expect) >= EXPECT_DEPTH or len(case.traffic.segments) > SEGMENTS:
        raise ValueError(f"{case.name}: case files exceed the bench's arrays")
    write_hex(folder / f"{case.name}.cfg.hex", 0x01, config, notes + ["{group, address, data}"])
    write_hex(folder / f"{case.name}.keys.hex", 0x02, keys, ["{cycle from edge 300, key}"])
    write_hex(folder / f"{case.name}.traffic.hex", 0x03, case.traffic.words(), ["traffic program, xorshift32"])
    write_hex(folder / f"{case.name}.expect.hex", 0x04, expect, ["windows, register values and run parameters"])


def summary(case):
    lines = []
    for number, item in enumerate(case.sections):
        for window, exact, words in item["windows"]:
            end = words[-1]
            lines.append(f"section {number} window {window}: {len(words) - 1} attacks, "
                         f"{(end >> 16) & 0xFFFF} heavy hitters, flags {(end >> 58) & 0xF:04b}"
                         f"{'' if exact else ', left open'}")
    return lines


# Address helpers

def pick_prefixes(rng, count, length, used_sets, first_octets):
    """Distinct prefixes of a length, each on its own set of that level."""
    found = []
    tries = 0
    while len(found) < count:
        tries += 1
        if tries > 100000:
            raise RuntimeError("no free prefixes")
        octet = rng.choice(first_octets)
        value = (octet << 24) | rng.getrandbits(24)
        prefix = value & prefix_mask(length)
        index = prefix_hash(prefix) & 127
        if index in used_sets or prefix in found:
            continue
        used_sets.add(index)
        found.append(prefix)
    return found


# Cases

def standard_settings(thresholds, new_limit, margin=None, growth=None, alpha=None, lengths=None):
    settings = []
    for level, value in enumerate(thresholds):
        settings.append((slice_register(level, THRESHOLD), value))
    if lengths is not None:
        for level, value in enumerate(lengths):
            settings.append((slice_register(level, PREFIX_LEN), value))
    settings.append((NEW_LIMIT, new_limit))
    if margin is not None:
        settings.append((ATTACK_MARGIN, margin))
    if growth is not None:
        settings.append((GROWTH_SHIFT, growth))
    if alpha is not None:
        settings.append((ALPHA_SHIFT, alpha))
    return settings


def crowded_prefixes(rng, length, sizes, used_sets, octets):
    """Groups of distinct prefixes of one length, each group sharing one set of its level."""
    groups = []
    for size in sizes:
        for _ in range(1000):
            first = ((rng.choice(octets) << 24) | rng.getrandbits(24)) & prefix_mask(length)
            index = prefix_hash(first) & 127
            if index in used_sets:
                continue
            found = [first]
            for _ in range(200000):
                prefix = ((rng.choice(octets) << 24) | rng.getrandbits(24)) & prefix_mask(length)
                if prefix_hash(prefix) & 127 == index and prefix not in found:
                    found.append(prefix)
                    if len(found) == size:
                        break
            if len(found) == size:
                break
        else:
            raise RuntimeError("no crowded prefixes")
        used_sets.add(index)
        groups.append(found)
    return groups


def level_entries(rng, lengths, level, count, weight, octets, used, crowds=()):
    """Aggregates of one level with random bits below its length: crowded groups, then single sets."""
    mask = ~prefix_mask(lengths[level]) & MASK32
    prefixes = [prefix for group in crowded_prefixes(rng, lengths[level], crowds, used[level], octets)
                for prefix in group]
    prefixes += pick_prefixes(rng, count - len(prefixes), lengths[level], used[level], octets)
    return [(prefix, mask, weight) for prefix in prefixes]


def mix_entries(rng, plan, used):
    """Table entries for a traffic mix, from (kind, sources, weight of each, first octets) lines."""
    entries = []
    components = []
    masks = {"host": 0, "/24": 0xFF, "/16": 0xFFFF, "/8": 0xFFFFFF, "noise": MASK32}
    lengths = {"host": 32, "/24": 24, "/16": 16, "/8": 8}
    for kind, count, weight, octets in plan:
        if kind == "noise":
            entries.append((0, MASK32, weight))
            continue
        length = lengths[kind]
        level = {32: 3, 24: 2, 16: 1, 8: 0}[length]
        if kind == "/8":
            pool = [octet for octet in octets if (prefix_hash(octet << 24) & 127) not in used[level]]
            rng.shuffle(pool)
            prefixes = []
            for octet in pool:
                index = prefix_hash(octet << 24) & 127
                if index in used[level]:
                    continue
                used[level].add(index)
                prefixes.append(octet << 24)
                if len(prefixes) == count:
                    break
            if len(prefixes) < count:
                raise RuntimeError("not enough /8 prefixes")
        else:
            prefixes = pick_prefixes(rng, count, length, used[level], octets)
        for prefix in prefixes:
            entries.append((prefix, masks[kind], weight))
            components.append((kind, prefix))
    return entries, components


def case_workload(seed):
    rng = random.Random(seed)
    case = Case("workload", 4)
    settings = standard_settings([320, 250, 200, 150], 2000, margin=200, growth=1, alpha=3)
    for addr, data in settings:
        case.set(addr, data)
    used = [set() for _ in range(4)]
    octets = list(range(1, 224))
    base_plan = [
        ("host", 16, 350, octets),
        ("/24", 14, 330, octets),
        ("/16", 8, 420, octets),
        ("/8", 4, 520, octets),
        ("noise", 1, 700, octets),
    ]
    entries, components = mix_entries(rng, base_plan, used)
    normal = case.traffic.table(entries)

    # Attack in window 3: a host and a /16 grow, a new /24 appears
    grown = list(entries)
    host_index = next(i for i, item in enumerate(components) if item[0] == "host")
    sixteen_index = next(i for i, item in enumerate(components) if item[0] == "/16")
    grown[host_index] = (grown[host_index][0], 0, 1700)
    grown[sixteen_index] = (grown[sixteen_index][0], 0xFFFF, 1400)
    new_entries, _ = mix_entries(rng, [("/24", 1, 3300, octets)], used)
    grown += new_entries
    attack = case.traffic.table(grown)

    for window in (1, 2):
        case.traffic.segment(normal, window * WINDOW, KEYS_PER_WINDOW)
    case.traffic.segment(attack, 3 * WINDOW, KEYS_PER_WINDOW)
    return case, settings


def case_stalls(seed):
    rng = random.Random(seed)
    case = Case("stalls", 4)
    lengths = [12, 18, 27, 32]
    settings = standard_settings([600, 300, 250, 200], 300, margin=400, lengths=lengths)

    # Start two counters near their limits, so that the run takes them there
    settings += [(ATTACKS, 0xFFFFFFC0), (slice_register(2, EMITTED), 0xFFFFFFC0)]
    for addr, data in settings:
        case.set(addr, data)

    # Every level has several sources on one set, so that a sweep read queues several candidates at once
    for window in (1, 2, 3):
        used = [set() for _ in range(4)]
        octets = list(range(16 + 60 * (window - 1), 16 + 60 * window))
        entries = level_entries(rng, lengths, 3, 22, 330, octets, used, crowds=(5, 4, 3, 3, 2, 2))
        entries += level_entries(rng, lengths, 2, 14, 330, octets, used, crowds=(3, 2))
        entries += level_entries(rng, lengths, 1, 6, 420, octets, used, crowds=(3,))
        entries += level_entries(rng, lengths, 0, 3, 1000, octets, used, crowds=(3,))
        entries.append((0, MASK32, 900))
        case.traffic.segment(case.traffic.table(entries), window * WINDOW, KEYS_PER_WINDOW)

    # Hold the report stream over the processing of window 2, then let it drain
    case.params[PARAM_HOLD_CYCLE] = 3 * WINDOW - 200
    case.params[PARAM_HOLD_LOW] = 12000
    case.params[PARAM_HOLD_HIGH] = 8000
    return case, settings


def rows_host(rng, octets, rows, taken):
    """A host whose /32 set is in rows and whose /16 and /24 are not yet taken."""
    while True:
        host = (rng.choice(octets) << 24) | rng.getrandbits(24)
        if level_set(host, 32) not in rows:
            continue
        parents = {host & prefix_mask(length) for length in (16, 24)}
        if parents & taken:
            continue
        taken |= parents
        return host


def case_long_stall(seed):
    rng = random.Random(seed)
    windows = 11
    case = Case("long_stall", windows)
    settings = standard_settings([30, 30, 25, 20], 260, margin=300)
    for addr, data in settings:
        case.set(addr, data)

    # Stalled windows use their own /32 sets, so that the rows their heavy hitters may have
    # updated never meet a heavy hitter of the clean windows after the stall
    lost_rows = set(rng.sample(range(128), 48))
    clean_rows = [row for row in range(128) if row not in lost_rows]
    taken = set()
    octets = list(range(1, 224))
    plans = {}
    for window in (1, 2):
        rows = rng.sample(clean_rows, 26)
        plans[window] = [(host, 0, 1) for host in [rows_host(rng, octets, {row}, taken) for row in rows]]

    # Window 2 may lose its candidates too, so the clean windows keep off its rows
    clean_rows = [row for row in clean_rows if row not in {level_set(host, 32) for host, _, _ in plans[2]}]
    for window in (3, 4, 5, 6, 8):
        plans[window] = [(rows_host(rng, octets, lost_rows, taken), 0, 1) for _ in range(24)]

    # Window 7 floods every level, so that its lost entries pass 1,023
    flood = []
    for row in sorted(lost_rows):
        flood += [(rows_host(rng, octets, {row}, taken), 0, 1) for _ in range(7)]
    plans[7] = flood
    for window in (9, 10):
        rows = rng.sample(clean_rows, 18)
        plans[window] = [(host, 0, 1) for host in [rows_host(rng, octets, {row}, taken) for row in rows]]

    # Keys stop well before each window's end, so that a probe of the loss counters sees a quiet slice
    noise = case.traffic.table([(0, MASK32, 1)])
    for window in range(1, windows):
        count = (WINDOW - QUIET_TAIL - 8) // FULL_RATE - 200
        halves = [plans[window][:ENTRIES], plans[window][ENTRIES:]]
        start = window * WINDOW + 8
        for half in [item for item in halves if item]:
            share = count * len(half) // len(plans[window])
            case.traffic.segment(case.traffic.table(half), start, share, mode=1)
            start = case.traffic.end(-1) + 2
        case.traffic.segment(noise, start, 100, period=4)
        case.probes.append((window, (window + 1) * WINDOW - PROBE_LEAD))

    # Hold the report stream low from window 2 into window 9, so that more than four markers can wait at once
    case.params[PARAM_STALL_CYCLE] = 2 * WINDOW + 6000
    case.params[PARAM_STALL_END] = 9 * WINDOW + 300
    case.params[PARAM_FLAGGED] = 6
    return case, settings


def case_stale_flood(seed):
    case = Case("stale_flood", 3)
    settings = standard_settings([4, 4, 4, 4], 0xFFFFFF, lengths=[16, 20, 24, 32])
    for addr, data in settings:
        case.set(addr, data)
    noise = case.traffic.table([(0, MASK32, 1)])
    case.traffic.segment(noise, WINDOW, KEYS_PER_WINDOW)
    case.traffic.segment(noise, 2 * WINDOW, 1500)

    # A few heavy hosts later in window 2
    rng = random.Random(seed)
    hosts = [rng.getrandbits(32) for _ in range(3)]
    heavy = case.traffic.table([(host, 0, 1) for host in hosts])
    case.traffic.segment(heavy, 2 * WINDOW + 10000, 150, period=4, mode=1)
    return case, settings


def hosts_on_set(rng, index, count, octets, avoid_sets):
    """Hosts whose /32 set is index and whose /24 sets avoid avoid_sets, one /24 each."""
    found = []
    seen_24 = set()
    while len(found) < count:
        host = (rng.choice(octets) << 24) | rng.getrandbits(24)
        if prefix_hash(host) & 127 != index:
            continue
        upper = host & prefix_mask(24)
        set_24 = prefix_hash(upper) & 127
        if set_24 in avoid_sets or upper in seen_24:
            continue
        seen_24.add(upper)
        found.append(host)
    return found


def case_negative_discount(seed):
    rng = random.Random(seed)
    case = Case("negative_discount", 2)
    long_window = 358000
    settings = standard_settings([4096, 4096, 512, 4096], 100)
    settings.append((WINDOW_LEN, long_window))
    for addr, data in settings:
        case.set(addr, data)

    # Sets of the four scenarios, each apart from the others
    set_saturated, set_x = rng.sample(range(128), 2)
    x_host = None
    while x_host is None:
        host = (rng.randrange(1, 224) << 24) | rng.getrandbits(24)
        if prefix_hash(host) & 127 == set_x:
            x_host = host
    y_host = None
    while y_host is None:
        host = (rng.randrange(1, 224) << 24) | rng.getrandbits(24)
        if prefix_hash(host) & 127 == set_saturated and host >> 24 != x_host >> 24:
            y_host = host
    set_x24 = level_set(x_host, 24)
    set_y24 = level_set(y_host, 24)
    if set_x24 == set_y24:
        raise RuntimeError("the /24 parents of X and Y share a set, choose another seed")
    avoid = {set_x24, set_y24}
    octets = list(range(1, 224))

    # Eight heavy sources on the set of Y, each one past the error limit, so that Y's error saturates.
    # Y and seven more sources then take the eight ways of that set.
    fillers_saturated = hosts_on_set(rng, set_saturated, 8, octets, avoid)
    y_hosts = [y_host] + hosts_on_set(rng, set_saturated, 7, octets, avoid)
    parents = [host & prefix_mask(24) for host in fillers_saturated + y_hosts]
    if len(set(parents)) != len(parents):
        raise RuntimeError("sources on the set of Y share a /24, choose another seed")

    # Eight sources at 3,000 on the set of X and eight /24s at 500 on the set of its /24
    fillers_x = hosts_on_set(rng, set_x, 8, octets, avoid)
    fillers_x24 = []
    while len(fillers_x24) < 8:
        host = (rng.randrange(1, 224) << 24) | rng.getrandbits(24)
        if level_set(host, 24) != set_x24 or prefix_hash(host) & 127 in (set_x, set_saturated):
            continue
        if (host & prefix_mask(24)) in [item & prefix_mask(24) for item in fillers_x24 + [x_host]]:
            continue
        fillers_x24.append(host)

    start = WINDOW + 100
    saturated = case.traffic.table([(host, 0, 1) for host in fillers_saturated])
    case.traffic.segment(saturated, start, 8 * 16384, mode=1)
    start = case.traffic.end(-1) + 2
    case.traffic.segment(case.traffic.table([(host, 0, 1) for host in y_hosts]), start, 8, mode=1)

    # Alternate two of them at a time, so that each way sees its own last key through the oldest forward
    for pair in range(4):
        start = case.traffic.end(-1) + 2
        pair_table = case.traffic.table([(host, 0, 1) for host in y_hosts[2 * pair:2 * pair + 2]])
        case.traffic.segment(pair_table, start, 2 * 700, mode=1)
    start = case.traffic.end(-1) + 2
    case.traffic.segment(case.traffic.table([(host, 0, 1) for host in fillers_x24]), start, 8 * 500, mode=1)
    start = case.traffic.end(-1) + 2
    case.traffic.segment(case.traffic.table([(host, 0, 1) for host in fillers_x]), start, 8 * 3000, mode=1)
    start = case.traffic.end(-1) + 2

    # End with keys of X four cycles apart, so that each one sees the last through the oldest forward
    x_table = case.traffic.table([(x_host, 0, 1)])
    case.traffic.segment(x_table, start, 7000, mode=1)
    case.traffic.segment(x_table, case.traffic.end(-1) + 4, 3000, period=4, mode=1)
    if case.traffic.end(-1) >= WINDOW + long_window - 1000:
        raise RuntimeError("negative_discount traffic does not fit its window")
    case.focus = {"x": x_host, "y": y_host, "ways": y_hosts}
    return case, settings


def find_set_zero_host():
    """A host whose /8, /16, /24 and /32 prefixes all fall in set 0."""
    octets = [octet for octet in range(256) if prefix_hash(octet << 24) & 127 == 0]
    for octet in octets:
        for second in range(256):
            p16 = (octet << 24) | (second << 16)
            if prefix_hash(p16) & 127:
                continue
            for third in range(256):
                p24 = p16 | (third << 8)
                if prefix_hash(p24) & 127:
                    continue
                for fourth in range(256):
                    host = p24 | fourth
                    if prefix_hash(host) & 127 == 0:
                        return host
    return None


def case_last_key(seed):
    rng = random.Random(seed)
    case = Case("last_key", 4)
    settings = standard_settings([1000, 1000, 1000, 1000], 500)
    for addr, data in settings:
        case.set(addr, data)
    heavy = find_set_zero_host()
    if heavy is None:
        raise RuntimeError("no host with every prefix in set 0")
    case.focus = {"host": heavy}

    # Window 1: the heavy host with its last key in the window's last cycle
    used = [{0} for _ in range(4)]
    plan = [("host", 4, 2000, list(range(30, 90))), ("noise", 1, 1000, [])]
    entries, _ = mix_entries(rng, plan, used)
    background = case.traffic.table(entries)
    case.traffic.segment(background, WINDOW + 1, 5000, period=4)
    last = 2 * WINDOW - 1
    case.traffic.segment(case.traffic.table([(heavy, 0, 1)]), last - 4 * 2499, 2500, period=4, mode=1)

    # Keys of the new window on set 0 right behind the window end
    others = []
    while len(others) < 6:
        host = rng.getrandbits(32)
        if prefix_hash(host) & 127 == 0 and host != heavy:
            others.append(host)
    case.key(2 * WINDOW + 1, heavy)
    for index, host in enumerate(others):
        case.key(2 * WINDOW + 3 + 2 * index, host)
    case.traffic.segment(background, 2 * WINDOW + 101, 5000, period=4)

    # Window 3 repeats the epoch of window 1
    for index in range(10):
        case.key(3 * WINDOW + 1000 + 6 * index, heavy)
    case.traffic.segment(background, 3 * WINDOW + 2001, 5000, period=4)
    return case, settings


def case_overrun_regions(seed):
    rng = random.Random(seed)
    case = Case("overrun_regions", 4)
    settings = standard_settings([4096, 4096, 4096, 40], 0xFFFFFF)

    # Start the /32 drop counter near its limit, so that the overflow of window 1 takes it there
    settings.append((REGION_DROPS + 3, 0xFFFFFFC0))
    for addr, data in settings:
        case.set(addr, data)

    # Keys at edges 1 to 3, 150, 299 and 300
    for cycle in (-299, -298, -297, -150, -1, 0):
        case.key(cycle, rng.getrandbits(32))

    # Window 1: keys in every cycle, then 200 sources over threshold at /32
    noise = case.traffic.table([(0, MASK32, 1)])
    case.traffic.segment(noise, WINDOW + 100, 2000, period=1)
    hosts = [(rng.randrange(1, 224) << 24) | rng.getrandbits(24) for _ in range(200)]
    crowd = case.traffic.table([(host, 0, 1) for host in hosts])
    case.traffic.segment(crowd, WINDOW + 3000, 200 * 50, mode=1)

    # Window 2: ordinary sources on other first octets
    used = [set() for _ in range(4)]
    octets = [octet for octet in range(1, 224) if octet not in {host >> 24 for host in hosts}]
    entries, _ = mix_entries(rng, [("host", 20, 100, octets), ("noise", 1, 1000, octets)], used)
    case.traffic.segment(case.traffic.table(entries), 2 * WINDOW + 100, 6000)
    case.traffic.segment(noise, 2 * WINDOW + 20000, 600, period=1)

    # Window 3: candidates at /16 and /8 only, so that the roll-up starts below the finest level
    coarse = pick_prefixes(rng, 3, 16, set(), octets)
    case.traffic.segment(case.traffic.table([(prefix, 0xFFFF, 1) for prefix in coarse]), 3 * WINDOW + 100, 15000,
                         mode=1)
    return case, settings


def case_core_reset(seed):
    rng = random.Random(seed)
    case = Case("core_reset", 2)
    octets = list(range(1, 224))

    # Before the reset: enough attacked heavy hitters in window 1 to fill the report path
    first = standard_settings([300, 300, 300, 200], 100)
    for addr, data in first:
        case.set(addr, data)
    case.focus["first"] = first
    used = [set() for _ in range(4)]
    entries, components = mix_entries(rng, [("host", 30, 500, octets), ("/24", 1, 2000, octets),
                                            ("noise", 1, 1500, octets)], used)
    heavy_host = components[0][1]
    case.traffic.segment(case.traffic.table(entries), WINDOW + 10, KEYS_PER_WINDOW - 10)
    used = [set() for _ in range(4)]
    entries_next, components_next = mix_entries(rng, [("host", 24, 500, octets), ("noise", 1, 500, octets)], used)
    next_table = case.traffic.table(entries_next)
    case.traffic.segment(next_table, 2 * WINDOW + 10, (WINDOW - 12000) // FULL_RATE)

    # Stall the report stream from the end of window 1, so that the sweep of window 2 is forced
    # and its markers wait, and reset the core while keys of window 3 meet its stale entries.
    # The registers are written in the quiet end of window 2, when no counter moves.
    case.params[PARAM_STALL_CYCLE] = 2 * WINDOW - 2000
    case.reset_cycle = 3 * WINDOW + 40000 + 2000
    case.traffic.segment(next_table, 3 * WINDOW + 10, (40000 + 1900) // FULL_RATE, mode=1)
    case.params[PARAM_TRAFFIC_END] = 3 * WINDOW - 11800
    case.params[PARAM_RESET_CYCLE] = case.reset_cycle
    case.params[PARAM_RESET_LENGTH] = 1500

    # Every writable register away from its reset value, window 3 lasting 40,000 cycles
    r7 = [(WINDOW_LEN, 40000), (KEYS, 0x1111), (KEY_OVERRUNS, 0x2222), (KEY_DROPS, 0x3333), (ALPHA_SHIFT, 5),
          (GROWTH_SHIFT, 4), (ATTACK_MARGIN, 777), (NEW_LIMIT, 999), (ATTACKS, 0x4444)]
    r7 += [(REGION_DROPS + level, 0x5550 + level) for level in range(4)]
    for level in range(4):
        r7 += [(slice_register(level, PREFIX_LEN), 12 + level), (slice_register(level, THRESHOLD), 333 + level),
               (slice_register(level, EMITTED), 0x6660 + level), (slice_register(level, EMIT_DROPS), 0x7770 + level),
               (slice_register(level, FORCED_CLEARS), 0x8880 + level)]
    for addr, data in r7:
        case.set(addr, data, phase=1)

    # After the reset: keys at edges 1, 2, 3, 299 and 300
    for cycle in (-299, -298, -297, -1, 0):
        case.key(cycle, heavy_host, phase=1)
    after = [(NEW_LIMIT, 2000)]
    for addr, data in after:
        case.set(addr, data, phase=2)
    entries_after = [(heavy_host, 0, 7000), (components_next[0][1], 0, 5000), (0, MASK32, 3000)]
    case.traffic.segment(case.traffic.table(entries_after), WINDOW + 10, 15000, phase=1)
    return case, after


def case_reset_in_flight(seed):
    rng = random.Random(seed)
    case = Case("reset_in_flight", 3)
    octets = list(range(1, 224))

    # Before the reset: a low threshold, so that the sweep of window 0 has many candidates to send
    first = standard_settings([20, 20, 20, 20], 100)
    for addr, data in first:
        case.set(addr, data)
    case.focus["first"] = first
    case.focus["windows_before"] = 0
    used = [set() for _ in range(4)]
    entries, components = mix_entries(rng, [("host", 48, 1, octets), ("noise", 1, 48, octets)], used)
    hosts = [prefix for kind, prefix in components if kind == "host"]
    case.focus["hosts"] = hosts

    # Keys in every second cycle from early in window 0 up to the reset, which comes while the sweep of
    # window 0 still runs, and lasts little more than the shortest reset that the specification allows
    case.reset_cycle = WINDOW + 150
    start = 3000
    case.traffic.segment(case.traffic.table(entries), start, (case.reset_cycle - start) // FULL_RATE + 1)
    case.params[PARAM_RESET_CYCLE] = case.reset_cycle
    case.params[PARAM_RESET_LENGTH] = 48

    # After the reset: threshold 1 and NEW_LIMIT 0 make every entry left in a table an attack word, in
    # the end word of window 0 if its epoch is 0 and among the keys of the same hosts in window 1 if not
    after = standard_settings([1, 1, 1, 1], 0)
    for addr, data in after:
        case.set(addr, data, phase=2)
    case.focus["after"] = after
    weights = [(host, 0, 1 + rng.randrange(4)) for host in hosts]
    weighted = case.traffic.table(weights)
    case.traffic.segment(weighted, WINDOW + 10, 4000, phase=1)
    test_mode_keys(case, rng, used[3], octets)

    # Window 2 takes the same hosts again, so that the window after test mode is compared too
    case.traffic.segment(weighted, 2 * WINDOW + 10, 1000, phase=1)
    return case, after


def test_mode_keys(case, rng, used_sets, octets):
    """Keys taken with scan_mode high in the quiet middle of window 1 after the reset.

    A and B hold ways 0 and 1 of a /32 set of their own, and A's key is the last before test mode.
    The way memories are not read in test mode either, so every key there meets the ways that A's
    key read, and a new host P would take way 2. Threshold 1 and NEW_LIMIT 0 turn any entry that
    test mode leaves, or any count that it raises, into an attack word of window 1.
    """
    shared = rng.choice([index for index in range(128) if index not in used_sets])
    taken_24 = set()
    found = []
    while len(found) < 3:
        host = (rng.choice(octets) << 24) | rng.getrandbits(24)
        if level_set(host, 32) != shared or host & prefix_mask(24) in taken_24:
            continue
        taken_24.add(host & prefix_mask(24))
        found.append(host)
    host_a, host_b, host_p = found
    others = pick_prefixes(rng, 4, 32, set(used_sets) | {shared}, octets)
    case.focus["test_mode_set"] = shared
    case.focus["test_mode_hosts"] = found

    # A and B before test mode, A last
    start = WINDOW + 9000
    for index, host in enumerate([host_a, host_b, host_a, host_b, host_a]):
        case.key(start + 8 * index, host, phase=1)

    # Test mode, a key every 32 cycles so that no two meet in the pipeline
    first = WINDOW + 9300
    stream = []
    for index in range(4):
        stream += [host_p, host_b, host_p, others[index]]
    for index, host in enumerate(stream):
        case.key(first + 200 + 32 * index, host, phase=1)
    last = first + 200 + 32 * (len(stream) - 1) + 320
    case.test_mode = (1, first, last)
    case.params[PARAM_TEST_MODE_START] = first
    case.params[PARAM_TEST_MODE_END] = last
    case.params[PARAM_TEST_MODE_KEYS] = len(stream)

    # The same hosts counted after test mode
    start = last + 300
    for index, host in enumerate([host_p, host_a, host_b, host_p, host_a, host_b, host_p]):
        case.key(start + 8 * index, host, phase=1)


def case_ring_reset(seed):
    rng = random.Random(seed)
    case = Case("ring_reset", 3)
    lengths = [5, 13, 22, 29]
    settings = standard_settings([1500, 1000, 800, 600], 700, lengths=lengths)
    for addr, data in settings:
        case.set(addr, data)
    used = [set() for _ in range(4)]
    octets = list(range(1, 224))
    entries = level_entries(rng, lengths, 3, 8, 900, octets, used)
    entries += level_entries(rng, lengths, 2, 4, 900, octets, used)
    entries.append((0, MASK32, 3000))
    table = case.traffic.table(entries)
    gap = WINDOW + 6000
    case.traffic.segment(table, WINDOW + 10, 2900)
    case.traffic.segment(table, gap + 3000, (2 * WINDOW - gap - 3000) // 2 - 20)
    case.traffic.segment(table, 2 * WINDOW + 10, 15000)
    case.params[PARAM_GAP_CYCLE] = gap
    case.params[PARAM_TRAFFIC_END] = case.traffic.end(-1) + 10
    return case, settings


def case_bus_and_registers(_seed):
    return Case("bus_and_registers", 1), []


BUILDERS = [case_workload, case_core_reset, case_ring_reset, case_stalls, case_long_stall, case_stale_flood,
            case_negative_discount, case_last_key, case_overrun_regions, case_bus_and_registers,
            case_reset_in_flight]


def order_free(model, number, new_limit, thresholds):
    """True when every heavy hitter of window number is attacked in any order.

    With no heavy hitter in any earlier window every baseline row starts empty,
    and with NEW_LIMIT below every threshold each heavy hitter finds an empty
    row or another prefix's row and is attacked, so the order that the
    specification leaves free changes no report word.
    """
    reports = model.reports()
    if any((words[-1] >> 16) & 0xFFFF for words in reports[:number]):
        return False
    if new_limit >= min(thresholds):
        return False
    words = reports[number]
    if (words[-1] >> 59) & 1 or any(len(found) > 128 for found in model.window_candidates(number)):
        return False
    return len(words) - 1 == (words[-1] >> 16) & 0xFFFF


def settle_checks(case, model, skip=()):
    case.checks = final_checks(model, skip)

    # KEYS also counts the keys accepted in test mode, which the model did not get
    if case.test_mode is not None:
        phase = case.test_mode[0]
        taken = len([cycle for cycle in accepted_keys(case.all_keys(phase)) if case.in_test_mode(phase, cycle)])
        case.checks = [(addr, min(value + taken, MASK32) if addr == KEYS else value) for addr, value in case.checks]


def build(builder, seed, revision="base"):
    case, settings = builder(seed)
    case.revision = revision
    notes = [f"run {case.name}, traffic seed {seed}"]
    if revision != "base":
        notes.append(f"revision {revision}")

    if case.reset_cycle is not None:
        windows_before = case.focus.get("windows_before", 1)
        before, keys_before, _ = run_model(case, 0, case.focus["first"], windows_before, stop=case.reset_cycle)
        case.sections.append(section(before, keys_before, windows_before))
        case.focus["before"] = before
        after, keys_after, _ = run_model(case, 1, settings, case.windows)
        case.sections.append(section(after, keys_after, case.windows))
        settle_checks(case, after)
        return case, notes, after

    model, keys, totals = run_model(case, 0, settings, case.windows, emitted=case.name == "long_stall")
    case.sections.append(section(model, keys, case.windows))
    if case.name == "negative_discount":
        thresholds = [data for addr, data in settings if addr >= 0x200 and addr % 0x80 == THRESHOLD]
        new_limit = [data for addr, data in settings if addr == NEW_LIMIT][0]
        windows = case.sections[0]["windows"]
        if not windows[1][1] and order_free(model, 1, new_limit, thresholds):
            windows[1] = (1, True, windows[1][2])
            notes.append("window 1 is exact although heavy hitters share baseline rows: every one is attacked")

    if case.name == "ring_reset":
        gap_end = case.params[PARAM_GAP_CYCLE] + 3000
        case.params[PARAM_KEYS_AFTER_GAP] = len([cycle for cycle in accepted_keys(keys) if cycle >= gap_end])
        scratch = [REGION_DROPS + level for level in range(4)] + [KEY_OVERRUNS, KEY_DROPS, KEYS]
        scratch += [slice_register(level, offset) for level in range(4) for offset in (EMIT_DROPS, FORCED_CLEARS)]
        settle_checks(case, model, scratch)
        case.sections.append({"starts": [0, WINDOW], "windows": [], "counts": []})
    elif case.name == "long_stall":
        case.emitted = totals
        case.checks = []
    elif case.name != "bus_and_registers":
        settle_checks(case, model)
    return case, notes, model


def verify(case, model):
    """Properties each run depends on, so a changed model or seed cannot quietly weaken a run."""
    problems = []
    windows = case.sections[-1]["windows"] if case.sections else []

    def window_words(number):
        return windows[number][2]

    if case.name in ("workload", "stalls", "last_key", "negative_discount", "core_reset", "reset_in_flight"):
        for item in case.sections:
            for number, exact, _ in item["windows"]:
                if not exact:
                    problems.append(f"window {number} is left open")
    if case.name == "workload":
        last = window_words(3)
        if len(last) < 3:
            problems.append("window 3 has no attack")
        if any(len(window_words(number)) > 1 for number in (1, 2)):
            problems.append("attacks before window 3")
    if case.name == "stalls":
        for number in (1, 2, 3):
            words = window_words(number)
            if len(words) < 20:
                problems.append(f"window {number} has few report words")
            heavy_top = [item for item in model.window_detail(number)[0] if item["heavy"]]
            if not heavy_top or len([word for word in words[:-1] if (word >> 60) & 3 == 0]) != len(heavy_top):
                problems.append(f"window {number} does not attack every level-0 heavy hitter")
            for level in range(4):
                sets = [prefix_hash(prefix) & 127 for prefix, _, _ in model.window_candidates(number)[level]]
                if max(sets.count(index) for index in set(sets)) < 2:
                    problems.append(f"window {number} level {level} has no set with several candidates")
        if model.read(ATTACKS) != MASK32 or model.read(slice_register(2, EMITTED)) != MASK32:
            problems.append("ATTACKS or EMITTED of slice 2 does not reach its limit")
    if case.name == "long_stall":
        base = model.reports()
        other = copy.deepcopy(model)
        for number in range(2, 9):
            other.declare_lost(number)
        for number in range(9, case.windows):
            if not other.window_exact(number) or other.reports()[number] != base[number]:
                problems.append(f"window {number} depends on the windows of the stall")
            if len(window_words(number)) < 2:
                problems.append(f"window {number} has no attack word")
        for number in (1, 2):
            if len(window_words(number)) < 20:
                problems.append(f"window {number} has too few report words to fill the report path")
        flood = sum(len(found) for found in model.window_candidates(7))
        if flood < 1100:
            problems.append(f"window 7 has {flood} candidates, too few to pass 1,023 lost entries")
        starts = case.sections[0]["starts"]
        for window, cycle in case.probes:
            if any(cycle - 200 <= key_cycle < starts[window + 1] for key_cycle, _ in case.all_keys(0)):
                problems.append(f"keys after the probe of window {window}")
    if case.name == "stale_flood":
        candidates = model.window_candidates(1)
        if any(len(candidates[level]) != 1024 for level in range(4)):
            problems.append("window 1 does not fill every way above threshold")
        if not (windows[1][2][-1] >> 59) & 1 or not windows[2][1]:
            problems.append("window 1 should overflow and window 2 should be exact")
    if case.name == "negative_discount":
        detail = model.window_detail(1)
        x_host = case.focus["x"]
        y_host = case.focus["y"]
        x_entry = [item for item in detail[3] if item["prefix"] == x_host]
        x_parent = [item for item in detail[2] if item["prefix"] == x_host & prefix_mask(24)]
        y_entry = [item for item in detail[3] if item["prefix"] == y_host]
        y_parent = [item for item in detail[2] if item["prefix"] == y_host & prefix_mask(24)]
        if not x_entry or (x_entry[0]["count"], x_entry[0]["error"]) != (13000, 3000):
            problems.append(f"X is not at count 13,000 and error 3,000: {x_entry}")
        if not x_parent or (x_parent[0]["count"], x_parent[0]["error"]) != (10500, 500):
            problems.append(f"the /24 of X is not at count 10,500 and error 500: {x_parent}")
        elif x_parent[0]["discounted"] != 572 or not x_parent[0]["heavy"]:
            problems.append(f"the /24 of X is not discounted to 572: {x_parent}")
        if not y_entry or y_entry[0]["error"] != 16383 or y_entry[0]["lower"] != 0:
            problems.append(f"Y has no saturated error: {y_entry}")
        if not y_parent or not y_parent[0]["heavy"]:
            problems.append(f"the /24 of Y is not reported: {y_parent}")
        for host in case.focus["ways"]:
            entry = [item for item in detail[3] if item["prefix"] == host]
            parent = [item for item in detail[2] if item["prefix"] == host & prefix_mask(24)]
            if not entry or entry[0]["error"] != 16383 or not parent or not parent[0]["heavy"]:
                problems.append(f"{host:08x} does not hold a way of the set of Y with its /24 reported")
    if case.name == "last_key":
        host = case.focus["host"]
        if not any(((word >> 24) & MASK32) == host and (word & 0xFFFFFF) == 2500 for word in window_words(1)):
            problems.append("window 1 does not report the host with its last key")
    if case.name == "overrun_regions":
        if model.read(KEY_OVERRUNS) < 1000 or model.read(KEY_DROPS) != 3:
            problems.append("overrun or drop counts are off")
        if model.read(REGION_DROPS + 3) != MASK32 or windows[2][1] is False:
            problems.append("no region overflow to the counter's limit in window 1 or window 2 left open")
        candidates = model.window_candidates(3)
        if candidates[3] or candidates[2] or not windows[3][1] or (window_words(3)[-1] >> 16) & 0xFFFF != 3:
            problems.append("window 3 is not three /16 heavy hitters alone")
    if case.name == "reset_in_flight":
        before = case.focus["before"]
        if case.all_keys(0)[-1][0] != case.reset_cycle:
            problems.append("the keys before the reset stop before it")
        if any(len(found) < 48 for found in before.window_candidates(0)):
            problems.append("the sweep of window 0 has few candidates at some level when the reset comes")
        if len(window_words(0)) != 1 or (window_words(0)[-1] & 0xFFFFFFFF) != 0:
            problems.append("window 0 after the reset is not empty")
        if len(window_words(1)) != len(case.focus["hosts"]) + len(case.focus["test_mode_hosts"]) + 1:
            problems.append("window 1 after the reset does not attack every host alone")
        problems += verify_test_mode(case, window_words)
    return problems


def verify_test_mode(case, window_words):
    """Test mode sits in a quiet part of window 1, and its keys, if counted, would change the reports."""
    problems = []
    phase, first, last = case.test_mode
    keys = case.all_keys(phase)
    accepted = set(accepted_keys(keys))
    inside = [cycle for cycle, _ in keys if first <= cycle <= last]
    if len(inside) != case.params[PARAM_TEST_MODE_KEYS] or any(cycle not in accepted for cycle in inside):
        problems.append("a key in test mode is not accepted, or the bench's key count is off")
    if any(first - 200 <= cycle < first or last - 200 < cycle <= last + 200 for cycle, _ in keys):
        problems.append("keys within 200 cycles of test mode's edges")
    if len(inside) < 2 or min(later - earlier for earlier, later in zip(inside, inside[1:])) < 32:
        problems.append("keys in test mode closer than 32 cycles")
    if not (WINDOW + 2000 < first and last < 2 * WINDOW - 20000):
        problems.append("test mode is near a window's end or the roll-up's work after window 0")

    # A test-mode update of P would take way 2 of the shared set, where A's read finds the least count
    model, _, _ = run_model(case, phase, case.focus["after"], 1, stop=first)
    table = model.tables[3]
    shared = case.focus["test_mode_set"]
    host_a, _, host_p = case.focus["test_mode_hosts"]
    counts = table.counts[shared]
    if counts.index(min(counts)) != 2 or table.lookup(prefix_hash(host_p)) is not None:
        problems.append(f"a new host on set {shared} would not take way 2 in test mode: counts {counts}")
    if [key for cycle, key in keys if cycle < first][-1] != host_a:
        problems.append("the last key before test mode is not A")

    # Counted, the keys of test mode would change window 1
    counted, _, _ = run_model(case, phase, case.focus["after"], case.windows, test_keys=True)
    if counted.reports()[1] == window_words(1):
        problems.append("the keys of test mode, counted, would not change window 1")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench case files")
    parser.add_argument("--seed", type=int, default=1, help="seed of the traffic choices")
    parser.add_argument("--only", help="write one run")
    parser.add_argument("--out", type=pathlib.Path, help="folder for the case files")
    parser.add_argument("--revision", choices=REVISIONS, default="base", help="design revision that the model follows")
    arguments = parser.parse_args(argv)

    # Keep the revisions' case files apart, since the bench finds a run's files by its name
    if arguments.out is None:
        arguments.out = OUTPUT if arguments.revision == "base" else OUTPUT / arguments.revision
    if arguments.revision != "base" and arguments.out.resolve() == OUTPUT:
        print(f"gen_cases: the {arguments.revision} revision's case files would replace the base files in {OUTPUT}")
        return 1
    arguments.out.mkdir(parents=True, exist_ok=True)
    failed = False
    for builder in BUILDERS:
        name = builder.__name__[len("case_"):]
        if arguments.only and arguments.only != name:
            continue
        print(f"gen_cases: {name}", flush=True)
        case, notes, model = build(builder, arguments.seed, arguments.revision)
        problems = verify(case, model)
        for line in summary(case):
            print(f"gen_cases:   {line}")
        for problem in problems:
            print(f"gen_cases:   PROBLEM {problem}")
        failed = failed or bool(problems)
        write_case(case, notes, arguments.out)
    if failed:
        print("gen_cases: some runs lack the property they test")
        return 1
    print("gen_cases: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
