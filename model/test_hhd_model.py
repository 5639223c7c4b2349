"""Reference model tests"""

import pathlib
import random
import re

import pytest

from model import hhd_model
from model.hhd_model import (
    COUNT_MAX,
    ERROR_MAX,
    HhdModel,
    LevelTable,
    RollupModel,
    attack_word,
    candidate_word,
    end_word,
    marker_word,
    prefix_hash,
    prefix_mask,
    prefix_unhash,
)

PACKAGE = pathlib.Path(__file__).resolve().parents[1] / "rtl" / "hhd_pkg.sv"

WINDOW_LEN = 0x002
KEYS = 0x003
KEY_OVERRUNS = 0x004
KEY_DROPS = 0x005
ALPHA_SHIFT = 0x081
GROWTH_SHIFT = 0x082
ATTACK_MARGIN = 0x083
NEW_LIMIT = 0x084
ATTACKS = 0x086
REGION_DROPS = 0x088


def slice_register(level, offset):
    return 0x200 + 0x80 * level + offset


def set_thresholds(model, value):
    for level in range(4):
        model.write(slice_register(level, 1), value)


def slot(prefix):
    return prefix_hash(prefix) & 127


def send(model, cycle, key, count):
    for _ in range(count):
        model.offer_key(cycle, key)
        cycle += 2
    return cycle


def hosts_in_set(index, count, first_octets, extra=lambda host: True):
    """Hosts whose /32 falls in set index, one per first octet from first_octets."""
    found = []
    for octet in first_octets:
        for low in range(1 << 16):
            host = (octet << 24) | (low * 0x10101) & 0xFFFFFF
            if slot(host) == index and extra(host):
                found.append(host)
                break
        if len(found) == count:
            return found
    raise AssertionError("not enough hosts")


def detail_of(model, window, level, prefix):
    for item in model.window_detail(window)[level]:
        if item["prefix"] == prefix:
            return item
    raise AssertionError(f"no candidate {prefix:#010x} at level {level}")


# Hash and package


def test_hash_matches_package_values():
    # Values printed by the package's own functions in simulation
    vectors = [
        (0x00000000, 0x00000000, 0x00000000),
        (0x00000001, 0x00025361, 0xBB7D212B),
        (0x80000000, 0xAD8C6B9D, 0x6642C8B8),
        (0xFFFFFFFF, 0xCED0AA16, 0xD2A89036),
        (0x0A000000, 0x0C26F749, 0xFD27C937),
        (0xC0A80100, 0x120E6054, 0x55BE41AB),
        (0x12345678, 0x47872E45, 0x1CEDEF78),
        (0xC0A80101, 0x120C3335, 0xEEC36080),
    ]
    for value, hashed, unhashed in vectors:
        print(f"hash {value:#010x}")
        assert prefix_hash(value) == hashed
        assert prefix_unhash(value) == unhashed


def test_hash_round_trip():
    generator = random.Random(7)
    values = [generator.getrandbits(32) for _ in range(20000)]
    assert all(prefix_unhash(prefix_hash(value)) == value for value in values)
    assert all(prefix_hash(prefix_unhash(value)) == value for value in values)


def test_slash8_set_spread():
    sets = {}
    for octet in range(256):
        sets.setdefault(slot(octet << 24), []).append(octet)
    assert len(sets) == 128
    assert all(len(octets) == 2 for octets in sets.values())


def test_prefix_mask():
    assert prefix_mask(0) == 0
    assert prefix_mask(8) == 0xFF000000
    assert prefix_mask(24) == 0xFFFFFF00
    assert prefix_mask(32) == 0xFFFFFFFF


def test_constants_match_package():
    text = PACKAGE.read_text()
    package = {}
    pattern = r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);"
    for name, value in re.findall(pattern, text):
        value = value.strip()
        match = re.fullmatch(r"(?:\d+)?'[dh]([0-9a-fA-F_]+)", value)
        if match:
            base = 16 if "'h" in value else 10
            package[name] = int(match.group(1).replace("_", ""), base)
        elif re.fullmatch(r"\d+", value):
            package[name] = int(value)
    checks = {
        "WAYS": hhd_model.WAYS,
        "SETS": hhd_model.SETS,
        "SET_BITS": hhd_model.SET_BITS,
        "LEVELS": hhd_model.LEVELS,
        "TAG_BITS": hhd_model.TAG_BITS,
        "REGION_SIZE": hhd_model.REGION_SIZE,
        "ERROR_UNIT_SHIFT": hhd_model.ERROR_UNIT_SHIFT,
        "WINDOW_MIN": hhd_model.WINDOW_MIN,
        "WINDOW_RESET": hhd_model.WINDOW_RESET,
        "READY_EDGE": hhd_model.READY_EDGE,
        "THRESHOLD_RESET": hhd_model.THRESHOLD_RESET,
        "TOP_ID": hhd_model.TOP_ID,
    }
    for name, value in checks.items():
        print(f"package {name}")
        assert package[name] == value
    assert (1 << package["COUNT_BITS"]) - 1 == COUNT_MAX
    assert (1 << package["ERROR_BITS"]) - 1 == ERROR_MAX


# Level update


def test_hit_miss_and_tie_breaks():
    model = HhdModel()
    hosts = hosts_in_set(5, 10, range(1, 255))
    cycle = 0

    # Fill the set, lowest empty way first
    for host, count in zip(hosts[:8], [3, 1, 2, 1, 1, 1, 1, 1]):
        cycle = send(model, cycle, host, count)
    for way, (host, count) in enumerate(zip(hosts[:8], [3, 1, 2, 1, 1, 1, 1, 1])):
        assert model.entry(3, host) == (way, count, 0)

    # Miss takes the lowest way of least count
    cycle = send(model, cycle, hosts[8], 1)
    assert model.entry(3, hosts[1]) is None
    assert model.entry(3, hosts[8]) == (1, 2, 1)
    cycle = send(model, cycle, hosts[9], 1)
    assert model.entry(3, hosts[3]) is None
    assert model.entry(3, hosts[9]) == (3, 2, 1)
    cycle = send(model, cycle, hosts[1], 1)
    assert model.entry(3, hosts[4]) is None
    assert model.entry(3, hosts[1]) == (4, 2, 1)

    # Hit adds one
    cycle = send(model, cycle, hosts[8], 1)
    assert model.entry(3, hosts[8]) == (1, 3, 1)

    # Next window starts empty
    model.advance(32768)
    assert all(model.entry(3, host) is None for host in hosts)
    send(model, 32768, hosts[9], 1)
    assert model.entry(3, hosts[9]) == (0, 1, 0)


def test_tag_zero_hits_empty_way():
    model = HhdModel()
    zero = prefix_unhash(9)
    other = hosts_in_set(9, 1, [10])[0]
    assert prefix_hash(zero) >> 7 == 0
    cycle = send(model, 0, other, 1)
    cycle = send(model, cycle, zero, 2)
    assert model.entry(3, other) == (0, 1, 0)
    assert model.entry(3, zero) == (1, 2, 0)


class EpochSlice:
    """Level slice with epochs, stale ways and a set sweep, as the interface describes it."""

    def __init__(self, threshold):
        self.threshold = threshold
        self.sets = [[[0, 0, 0, 0] for _ in range(8)] for _ in range(128)]
        self.emitted = []

    def emit(self, index, way):
        if way[1] >= self.threshold:
            self.emitted.append((prefix_unhash((way[0] << 7) | index), way[1], way[2]))

    def key(self, prefix, epoch):
        hashed = prefix_hash(prefix)
        index = hashed & 127
        ways = self.sets[index]
        for way in ways:
            if way[3] == epoch and way[0] == hashed >> 7:
                way[1] = min(way[1] + 1, COUNT_MAX)
                return
        counts = [way[1] if way[3] == epoch else 0 for way in ways]
        least = min(counts)
        way = ways[counts.index(least)]
        if way[3] != epoch:
            self.emit(index, way)
        way[:] = [hashed >> 7, min(least + 1, COUNT_MAX), min(least, ERROR_MAX), epoch]

    def sweep(self, index, epoch):
        for way in self.sets[index]:
            if way[3] != epoch:
                self.emit(index, way)
                way[:] = [0, 0, 0, epoch]


@pytest.mark.parametrize("seed", range(40))
def test_stale_ways_match_empty_table(seed):
    generator = random.Random(seed)
    threshold = generator.choice([1, 2, 5, 20])
    sets = generator.sample(range(128), 3)
    pool = [prefix_unhash(index) for index in sets]
    pool += [prefix_unhash((generator.getrandbits(25) << 7) | generator.choice(sets)) for _ in range(20)]
    model = HhdModel()
    model.write(slice_register(3, 1), threshold)
    literal = EpochSlice(threshold)
    emitted = []

    # Interleave the sweep of the old window with the new window's keys
    for window in range(5):
        epoch = window & 1
        pending = list(range(128)) if window else []
        for number in range(generator.randint(0, 400)):
            while pending and generator.random() < 0.3:
                literal.sweep(pending.pop(0), epoch)
            key = generator.choice(pool)
            literal.key(key, epoch)
            model.offer_key(32768 * window + 2 * number, key)
        while pending:
            literal.sweep(pending.pop(0), epoch)
        if window:
            emitted.append(sorted(literal.emitted))
            literal.emitted = []
    model.advance(32768 * 5)
    for index in range(128):
        literal.sweep(index, 1)
    emitted.append(sorted(literal.emitted))
    assert [sorted(model.window_candidates(window)[3]) for window in range(5)] == emitted


def test_count_and_error_saturation():
    table = LevelTable(8)
    hashed = prefix_hash(0x0A000001)
    index = hashed & 127

    # Hit stops at the count limit
    table.update(hashed)
    table.counts[index][0] = COUNT_MAX - 1
    table.update(hashed)
    table.update(hashed)
    assert table.lookup(hashed) == (0, COUNT_MAX, 0)

    # Miss above the error limit
    for way in range(8):
        table.tags[index][way] = way + 1
        table.counts[index][way] = 20000 + way
    table.update(hashed)
    assert table.lookup(hashed) == (0, 20001, ERROR_MAX)

    # Miss at the count limit
    for way in range(8):
        table.counts[index][way] = COUNT_MAX
    other = prefix_hash(prefix_unhash((77 << 7) | index))
    table.update(other)
    assert table.lookup(other) == (0, COUNT_MAX, ERROR_MAX)


def test_lower_bound_units():
    assert hhd_model.lower_bound(13000, 3000) == 9928
    assert hhd_model.lower_bound(500, 0) == 500
    assert hhd_model.lower_bound(10500, 500) == 9988
    assert hhd_model.lower_bound(10500, 512) == 9988
    assert hhd_model.lower_bound(10500, 513) == 9860
    assert hhd_model.lower_bound(100, 200) == 0
    assert hhd_model.lower_bound(40001, ERROR_MAX) == 0
    assert hhd_model.lower_bound(40001, ERROR_MAX - 1) == 40001 - 16384


# Key input and windows


def test_overrun_and_drops():
    model = HhdModel()
    assert model.read(0x001) == 0
    model.offer_key(-298, 1)
    for cycle in range(-297, 0):
        model.offer_key(cycle, 1)
    assert model.read(0x001) == 0
    for cycle in range(0, 10):
        model.offer_key(cycle, 1)
    assert model.read(0x001) == 1
    assert model.read(KEY_DROPS) == 297
    assert model.read(KEYS) == 5
    assert model.read(KEY_OVERRUNS) == 5

    # A gap of one cycle after an overrun is enough
    model.offer_key(11, 1)
    model.offer_key(13, 1)
    assert model.read(KEYS) == 7
    assert model.read(KEY_OVERRUNS) == 5
    assert model.entry(0, 1) == (0, 7, 0)

    # Counters take written values and stop at the top
    model.write(KEYS, 0xFFFFFFFE)
    model.offer_key(15, 1)
    model.offer_key(17, 1)
    assert model.read(KEYS) == 0xFFFFFFFF
    model.write(KEY_OVERRUNS, 0)
    assert model.read(KEY_OVERRUNS) == 0

    with pytest.raises(ValueError):
        model.offer_key(17, 1)


def test_window_len_takes_effect_next_window():
    model = HhdModel()
    model.write(WINDOW_LEN, 40000)
    assert model.window_bounds(0) == (0, 39999)
    model.advance(0)
    model.write(WINDOW_LEN, 50000, cycle=100)
    assert model.read(WINDOW_LEN) == 50000
    assert model.window_bounds(0) == (0, 39999)
    model.write(WINDOW_LEN, 1000, cycle=40000)
    assert model.read(WINDOW_LEN) == 32768
    model.advance(200000)
    assert model.window_bounds(1) == (40000, 89999)
    assert model.window_bounds(2) == (90000, 122767)
    assert model.window_bounds(3) == (122768, 155535)
    assert model.read(0x006) == 5

    # Only the low 24 bits are kept
    model.write(WINDOW_LEN, 0x1000000 | 70000)
    assert model.read(WINDOW_LEN) == 70000


def test_key_in_last_cycle_belongs_to_window():
    model = HhdModel()
    model.write(slice_register(3, 1), 2)
    model.offer_key(32765, 0x0B000001)
    model.offer_key(32767, 0x0B000001)
    model.offer_key(32770, 0x0B000001)
    model.advance(65536)
    assert model.window_candidates(0)[3] == [(0x0B000001, 2, 0)]
    assert model.window_candidates(1)[3] == []


def test_review_r3_key_in_last_cycle():
    model = HhdModel()
    model.write(WINDOW_LEN, 100000)
    host = hosts_in_set(0, 1, [20])[0]
    send(model, 99999 - 2 * 40000, host, 40001)
    model.advance(100000)
    assert model.window_bounds(0) == (0, 99999)
    assert model.window_candidates(0)[3] == [(host, 40001, 0)]
    model.offer_key(300000, host)
    assert model.entry(3, host) == (0, 1, 0)


# Roll-up


def test_review_r2_no_wrap():
    model = HhdModel()
    model.write(WINDOW_LEN, 100000)
    set_thresholds(model, 10000)
    model.write(NEW_LIMIT, 12000)
    host = 0x0A010203
    index32 = slot(host)
    index24 = slot(host & 0xFFFFFF00)
    octets = [octet for octet in range(11, 255)]

    # Eight /32 entries at 3,000 in the host's set
    sources = hosts_in_set(index32, 8, octets, lambda other: slot(other & 0xFFFFFF00) != index24)
    octets = [octet for octet in octets if octet not in {other >> 24 for other in sources}]

    # Eight /24 entries at 500 in the host's /24 set
    fillers = []
    for octet in octets:
        for low in range(1 << 16):
            parent = (octet << 24) | (low << 8)
            if slot(parent) == index24 and slot(parent | 1) != index32:
                fillers.append(parent | 1)
                break
        if len(fillers) == 8:
            break

    cycle = 0
    for source in sources:
        cycle = send(model, cycle, source, 3000)
    for filler in fillers:
        cycle = send(model, cycle, filler, 500)
    cycle = send(model, cycle, host, 10000)
    assert model.entry(3, host) == (0, 13000, 3000)
    assert model.entry(2, host)[1:] == (10500, 500)
    assert model.entry(1, host)[1:] == (10000, 0)
    assert model.entry(0, host)[1:] == (10000, 0)
    model.advance(100000)

    leaf = detail_of(model, 0, 3, host)
    assert (leaf["lower"], leaf["discounted"], leaf["heavy"]) == (9928, 13000, True)
    parent = detail_of(model, 0, 2, host & 0xFFFFFF00)
    assert (parent["below"], parent["discounted"], parent["heavy"]) == (9928, 572, False)
    assert detail_of(model, 0, 1, host & 0xFFFF0000)["discounted"] == 72
    assert detail_of(model, 0, 0, host & 0xFF000000)["discounted"] == 72
    assert model.reports() == [[attack_word(3, host, 13000), end_word(0, 1, 1)]]
    assert model.window_exact(0)


def test_discount_clamps_at_zero():
    # Nested lengths never subtract more than the count, so the /32 level is set to /16 here
    model = HhdModel()
    model.write(slice_register(3, 0), 16)
    set_thresholds(model, 1000)
    model.write(NEW_LIMIT, 100000)
    cycle = send(model, 0, 0x0A0B0001, 1500)
    send(model, cycle, 0x0A0B0501, 3000)
    model.advance(32768)
    assert detail_of(model, 0, 3, 0x0A0B0000)["discounted"] == 4500
    low = detail_of(model, 0, 2, 0x0A0B0000)
    assert (low["below"], low["discounted"], low["heavy"]) == (4500, 0, False)
    assert detail_of(model, 0, 2, 0x0A0B0500)["discounted"] == 3000
    assert detail_of(model, 0, 1, 0x0A0B0000)["below"] == 7500
    assert detail_of(model, 0, 1, 0x0A0B0000)["discounted"] == 0
    assert model.reports() == [[end_word(0, 2, 0)]]


def test_saturated_error_keeps_parent_count():
    model = HhdModel()
    model.write(WINDOW_LEN, 800000)
    set_thresholds(model, 10000)
    host = 0x0C000001
    index32 = slot(host)
    sources = hosts_in_set(index32, 8, range(13, 255))

    # Neighbours in the host's /24, all below threshold and outside its set
    neighbours = [(host & 0xFFFFFF00) | low for low in range(2, 255)]
    neighbours = [neighbour for neighbour in neighbours if slot(neighbour) != index32][:10]

    cycle = 0
    for source in sources:
        cycle = send(model, cycle, source, 40000)
    cycle = send(model, cycle, host, 1)
    assert model.entry(3, host) == (0, 40001, ERROR_MAX)
    for neighbour, count in zip(neighbours, [5000] * 9 + [4999]):
        cycle = send(model, cycle, neighbour, count)
    assert model.entry(2, host)[1:] == (50000, 0)
    model.advance(800000)

    leaf = detail_of(model, 0, 3, host)
    assert (leaf["lower"], leaf["discounted"], leaf["heavy"]) == (0, 40001, True)
    parent = detail_of(model, 0, 2, host & 0xFFFFFF00)
    assert (parent["below"], parent["discounted"], parent["heavy"]) == (0, 50000, True)
    assert detail_of(model, 0, 1, host & 0xFFFF0000)["discounted"] == 0
    evicted = detail_of(model, 0, 2, sources[0] & 0xFFFFFF00)
    assert (evicted["discounted"], evicted["heavy"]) == (40000, True)
    assert model.reports() == [[end_word(0, 10, 0)]]


def test_region_overflow_is_not_exact():
    model = HhdModel()
    model.write(slice_register(3, 1), 1)
    hosts = []
    for index in range(128):
        hosts += hosts_in_set(index, 2 if index < 72 else 1, range(1, 255))
    cycle = 0
    for host in hosts:
        cycle = send(model, cycle, host, 1)
    model.advance(32768)
    assert len(model.window_candidates(0)[3]) == 200
    assert model.read(REGION_DROPS + 3) == 72
    assert model.reports()[0] == [end_word(0, 128, 0, overflow=True)]
    assert not model.window_exact(0)

    # Exactly 128 candidates are fine
    for host in hosts[:128]:
        cycle = send(model, max(cycle, 32768), host, 1)
    model.advance(65536)
    assert len(model.window_candidates(1)[3]) == 128
    assert model.window_exact(1)


def test_attack_rule_with_and_without_baseline():
    model = HhdModel()
    set_thresholds(model, 1000)
    model.write(NEW_LIMIT, 5000)
    first = 0x21000001
    second = 0x22000001
    third = 0x23000001
    assert len({slot(first), slot(second), slot(third)}) == 3
    expected = []

    # No baseline: new limit
    cycle = send(model, 0, first, 4000)
    cycle = send(model, cycle, second, 6000)
    send(model, cycle, third, 5000)
    expected.append([attack_word(3, second, 6000), end_word(0, 3, 1)])

    # Baseline 4,000: limit 7,024
    send(model, 32768, first, 6000)
    expected.append([end_word(1, 1, 0)])

    # Baseline 4,250: limit 7,399
    send(model, 65536, first, 7400)
    expected.append([attack_word(3, first, 7400), end_word(2, 1, 1)])

    # Baseline 4,643 drops to 4,437, rounding toward minus infinity
    send(model, 98304, first, 3000)
    expected.append([end_word(3, 1, 0)])

    # Limit 7,679
    send(model, 131072, first, 7680)
    expected.append([attack_word(3, first, 7680), end_word(4, 1, 1)])

    # Baseline 4,842: a count equal to the limit of 8,287 is no attack
    send(model, 163840, first, 8287)
    expected.append([end_word(5, 1, 0)])

    model.advance(196608)
    assert model.reports() == expected
    assert model.read(ATTACKS) == 3
    assert all(model.window_exact(number) for number in range(6))


def test_shared_baseline_row():
    model = HhdModel()
    set_thresholds(model, 1000)
    model.write(NEW_LIMIT, 5000)
    first, second, third = hosts_in_set(40, 3, range(30, 255))

    # Both orders give no attack, but the row is open
    cycle = send(model, 0, first, 3000)
    send(model, cycle, second, 3000)
    model.advance(32768)
    assert model.reports()[0] == [end_word(0, 2, 0)]
    assert model.window_exact(0)

    # Baseline rule or new limit, depending on the row
    send(model, 32768, first, 5200)
    model.advance(65536)
    assert not model.window_exact(1)

    # Both baselines stay below 5,000
    send(model, 65536, first, 5000)
    model.advance(98304)
    assert model.reports()[2] == [end_word(2, 1, 0)]
    assert model.window_exact(2)

    # A third prefix takes the row
    send(model, 98304, third, 6000)
    send(model, 131072, first, 5200)
    model.advance(163840)
    assert model.reports()[3] == [attack_word(3, third, 6000), end_word(3, 1, 1)]
    assert model.reports()[4] == [attack_word(3, first, 5200), end_word(4, 1, 1)]
    assert model.window_exact(3) and model.window_exact(4)


def test_shared_row_order_changes_attacks():
    model = HhdModel()
    set_thresholds(model, 1000)
    model.write(NEW_LIMIT, 5000)
    first, second = hosts_in_set(41, 2, range(30, 255))
    send(model, 0, first, 3000)
    cycle = send(model, 32768, first, 5200)
    send(model, cycle, second, 6000)
    model.advance(65536)
    assert model.window_exact(0)
    assert not model.window_exact(1)


def test_threshold_change_inside_window():
    model = HhdModel()
    host = 0x31000001
    send(model, 0, host, 5000)
    model.write(slice_register(3, 1), 4096, cycle=20000)
    model.write(slice_register(3, 1), 3000, cycle=20002)
    send(model, 32768, host, 5000)
    model.advance(65536)
    assert not model.window_exact(0)
    assert model.window_exact(1) is False

    # The same value written again changes nothing
    model.write(slice_register(3, 1), 3000, cycle=80000)
    send(model, 98304, 0x41000001, 5000)
    model.advance(131072)
    assert model.window_exact(3)


@pytest.mark.parametrize("write_cycle, next_exact", [(32700, True), (32760, False)])
def test_prefix_len_change_reaches_next_window(write_cycle, next_exact):
    model = HhdModel()
    set_thresholds(model, 500)
    send(model, 0, 0x81000001, 800)
    model.write(slice_register(3, 0), 24, cycle=write_cycle)
    send(model, 32768, 0x82000001, 800)
    model.advance(65536)
    assert not model.window_exact(0)
    assert model.window_exact(1) is next_exact


def test_rollup_setting_during_processing():
    model = HhdModel()
    set_thresholds(model, 1000)
    model.write(NEW_LIMIT, 5000)
    host = 0x51000001
    send(model, 0, host, 6000)
    model.advance(32768)
    assert model.window_exact(0)

    # Both limits give the same attack
    model.write(NEW_LIMIT, 5500, cycle=32800)
    assert model.window_exact(0)

    # Only the old limit attacks
    model.write(NEW_LIMIT, 7000, cycle=32900)
    assert not model.window_exact(0)
    assert model.reports()[0] == [attack_word(3, host, 6000), end_word(0, 1, 1)]


def test_declare_lost():
    model = HhdModel()
    set_thresholds(model, 1000)
    model.write(NEW_LIMIT, 5000)
    host = 0x61000001
    other = 0x62000001
    send(model, 0, host, 6000)
    model.advance(32768)
    model.declare_lost(0)
    assert not model.window_exact(0)
    send(model, 32768, host, 6000)
    send(model, 65536, other, 6000)
    model.advance(98304)
    assert not model.window_exact(1)
    assert model.window_exact(2)


# Roll-up on its own


def close_rollup(rollup, levels):
    """Send each level's candidates and then the four markers; returns the closed windows."""
    closed = []
    for level, found in enumerate(levels):
        for prefix, count, error in found:
            closed += rollup.receive(level, candidate_word(prefix, count, error))
    for level in range(4):
        closed += rollup.receive(level, marker_word())
    return closed


def test_rollup_matches_whole_model():
    model = HhdModel()
    set_thresholds(model, 900)
    model.write(NEW_LIMIT, 1500)
    rollup = RollupModel()
    for level in range(4):
        rollup.write(slice_register(level, 1), 900)
    rollup.write(NEW_LIMIT, 1500)
    generator = random.Random(3)
    hosts = [0x0A010100 | generator.getrandbits(8) for _ in range(6)] + [0x0B000001, 0x0C020304]
    cycle = 0
    for window in range(3):
        cycle = max(cycle, window * 32768)
        for index, host in enumerate(hosts):
            cycle = send(model, cycle, host, 300 + 250 * index + 400 * window)
    model.advance(3 * 32768)
    words = []
    for window in range(3):
        closed = close_rollup(rollup, model.window_candidates(window))
        assert [item.number for item in closed] == [window]
        assert closed[0].exact
        words.append(closed[0].words)
    assert words == model.reports()
    assert any(len(item) > 1 for item in words)
    assert rollup.read(ATTACKS) == model.read(ATTACKS)


def test_rollup_markers_and_lost_counts():
    rollup = RollupModel()
    closed = []
    closed += rollup.receive(0, marker_word(dropped=True, lost=300))
    closed += rollup.receive(1, marker_word(lost=300))
    assert rollup.read(0x080) == 0x31
    closed += rollup.receive(2, marker_word(forced=True, lost=300))
    closed += rollup.receive(3, marker_word(lost=123))
    assert closed[0].words == [end_word(0, 0, 0, dropped=True, forced=True, lost=1023)]
    closed = close_rollup(rollup, [[]] * 4)
    assert closed[0].words == [end_word(1, 0, 0)]
    for level in range(4):
        closed = rollup.receive(level, marker_word(lost=COUNT_MAX))
    assert closed[0].words == [end_word(2, 0, 0, lost=1023)]
    assert (closed[0].words[0] >> 48) & 0x3FF == 1023
    assert rollup.read(0x085) == 3


def test_rollup_windows_apart_in_each_stream():
    rollup = RollupModel()
    rollup.write(slice_register(3, 1), 10)
    assert rollup.receive(3, candidate_word(0x01020304, 50, 0)) == []
    assert rollup.receive(3, marker_word()) == []
    assert rollup.receive(3, candidate_word(0x05060708, 60, 0)) == []
    closed = []
    for level in range(3):
        closed += rollup.receive(level, marker_word())
    assert [item.number for item in closed] == [0]
    assert closed[0].words == [end_word(0, 1, 0)]
    closed = []
    for level in range(4):
        closed += rollup.receive(level, marker_word())
    assert [item.number for item in closed] == [1]
    assert [item["prefix"] for item in closed[0].details[3]] == [0x05060708]


def test_rollup_region_limit_keeps_first_arrivals():
    rollup = RollupModel()
    rollup.write(slice_register(3, 1), 1)
    rollup.write(REGION_DROPS + 3, 0xFFFFFFF0)
    hosts = [0x30000000 + index for index in range(140)]
    closed = close_rollup(rollup, [[], [], [], [(host, 5, 0) for host in hosts]])
    assert [item["prefix"] for item in closed[0].details[3]] == hosts[:128]
    assert rollup.read(REGION_DROPS + 3) == 0xFFFFFFFC
    assert closed[0].words[-1] == end_word(0, 128, 0, overflow=True)
    closed = close_rollup(rollup, [[], [], [], [(host, 5, 0) for host in hosts[:128]]])
    assert closed[0].words[-1] == end_word(1, 128, 0)
    closed = close_rollup(rollup, [[], [], [], [(host, 5, 0) for host in hosts]])
    assert rollup.read(REGION_DROPS + 3) == 0xFFFFFFFF


def test_rollup_copies_and_answers():
    rollup = RollupModel()
    rollup.write(slice_register(2, 0), 0x40)
    rollup.write(slice_register(1, 0), 20)
    rollup.write(slice_register(0, 1), 0x01000005)
    assert rollup.prefix_len == [8, 20, 32, 32]
    assert rollup.threshold[0] == 5
    assert rollup.read(slice_register(1, 0)) is None
    assert rollup.read(0x07F) is None and rollup.read(0x100) is None
    assert rollup.read(0x087) == 0 and rollup.read(0x0FF) == 0
    rollup.write(0x085, 77)
    rollup.write(0x080, 77)
    assert rollup.read(0x085) == 0 and rollup.read(0x080) == 1


def test_rollup_sums_beyond_count_width():
    # 128 hosts at the count limit under one /24, which the /16 telescopes through
    rollup = RollupModel()
    for level, value in enumerate([1, 100, 0, 1]):
        rollup.write(slice_register(level, 1), value)
    rollup.write(NEW_LIMIT, COUNT_MAX - 1)
    hosts = [(0x0A0B0C00 | index, COUNT_MAX, 0) for index in range(128)]
    closed = close_rollup(rollup, [[], [(0x0A0B0000, 1000, 16383)], [(0x0A0B0C00, 70, 0)], hosts])
    parent = closed[0].details[2][0]
    assert parent["below"] == 128 * COUNT_MAX and parent["discounted"] == 0 and parent["heavy"]
    grandparent = closed[0].details[1][0]
    assert grandparent["below"] == 70 and grandparent["discounted"] == 930
    assert len(closed[0].words) == 129
    assert closed[0].words[0] == attack_word(3, 0x0A0B0C00, COUNT_MAX)


# Registers


def test_register_reset_values():
    model = HhdModel()
    expected = {
        0x000: 0x48484401,
        0x001: 0,
        0x002: 32768,
        0x003: 0,
        0x004: 0,
        0x005: 0,
        0x006: 0,
        0x080: 0,
        0x081: 3,
        0x082: 1,
        0x083: 1024,
        0x084: 16777215,
        0x085: 0,
        0x086: 0,
        0x088: 0,
        0x08B: 0,
    }
    for level in range(4):
        expected[slice_register(level, 0)] = 8 * (level + 1)
        expected[slice_register(level, 1)] = 4096
        for offset in range(2, 6):
            expected[slice_register(level, offset)] = 0
    for address, value in expected.items():
        print(f"reset {address:#05x}")
        assert model.read(address) == value


def test_register_writes():
    model = HhdModel()

    # Clamps and widths
    model.write(slice_register(1, 0), 40)
    assert model.read(slice_register(1, 0)) == 32
    model.write(slice_register(1, 0), 12)
    assert model.read(slice_register(1, 0)) == 12
    model.write(slice_register(2, 1), 0x1234567)
    assert model.read(slice_register(2, 1)) == 0x234567
    model.write(ALPHA_SHIFT, 0xF)
    assert model.read(ALPHA_SHIFT) == 7
    model.write(GROWTH_SHIFT, 2)
    assert model.read(GROWTH_SHIFT) == 2
    model.write(ATTACK_MARGIN, 0x1FFFFFF)
    assert model.read(ATTACK_MARGIN) == 0xFFFFFF

    # Read-only and unlisted registers
    fixed = [0x000, 0x001, 0x006, 0x007, 0x07F, 0x080, 0x085, 0x087, 0x0FF, slice_register(0, 2), slice_register(3, 0x7F)]
    for address in fixed:
        before = model.read(address)
        model.write(address, 0x5A5A5A5A)
        assert model.read(address) == before
    assert model.read(0x007) == 0

    # Counters take the written value
    model.write(REGION_DROPS + 2, 17)
    model.write(ATTACKS, 9)
    model.write(slice_register(0, 3), 5)
    assert model.read(REGION_DROPS + 2) == 17
    assert model.read(ATTACKS) == 9
    assert model.read(slice_register(0, 3)) == 5

    # Unmapped range
    assert model.address_error(0x100) and model.address_error(0x1FF)
    assert not model.address_error(0x0FF) and not model.address_error(0x200)


def test_status_and_window_count():
    model = HhdModel()
    model.advance(-1)
    assert model.read(0x001) == 0
    assert model.read_mask(slice_register(0, 2)) == 0
    model.advance(0)
    assert model.read(0x001) == 1
    model.advance(32768)
    assert model.read(0x001) == 3
    assert model.read(0x006) == 1
    assert model.read(0x085) == 1
    assert model.read_mask(0x080) == 1


def test_emitted_counts_candidates():
    model = HhdModel()
    set_thresholds(model, 2)
    send(model, 0, 0x71000001, 3)
    send(model, 100, 0x72000001, 1)
    model.advance(32768)
    assert [model.read(slice_register(level, 3)) for level in range(4)] == [1, 1, 1, 1]


def test_selftest_passes(capsys):
    assert hhd_model.main(["--selftest"]) == 0
    assert "selftest: pass" in capsys.readouterr().out


# ECO revision

STICKY_THRESHOLD = 0x06
STICKY_DROP = 0x07
STICKY_UNIT = 1 << 18


def load_set(model, level, hosts, counts, errors=None):
    """Place hosts with the given counts in the ways of their set, way 0 first."""
    table = model.tables[level]
    index = slot(hosts[0])
    for way, (host, count) in enumerate(zip(hosts, counts)):
        assert slot(host) == index
        table.tags[index][way] = prefix_hash(host) >> 7
        table.counts[index][way] = count
        table.errors[index][way] = errors[way] if errors else 0
    table.dirty = True
    return index


def set_of(model, level, index):
    table = model.tables[level]
    return (list(table.tags[index]), list(table.counts[index]), list(table.errors[index]))


def eco_model(sticky=None, threshold=None):
    model = HhdModel(revision="eco")
    if threshold is not None:
        set_thresholds(model, threshold)
    if sticky is not None:
        for level in range(4):
            model.write(slice_register(level, STICKY_THRESHOLD), sticky)
    return model


def test_revision_is_checked():
    assert HhdModel().revision == "base"
    with pytest.raises(ValueError):
        HhdModel(revision="eco2")


def test_base_revision_has_no_sticky_registers():
    model = HhdModel()
    for level in range(4):
        model.write(slice_register(level, STICKY_THRESHOLD), 5)
        model.write(slice_register(level, STICKY_DROP), 1)
        assert model.read(slice_register(level, STICKY_THRESHOLD)) == 0
        assert model.read(slice_register(level, STICKY_DROP)) == 0

    # A miss on eight saturated ways replaces way 0
    hosts = hosts_in_set(12, 9, range(1, 255))
    index = load_set(model, 3, hosts[:8], [COUNT_MAX] * 8)
    send(model, 0, hosts[8], 1)
    assert model.entry(3, hosts[8]) == (0, COUNT_MAX, ERROR_MAX)
    assert model.read(slice_register(3, STICKY_DROP)) == 0
    assert set_of(model, 3, index)[1] == [COUNT_MAX] * 8


def test_sticky_register_reset_widths_and_writes():
    model = eco_model()
    for level in range(4):
        assert model.read(slice_register(level, STICKY_THRESHOLD)) == 0
        assert model.read(slice_register(level, STICKY_DROP)) == 0
        assert model.read_mask(slice_register(level, STICKY_DROP)) == 0xFFFFFFFF
    model.write(slice_register(1, STICKY_THRESHOLD), 0xFFFFFFC5)
    assert model.read(slice_register(1, STICKY_THRESHOLD)) == 5
    assert model.read(slice_register(0, STICKY_THRESHOLD)) == 0

    # The flag takes bit 0 of the written data
    model.write(slice_register(2, STICKY_DROP), 0xFFFFFFFF)
    assert model.read(slice_register(2, STICKY_DROP)) == 1
    model.write(slice_register(2, STICKY_DROP), 2)
    assert model.read(slice_register(2, STICKY_DROP)) == 0


def test_sticky_threshold_zero_matches_base():
    generator = random.Random(3)
    base = HhdModel()
    eco = eco_model(sticky=0)
    hosts = hosts_in_set(40, 12, range(1, 255))
    for model in (base, eco):
        set_thresholds(model, 2)
        load_set(model, 3, hosts[:8], [COUNT_MAX] * 4 + [STICKY_UNIT * 63] * 4)
    cycle = 0
    for _ in range(3000):
        key = generator.choice(hosts + [generator.getrandbits(32)])
        base.offer_key(cycle, key)
        eco.offer_key(cycle, key)
        cycle += 2
    base.advance(65536)
    eco.advance(65536)
    assert eco.reports() == base.reports()
    assert [eco.window_candidates(number) for number in (0, 1)] == [base.window_candidates(number) for number in (0, 1)]
    assert all(eco.read(slice_register(level, STICKY_DROP)) == 0 for level in range(4))


def base_select(counts):
    least = min(counts)
    return counts.index(least)


@pytest.mark.parametrize("seed", range(20))
def test_sticky_mask_changes_only_all_sticky_sets(seed):
    generator = random.Random(seed)
    for _ in range(500):
        sticky = generator.randint(1, 63)
        edge = sticky * STICKY_UNIT
        table = LevelTable(8)
        table.sticky_threshold = sticky
        counts = [generator.choice([0, 1, edge - 1, edge, edge + 1, COUNT_MAX, generator.randrange(COUNT_MAX + 1)])
                  for _ in range(8)]
        table.counts[0] = list(counts)
        table.tags[0] = [way + 1 for way in range(8)]
        before = set_of_table(table)
        kept = table.update(prefix_hash(prefix_unhash(100 << 7)))
        if all(count >= edge for count in counts):
            assert not kept
            assert set_of_table(table) == before
        else:
            assert kept
            way = base_select(counts)
            assert table.tags[0][way] == 100
            assert table.counts[0][way] == min(counts[way] + 1, COUNT_MAX)


def set_of_table(table):
    return (list(table.tags[0]), list(table.counts[0]), list(table.errors[0]))


def test_all_sticky_miss_is_dropped():
    model = eco_model(sticky=4, threshold=2)
    hosts = hosts_in_set(21, 9, range(1, 255))
    counts = [4 * STICKY_UNIT + way for way in range(8)]
    index = load_set(model, 3, hosts[:8], counts, errors=list(range(8)))
    before = set_of(model, 3, index)
    other = 0xC8000001
    send(model, 0, hosts[8], 1)
    send(model, 10, other, 2)

    # The set is untouched, the flag is set at level 3 alone, and the key counts elsewhere
    assert set_of(model, 3, index) == before
    assert model.entry(3, hosts[8]) is None
    assert [model.read(slice_register(level, STICKY_DROP)) for level in range(4)] == [0, 0, 0, 1]
    assert model.read(KEYS) == 3
    assert model.entry(2, hosts[8]) is not None
    assert model.entry(3, other)[1] == 2

    # The window's candidates are the sticky ways and the other host, and no counter counts the drop
    model.advance(32768)
    found = sorted(model.window_candidates(0)[3])
    expected = sorted([(host, count, error) for host, count, error in zip(hosts[:8], counts, range(8))]
                      + [(other, 2, 0)])
    assert found == expected
    assert model.read(slice_register(3, 3)) == 9
    assert model.read(slice_register(3, 4)) == 0
    assert model.read(slice_register(3, 5)) == 0
    assert model.read(slice_register(3, STICKY_DROP)) == 1

    # Writing 0 clears the flag
    model.write(slice_register(3, STICKY_DROP), 0)
    assert model.read(slice_register(3, STICKY_DROP)) == 0


def test_hit_on_sticky_way_counts():
    model = eco_model(sticky=1)
    hosts = hosts_in_set(33, 8, range(1, 255))
    index = load_set(model, 3, hosts, [STICKY_UNIT] * 7 + [COUNT_MAX])
    send(model, 0, hosts[2], 3)
    send(model, 100, hosts[7], 1)
    assert set_of(model, 3, index)[1] == [STICKY_UNIT] * 2 + [STICKY_UNIT + 3] + [STICKY_UNIT] * 4 + [COUNT_MAX]
    assert model.read(slice_register(3, STICKY_DROP)) == 0


def test_miss_skips_sticky_ways():
    model = eco_model(sticky=2)
    hosts = hosts_in_set(34, 9, range(1, 255))
    counts = [2 * STICKY_UNIT] * 3 + [2 * STICKY_UNIT - 1] + [2 * STICKY_UNIT] * 4
    index = load_set(model, 3, hosts[:8], counts)
    send(model, 0, hosts[8], 1)
    assert model.entry(3, hosts[8]) == (3, 2 * STICKY_UNIT, ERROR_MAX)
    assert model.read(slice_register(3, STICKY_DROP)) == 0

    # The new entry is sticky, so the next missing key is dropped
    send(model, 2, hosts[3], 1)
    assert model.entry(3, hosts[3]) is None
    assert model.read(slice_register(3, STICKY_DROP)) == 1
    assert set_of(model, 3, index)[1] == [2 * STICKY_UNIT] * 8


@pytest.mark.parametrize("start, dropped", [(3 * STICKY_UNIT - 1, True), (3 * STICKY_UNIT - 2, False)])
def test_key_two_cycles_behind_sees_sticky_count(start, dropped):
    model = eco_model(sticky=3)
    hosts = hosts_in_set(35, 9, range(1, 255))
    load_set(model, 3, hosts[:8], [3 * STICKY_UNIT] * 7 + [start])

    # The hit takes way 7 to the sticky count or one short of it
    model.offer_key(0, hosts[7])
    model.offer_key(2, hosts[8])
    assert model.read(slice_register(3, STICKY_DROP)) == int(dropped)
    if dropped:
        assert model.entry(3, hosts[8]) is None
        assert model.entry(3, hosts[7]) == (7, 3 * STICKY_UNIT, 0)
    else:
        assert model.entry(3, hosts[8]) == (7, start + 2, ERROR_MAX)


def test_saturated_ways_are_sticky_at_any_threshold():
    for sticky in (1, 63):
        model = eco_model(sticky=sticky)
        hosts = hosts_in_set(36, 9, range(1, 255))
        load_set(model, 3, hosts[:8], [COUNT_MAX] * 8)
        send(model, 0, hosts[8], 1)
        assert model.entry(3, hosts[8]) is None
        assert model.read(slice_register(3, STICKY_DROP)) == 1


def test_stale_sticky_ways_are_swept():
    model = eco_model(sticky=1, threshold=100)
    hosts = hosts_in_set(37, 9, range(1, 255))
    counts = [STICKY_UNIT + way for way in range(8)]
    load_set(model, 3, hosts[:8], counts)

    # In the next window the old ways are stale, so a missing key takes way 0
    model.advance(32768)
    send(model, 32768, hosts[8], 1)
    assert model.entry(3, hosts[8]) == (0, 1, 0)
    assert model.read(slice_register(3, STICKY_DROP)) == 0
    found = sorted(model.window_candidates(0)[3])
    assert found == sorted((host, count, 0) for host, count in zip(hosts[:8], counts))


class StickyEpochSlice(EpochSlice):
    """The epoch slice of the interface with the sticky rule of the ECO revision."""

    def __init__(self, threshold, sticky):
        super().__init__(threshold)
        self.sticky = sticky
        self.drops = 0

    def key(self, prefix, epoch):
        hashed = prefix_hash(prefix)
        ways = self.sets[hashed & 127]
        hit = any(way[3] == epoch and way[0] == hashed >> 7 for way in ways)
        live = [way[1] if way[3] == epoch else 0 for way in ways]
        if not hit and all(count >> 18 >= self.sticky for count in live):
            self.drops += 1
            return
        super().key(prefix, epoch)


@pytest.mark.parametrize("seed", range(20))
def test_sticky_with_stale_ways_matches_empty_table(seed):
    generator = random.Random(100 + seed)
    sticky = generator.randint(1, 63)
    sets = generator.sample(range(128), 3)
    pool = [prefix_unhash((generator.getrandbits(25) << 7) | generator.choice(sets)) for _ in range(24)]
    model = eco_model(sticky=sticky, threshold=1)
    literal = StickyEpochSlice(1, sticky)

    # Start window 0 with one set of seven sticky ways and one just below
    index = sets[0]
    hosts = [prefix_unhash((tag << 7) | index) for tag in range(300, 308)]
    counts = [sticky * STICKY_UNIT + generator.randrange(1000) for _ in range(7)] + [sticky * STICKY_UNIT - 2]
    load_set(model, 3, hosts, counts)
    for way, (host, count) in enumerate(zip(hosts, counts)):
        literal.sets[index][way] = [prefix_hash(host) >> 7, count, 0, 0]
    pool += hosts[7:] * 6
    emitted = []
    drops = 0
    for window in range(4):
        epoch = window & 1
        pending = list(range(128)) if window else []
        for number in range(generator.randint(50, 300)):
            while pending and generator.random() < 0.3:
                literal.sweep(pending.pop(0), epoch)
            key = generator.choice(pool)
            literal.key(key, epoch)
            model.offer_key(32768 * window + 2 * number, key)
        while pending:
            literal.sweep(pending.pop(0), epoch)
        if window:
            emitted.append(sorted(literal.emitted))
            literal.emitted = []
        if window == 0:
            drops = literal.drops
    model.advance(32768 * 4)
    for index in range(128):
        literal.sweep(index, 0)
    emitted.append(sorted(literal.emitted))
    assert [sorted(model.window_candidates(window)[3]) for window in range(4)] == emitted
    assert model.read(slice_register(3, STICKY_DROP)) == int(literal.drops > 0)
    assert literal.drops == drops


def test_sticky_threshold_change_opens_sticky_sets_only():
    model = eco_model(threshold=COUNT_MAX)
    hosts = hosts_in_set(39, 8, range(1, 255))
    flag = slice_register(3, STICKY_DROP)

    # No set is all sticky, so the change cannot act
    send(model, 0, 0x31000001, 2000)
    model.write(slice_register(3, STICKY_THRESHOLD), 9, cycle=20000)
    model.advance(32768)
    assert model.window_exact(0)

    # A set all sticky at the lower value leaves the window and the flag open until the flag is written
    load_set(model, 3, hosts, [9 * STICKY_UNIT] * 8)
    model.write(slice_register(3, STICKY_THRESHOLD), 20, cycle=40000)
    assert model.read_mask(flag) == 0
    model.advance(65536)
    assert not model.window_exact(1)
    assert model.read_mask(flag) == 0
    model.write(flag, 0)
    assert model.read_mask(flag) == 0xFFFFFFFF

    # A key 16 cycles before the write, in the window before, is open too
    load_set(model, 3, hosts, [20 * STICKY_UNIT] * 8)
    model.advance(98304)
    assert model.window_exact(2)
    model.write(slice_register(3, STICKY_THRESHOLD), 21, cycle=98304 + 15)
    assert not model.window_exact(2)
    model.advance(131072)
    assert model.window_exact(3)

    # A key 16 cycles after the write, in the next window, is open too
    load_set(model, 3, hosts, [21 * STICKY_UNIT] * 8)
    model.write(slice_register(3, STICKY_THRESHOLD), 22, cycle=163840 - 16)
    model.advance(163840)
    assert not model.window_exact(4)
    load_set(model, 3, hosts, [21 * STICKY_UNIT] * 8)
    model.advance(196608)
    assert not model.window_exact(5)


def test_sticky_threshold_change_beyond_16_cycles():
    model = eco_model(sticky=5, threshold=COUNT_MAX)
    hosts = hosts_in_set(41, 8, range(1, 255))
    load_set(model, 3, hosts, [5 * STICKY_UNIT] * 8)
    model.advance(32768)
    model.write(slice_register(3, STICKY_THRESHOLD), 6, cycle=32768 + 16)
    assert model.window_exact(0)
    model.write(slice_register(3, STICKY_THRESHOLD), 5, cycle=65536 - 17)
    model.advance(65536)
    assert model.window_exact(1)
    load_set(model, 3, hosts, [5 * STICKY_UNIT] * 8)
    model.advance(98304)
    assert model.window_exact(2)


def test_core_reset_clears_sticky_registers():
    model = eco_model(sticky=1)
    hosts = hosts_in_set(38, 9, range(1, 255))
    load_set(model, 3, hosts[:8], [COUNT_MAX] * 8)
    send(model, 0, hosts[8], 1)
    assert model.read(slice_register(3, STICKY_DROP)) == 1
    model.reset()
    assert model.revision == "eco"
    for level in range(4):
        assert model.read(slice_register(level, STICKY_THRESHOLD)) == 0
        assert model.read(slice_register(level, STICKY_DROP)) == 0
    load_set(model, 3, hosts[:8], [COUNT_MAX] * 8)
    send(model, 0, hosts[8], 1)
    assert model.entry(3, hosts[8]) == (0, COUNT_MAX, ERROR_MAX)
    assert model.read(slice_register(3, STICKY_DROP)) == 0


# ECO review

@pytest.mark.parametrize("seed", range(10))
def test_review_e1_each_key_adds_one_to_its_set(seed):
    generator = random.Random(200 + seed)
    table = LevelTable(8)
    table.sticky_threshold = generator.choice([0, 1, 2])
    table.counts[5] = [generator.choice([0, STICKY_UNIT - 3, 2 * STICKY_UNIT, COUNT_MAX]) for _ in range(8)]
    table.tags[5] = list(range(1, 9))
    for _ in range(3000):
        before = sum(table.counts[5])
        saturated = [tag for tag, count in zip(table.tags[5], table.counts[5]) if count == COUNT_MAX]
        tag = generator.randrange(1, 14)
        kept = table.update((tag << 7) | 5)
        after = sum(table.counts[5])
        if not kept:
            assert after == before
            assert before >= 8 * table.sticky_threshold * STICKY_UNIT
        elif tag in saturated:
            assert after == before
        else:
            assert after == before + 1


def test_review_e1_first_drop_at_threshold_bound():
    table = LevelTable(8)
    table.sticky_threshold = 1

    # Bring seven ways to the sticky count and the eighth one short, one key at a time
    for _ in range(STICKY_UNIT - 1):
        for tag in range(1, 9):
            assert table.update((tag << 7) | 9)
    for tag in range(1, 8):
        assert table.update((tag << 7) | 9)
    keys = 8 * (STICKY_UNIT - 1) + 7

    # The next miss replaces the eighth way and makes the set sticky, the one after is dropped
    assert table.update((20 << 7) | 9)
    assert table.counts[9] == [STICKY_UNIT] * 8
    assert not table.update((21 << 7) | 9)
    keys += 2
    assert keys == 2_097_152 + 1

    # At one key every two cycles that takes a window of at least 4,194,305 cycles
    assert 2 * (keys - 1) + 1 == 4_194_305


def test_review_e2_dropped_key_then_same_tag():
    model = eco_model(sticky=1)
    hosts = hosts_in_set(42, 9, range(1, 255))
    index = load_set(model, 3, hosts[:8], [STICKY_UNIT + 10 * way for way in range(8)])
    before = set_of(model, 3, index)

    # Both keys miss, since the first one wrote nothing
    model.offer_key(0, hosts[8])
    model.offer_key(2, hosts[8])
    model.offer_key(6, hosts[8])
    assert set_of(model, 3, index) == before
    assert model.entry(3, hosts[8]) is None
    assert model.read(slice_register(3, STICKY_DROP)) == 1
    assert model.read(KEYS) == 3


def test_review_e2_unswept_sticky_set_meets_new_window():
    model = eco_model(sticky=1, threshold=100)
    literal = StickyEpochSlice(100, 1)
    hosts = hosts_in_set(43, 9, range(1, 255))
    counts = [STICKY_UNIT + 100 * way for way in range(8)]
    index = load_set(model, 3, hosts[:8], counts, errors=list(range(8)))
    for way, (host, count) in enumerate(zip(hosts[:8], counts)):
        literal.sets[index][way] = [prefix_hash(host) >> 7, count, way, 0]

    # The new window's key comes before the sweep of its set: it replaces way 0 and emits it
    literal.key(hosts[8], 1)
    assert literal.drops == 0
    assert literal.emitted == [(hosts[0], counts[0], 0)]
    literal.sweep(index, 1)
    send(model, 32768, hosts[8], 1)
    assert model.entry(3, hosts[8]) == (0, 1, 0)
    assert model.read(slice_register(3, STICKY_DROP)) == 0
    assert sorted(model.window_candidates(0)[3]) == sorted(literal.emitted)
    assert len(literal.emitted) == 8


def test_review_e4_flag_near_a_clearing_write():
    model = eco_model(sticky=1)
    hosts = hosts_in_set(44, 9, range(1, 255))
    flag = slice_register(3, STICKY_DROP)
    load_set(model, 3, hosts[:8], [STICKY_UNIT] * 8)

    # A read less than 16 cycles after the drop is free, one 16 cycles after reads 1
    model.offer_key(100, hosts[8])
    model.advance(115)
    assert model.read_mask(flag) == 0
    model.advance(116)
    assert model.read_mask(flag) == 0xFFFFFFFF
    assert model.read(flag) == 1

    # A clearing write more than 16 cycles after a drop clears the flag, one within 16 cycles is free
    model.write(flag, 0, cycle=117)
    assert model.read_mask(flag) == 0xFFFFFFFF
    assert model.read(flag) == 0
    model.offer_key(200, hosts[8])
    model.write(flag, 0, cycle=210)
    assert model.read_mask(flag) == 0

    # A drop more than 16 cycles after a clearing write sets the flag, one within 16 cycles is free
    model.offer_key(300, hosts[8])
    model.advance(316)
    assert model.read_mask(flag) == 0xFFFFFFFF
    assert model.read(flag) == 1
    model.write(flag, 0, cycle=400)
    model.offer_key(410, hosts[8])
    model.advance(500)
    assert model.read_mask(flag) == 0


def test_review_e5_revision_identified_by_the_flag():
    generator = random.Random(5)
    keys = [generator.getrandbits(32) for _ in range(2000)]
    found = {}
    for revision in ("base", "eco"):
        model = HhdModel(revision=revision)
        for level in range(4):
            model.write(slice_register(level, 1), 2)
        flag = slice_register(2, STICKY_DROP)
        model.write(flag, 1)
        found[revision] = model.read(flag)
        model.write(flag, 0)
        for number, key in enumerate(keys):
            model.offer_key(2 * number, key)
        model.advance(32768)
        assert model.read(flag) == 0
        found[revision + " reports"] = model.reports()
    assert found["base"] == 0
    assert found["eco"] == 1
    assert found["eco reports"] == found["base reports"]
