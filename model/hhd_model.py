"""Heavy-hitter detector reference model"""

import argparse
import itertools
import math
import sys

# Package sizes
WAYS = 8
SETS = 128
SET_BITS = 7
LEVELS = 4
TAG_BITS = 25
COUNT_MAX = (1 << 24) - 1
ERROR_MAX = (1 << 14) - 1
REGION_SIZE = 128
ERROR_UNIT_SHIFT = 7
READY_EDGE = 300
WINDOW_MIN = 32768
WINDOW_RESET = 32768
THRESHOLD_RESET = 4096
TOP_ID = 0x48484401
MASK32 = 0xFFFFFFFF
MASK24 = 0xFFFFFF

# Report word types
RPT_TYPE_ATTACK = 0b01
RPT_TYPE_END = 0b10
END_OVERFLOW_BIT = 59

# Cycles between a window's end and its end word while the report stream flows
REPORT_CYCLES = 20000

# Keys this many cycles after the core takes a PREFIX_LEN write can still use the old value
SETTING_LAG = 16

# Keys before this cycle fall in reset and the first two edges, and count nowhere
FIRST_COUNTED_CYCLE = 3 - READY_EDGE

# Top registers
TOP_ID_OFFSET = 0x00
TOP_STATUS = 0x01
TOP_WINDOW_LEN = 0x02
TOP_KEYS = 0x03
TOP_KEY_OVERRUNS = 0x04
TOP_KEY_DROPS = 0x05
TOP_WINDOWS = 0x06

# Roll-up registers
ROLLUP_BASE = 0x080
ROLLUP_STATUS = 0x00
ROLLUP_ALPHA_SHIFT = 0x01
ROLLUP_GROWTH_SHIFT = 0x02
ROLLUP_ATTACK_MARGIN = 0x03
ROLLUP_NEW_LIMIT = 0x04
ROLLUP_WINDOWS_DONE = 0x05
ROLLUP_ATTACKS = 0x06
ROLLUP_REGION_DROPS = 0x08

# Slice registers
SLICE_BASE = 0x200
SLICE_STRIDE = 0x080
SLICE_PREFIX_LEN = 0x00
SLICE_THRESHOLD = 0x01
SLICE_STATUS = 0x02
SLICE_EMITTED = 0x03
SLICE_EMIT_DROPS = 0x04
SLICE_FORCED_CLEARS = 0x05

# Baseline row states besides (prefix, baseline)
ROW_EMPTY = None
ROW_ANY = "any"
ANY_STATES = frozenset([ROW_ANY])
EMPTY_STATES = frozenset([ROW_EMPTY])

# Limits of the baseline enumeration
ROW_PATH_LIMIT = 20000
ROW_STATE_LIMIT = 64

# Windows whose baseline states are kept for a replay
REPLAY_DEPTH = 16


def prefix_hash(value):
    x = value & MASK32
    x ^= x >> 16
    x ^= (x << 9) & MASK32
    x ^= x >> 13
    x ^= (x << 5) & MASK32
    x ^= x >> 11
    x ^= (x << 3) & MASK32
    return x


def _unshift_right(value, amount):
    x = value
    for shift in range(amount, 32, amount):
        x ^= value >> shift
    return x


def _unshift_left(value, amount):
    x = value
    for shift in range(amount, 32, amount):
        x ^= (value << shift) & MASK32
    return x


def prefix_unhash(value):
    x = value & MASK32
    x = _unshift_left(x, 3)
    x = _unshift_right(x, 11)
    x = _unshift_left(x, 5)
    x = _unshift_right(x, 13)
    x = _unshift_left(x, 9)
    x = _unshift_right(x, 16)
    return x


def prefix_mask(length):
    length = max(0, min(32, length))
    return (MASK32 << (32 - length)) & MASK32


def attack_word(level, prefix, discounted):
    return (RPT_TYPE_ATTACK << 62) | (level << 60) | ((prefix & MASK32) << 24) | (discounted & MASK24)


def end_word(window, heavy_hitters, attacks, overflow=False):
    word = RPT_TYPE_END << 62
    if overflow:
        word |= 1 << END_OVERFLOW_BIT
    word |= (window & 0xFFFF) << 32
    word |= (heavy_hitters & 0xFFFF) << 16
    word |= attacks & 0xFFFF
    return word


def lower_bound(count, error):
    if error >= ERROR_MAX:
        return 0
    units = -(-error >> ERROR_UNIT_SHIFT)
    return max(0, count - (units << ERROR_UNIT_SHIFT))


def baseline_step(state, prefix, discounted, params):
    """Return the possible (attacked, next state) pairs of one heavy hitter.

    attacked is None where the row's baseline is not known.
    """
    alpha, growth, margin, new_limit = params
    unknown_attack = None if discounted > margin else False
    if state == ROW_ANY:
        return [(unknown_attack, (prefix, None)), (discounted > new_limit, (prefix, discounted))]
    if state is not None and state[0] == prefix:
        baseline = state[1]
        if baseline is None:
            return [(unknown_attack, (prefix, None))]
        limit = baseline + (baseline >> growth) + margin
        return [(discounted > limit, (prefix, baseline + ((discounted - baseline) >> alpha)))]
    return [(discounted > new_limit, (prefix, discounted))]


def row_outcomes(states, hitters, param_sets):
    """Enumerate one baseline row over orders, start states and parameter switches.

    Returns the set of possible end states and whether the attack words are
    the same on every path.
    """
    branches = 2 ** len(hitters) if ROW_ANY in states else 1
    paths = math.factorial(len(hitters)) * len(states) * branches * len(param_sets) ** len(hitters)
    if paths > ROW_PATH_LIMIT:
        return ANY_STATES, False
    if len(hitters) > 1:
        orders = itertools.permutations(hitters)
    else:
        orders = [tuple(hitters)]
    unknown = False
    word_sets = set()
    finals = set()
    for order in orders:
        for start in states:
            stack = [(start, 0, 0, frozenset())]
            while stack:
                state, index, param_index, words = stack.pop()
                if index == len(order):
                    word_sets.add(words)
                    finals.add(state)
                    continue
                prefix, discounted, word = order[index]
                for choice in range(param_index, len(param_sets)):
                    for attacked, after in baseline_step(state, prefix, discounted, param_sets[choice]):
                        if attacked is None:
                            unknown = True
                        taken = words | {word} if attacked else words
                        stack.append((after, index + 1, choice, taken))
    if len(finals) > ROW_STATE_LIMIT:
        finals = ANY_STATES
    return frozenset(finals), not unknown and len(word_sets) == 1


class LevelTable:
    """One level's 128 sets of ways, all entries current."""

    def __init__(self, ways):
        self.ways = ways
        self.clear()

    def clear(self):
        self.tags = [[0] * self.ways for _ in range(SETS)]
        self.counts = [[0] * self.ways for _ in range(SETS)]
        self.errors = [[0] * self.ways for _ in range(SETS)]
        self.dirty = False

    def update(self, hashed):
        index = hashed & (SETS - 1)
        tag = hashed >> SET_BITS
        tags = self.tags[index]
        counts = self.counts[index]
        self.dirty = True

        # Hit on the lowest way with the tag
        if tag in tags:
            way = tags.index(tag)
            if counts[way] < COUNT_MAX:
                counts[way] += 1
            return

        # Replace the lowest way of least count
        least = min(counts)
        way = counts.index(least)
        tags[way] = tag
        counts[way] = min(least + 1, COUNT_MAX)
        self.errors[index][way] = min(least, ERROR_MAX)

    def entries(self, minimum):
        """Entries with count at or above minimum, in set and way order."""
        found = []
        for index in range(SETS):
            counts = self.counts[index]
            for way in range(self.ways):
                if counts[way] >= minimum:
                    prefix = prefix_unhash((self.tags[index][way] << SET_BITS) | index)
                    found.append((prefix, counts[way], self.errors[index][way]))
        return found

    def lookup(self, hashed):
        index = hashed & (SETS - 1)
        tag = hashed >> SET_BITS
        tags = self.tags[index]
        if tag not in tags:
            return None
        way = tags.index(tag)
        return way, self.counts[index][way], self.errors[index][way]


class WindowRecord:
    """Everything kept of one closed window."""

    def __init__(self, number, start, length):
        self.number = number
        self.start = start
        self.length = length
        self.candidates = [[] for _ in range(LEVELS)]
        self.details = [[] for _ in range(LEVELS)]
        self.hitters = [[] for _ in range(LEVELS)]
        self.force_any = [set() for _ in range(LEVELS)]
        self.param_sets = []
        self.overflow = False
        self.structural_exact = True
        self.rows_exact = True
        self.states_before = None
        self.words = []

    @property
    def last(self):
        return self.start + self.length - 1


class HhdModel:
    """Transaction-level model of porthcawl-hhd."""

    def __init__(self, ways=WAYS):
        self.ways = ways
        self.settle_cycles = REPORT_CYCLES
        self.reset()

    def reset(self):
        """Return to the state right after a core reset. Reports are discarded."""
        self.now = None
        self.last_key = None
        self.last_accepted = None
        self.tables = [LevelTable(self.ways) for _ in range(LEVELS)]
        self.hash_cache = {}

        # Registers
        self.window_len = WINDOW_RESET
        self.keys = 0
        self.key_overruns = 0
        self.key_drops = 0
        self.prefix_len = [8 * (level + 1) for level in range(LEVELS)]
        self.masks = [prefix_mask(length) for length in self.prefix_len]
        self.threshold = [THRESHOLD_RESET] * LEVELS
        self.emitted = [0] * LEVELS
        self.emit_drops = [0] * LEVELS
        self.forced_clears = [0] * LEVELS
        self.alpha_shift = 3
        self.growth_shift = 1
        self.attack_margin = 1024
        self.new_limit = COUNT_MAX
        self.windows_done = 0
        self.attacks = 0
        self.region_drops = [0] * LEVELS

        # Windows
        self.window_start = None
        self.current_len = None
        self.records = []
        self.prefix_carry = []
        self.guess_rows = [[ROW_EMPTY] * SETS for _ in range(LEVELS)]
        self.possible_rows = [[EMPTY_STATES] * SETS for _ in range(LEVELS)]
        self._start_change_tracking()
        self.last_entries = None

    # Time

    def advance(self, cycle):
        """Close every window whose last cycle is before cycle."""
        if self.now is not None and cycle <= self.now:
            return
        self.now = cycle
        if cycle >= 0 and self.window_start is None:
            self.window_start = 0
            self.current_len = self.window_len
            self._start_change_tracking()
        while self.window_start is not None and cycle >= self.window_start + self.current_len:
            self._close_window()

    def offer_key(self, cycle, key):
        """key_valid high at cycle, where cycle 0 is edge 300."""
        if self.last_key is not None and cycle <= self.last_key:
            raise ValueError(f"key cycle {cycle} does not follow {self.last_key}")
        if self.now is not None and cycle < self.now:
            raise ValueError(f"key cycle {cycle} is before the model time {self.now}")
        self.advance(cycle)
        self.last_key = cycle

        # Drop keys before ready
        if cycle < FIRST_COUNTED_CYCLE:
            return
        if cycle < 0:
            self.key_drops = _saturate(self.key_drops + 1)
            return

        # Drop a key right behind an accepted one
        if self.last_accepted == cycle - 1:
            self.key_overruns = _saturate(self.key_overruns + 1)
            return
        self.last_accepted = cycle
        self.keys = _saturate(self.keys + 1)

        # Update every level
        key &= MASK32
        for level in range(LEVELS):
            prefix = key & self.masks[level]
            hashed = self.hash_cache.get(prefix)
            if hashed is None:
                if len(self.hash_cache) > 1 << 20:
                    self.hash_cache.clear()
                hashed = prefix_hash(prefix)
                self.hash_cache[prefix] = hashed
            self.tables[level].update(hashed)

    # Windows

    def _start_change_tracking(self):
        self.low_threshold = list(self.threshold)
        self.threshold_changed = set()
        self.prefix_changed = set()

        # Carry a prefix length change into the window its slow keys reach
        if self.window_start is not None:
            self.prefix_carry = [item for item in self.prefix_carry if item[0] >= self.window_start]
            self.prefix_changed = {level for _, level in self.prefix_carry}

    def _params(self):
        return (self.alpha_shift, self.growth_shift, self.attack_margin, self.new_limit)

    def _close_window(self):
        record = WindowRecord(len(self.records), self.window_start, self.current_len)
        record.param_sets = [self._params()]

        # Collect candidates
        all_entries = []
        for level in range(LEVELS):
            table = self.tables[level]
            # Skip empty entries, which are never candidates
            if table.dirty:
                entries = table.entries(1)
            else:
                entries = []
            all_entries.append(entries)
            found = [entry for entry in entries if entry[1] >= max(1, self.threshold[level])]
            record.candidates[level] = found
            self.emitted[level] = _saturate(self.emitted[level] + len(found))
            table.clear()
        self.last_entries = all_entries

        # Apply region limit
        kept = []
        for level in range(LEVELS):
            found = record.candidates[level]
            if len(found) > REGION_SIZE:
                record.overflow = True
                record.structural_exact = False
                dropped = len(found) - REGION_SIZE
                self.region_drops[level] = _saturate(self.region_drops[level] + dropped)
                self._mark_levels_at_risk(record, all_entries, level, set(), set())
            kept.append(found[:REGION_SIZE])

        # Mark configuration changes inside the window
        if self.threshold_changed or self.prefix_changed:
            record.structural_exact = False
            changed = self.threshold_changed | self.prefix_changed
            for level in changed:
                self._mark_levels_at_risk(record, all_entries, level, self.threshold_changed, self.prefix_changed)

        # Discount from the finest level up
        heavy_below = []
        heavy_count = 0
        for level in reversed(range(LEVELS)):
            mask = prefix_mask(self.prefix_len[level])
            found_heavy = []
            for prefix, count, error in kept[level]:
                lower = lower_bound(count, error)
                below = 0
                for other, term in heavy_below:
                    if other & mask == prefix:
                        below += term
                discounted = min(max(0, count - below), COUNT_MAX)
                heavy = discounted >= self.threshold[level]
                record.details[level].append({
                    "prefix": prefix,
                    "count": count,
                    "error": error,
                    "lower": lower,
                    "below": below,
                    "discounted": discounted,
                    "heavy": heavy,
                })
                if heavy:
                    found_heavy.append((prefix, lower - below))
                    word = attack_word(level, prefix & mask, discounted)
                    record.hitters[level].append((prefix, discounted, word))
            heavy_below.extend(found_heavy)
            heavy_count += len(found_heavy)

        # Compare with the baselines
        params = record.param_sets[0]
        words = []
        for level in range(LEVELS):
            rows = self.guess_rows[level]
            for prefix, discounted, word in record.hitters[level]:
                row = _row(prefix)
                attacked, after = baseline_step(rows[row], prefix, discounted, params)[0]
                rows[row] = after
                if attacked:
                    words.append(word)
        record.states_before = self.possible_rows
        self.possible_rows, record.rows_exact = self._baseline_states(self.possible_rows, record)
        if len(self.records) >= REPLAY_DEPTH:
            self.records[-REPLAY_DEPTH].states_before = None

        # Emit the reports
        words.sort()
        words.append(end_word(record.number, heavy_count, len(words), record.overflow))
        record.words = words
        self.attacks = _saturate(self.attacks + len(words) - 1)
        self.windows_done = _saturate(self.windows_done + 1)
        self.records.append(record)

        # Start the next window
        self.window_start += self.current_len
        self.current_len = self.window_len
        self._start_change_tracking()

    def _mark_levels_at_risk(self, record, all_entries, changed, threshold_changed, prefix_changed):
        """Put every baseline row that a free choice at level changed can touch in the unknown state."""
        for level in range(changed + 1):
            if level in prefix_changed:
                rows = set(range(SETS))
            else:
                if level in threshold_changed:
                    minimum = self.low_threshold[level]
                else:
                    minimum = self.threshold[level]
                if minimum == 0:
                    rows = set(range(SETS))
                else:
                    rows = {_row(entry[0]) for entry in all_entries[level] if entry[1] >= minimum}
            record.force_any[level] |= rows

    def _baseline_states(self, states, record):
        result = list(states)
        exact = True
        for level in range(LEVELS):
            by_row = {}
            for hitter in record.hitters[level]:
                by_row.setdefault(_row(hitter[0]), []).append(hitter)
            if not by_row and not record.force_any[level]:
                continue
            rows = list(states[level])
            for row, hitters in by_row.items():
                rows[row], determined = row_outcomes(rows[row], hitters, record.param_sets)
                exact = exact and determined
            for row in record.force_any[level]:
                rows[row] = ANY_STATES
            result[level] = rows
        return result, exact

    def _replay(self, number):
        record = self.records[number]
        if record.states_before is None:
            raise ValueError(f"window {number} is too old to replay")
        states = record.states_before
        for later in self.records[number:]:
            later.states_before = states
            states, later.rows_exact = self._baseline_states(states, later)
        self.possible_rows = states

    def _recent_window(self, cycle):
        """The closed window whose end word can still be pending at cycle."""
        if cycle is None or not self.records:
            return None
        record = self.records[-1]
        if record.last < cycle <= record.last + self.settle_cycles:
            return record
        return None

    def _in_current_window(self, cycle):
        return cycle is not None and self.window_start is not None and cycle >= self.window_start

    # Configuration changes

    def _change_slice_setting(self, level, cycle, threshold=None, prefix_len=None):
        recent = self._recent_window(cycle)
        if recent is not None:
            recent.structural_exact = False
            if threshold is not None:
                saved = self.low_threshold
                self.low_threshold = list(self.threshold)
                self.low_threshold[level] = min(self.threshold[level], threshold)
                self._mark_levels_at_risk(recent, self.last_entries, level, {level}, set())
                self.low_threshold = saved
            else:
                self._mark_levels_at_risk(recent, self.last_entries, level, set(), {level})
            self._replay(recent.number)
        if self._in_current_window(cycle):
            if threshold is not None:
                self.threshold_changed.add(level)
                self.low_threshold[level] = min(self.low_threshold[level], threshold)
            else:
                self.prefix_changed.add(level)
        if cycle is not None and prefix_len is not None:
            self.prefix_carry.append((cycle + SETTING_LAG, level))
        if threshold is not None:
            self.threshold[level] = threshold
        else:
            self.prefix_len[level] = prefix_len
            self.masks[level] = prefix_mask(prefix_len)

    def _change_rollup_setting(self, name, value, cycle):
        setattr(self, name, value)
        recent = self._recent_window(cycle)
        if recent is not None and recent.param_sets[-1] != self._params():
            recent.param_sets.append(self._params())
            self._replay(recent.number)

    # Registers

    def address_error(self, addr):
        """True when the ring answers an access to addr with status error."""
        return 0x100 <= addr <= 0x1FF

    def write(self, addr, data, cycle=None):
        """Ring write at cycle (None: now)."""
        if not 0 <= addr <= 0x3FF:
            raise ValueError(f"address {addr:#x} is wider than 10 bits")
        if cycle is not None:
            if self.now is not None and cycle < self.now:
                raise ValueError(f"write cycle {cycle} is before the model time {self.now}")
            self.advance(cycle)
        else:
            cycle = self.now
        data &= MASK32

        # Top
        if addr < ROLLUP_BASE:
            if addr == TOP_WINDOW_LEN:
                self.window_len = max(WINDOW_MIN, data & MASK24)
            elif addr == TOP_KEYS:
                self.keys = data
            elif addr == TOP_KEY_OVERRUNS:
                self.key_overruns = data
            elif addr == TOP_KEY_DROPS:
                self.key_drops = data
            return

        # Roll-up
        if addr < 0x100:
            offset = addr - ROLLUP_BASE
            if offset == ROLLUP_ALPHA_SHIFT:
                self._change_rollup_setting("alpha_shift", data & 0x7, cycle)
            elif offset == ROLLUP_GROWTH_SHIFT:
                self._change_rollup_setting("growth_shift", data & 0x7, cycle)
            elif offset == ROLLUP_ATTACK_MARGIN:
                self._change_rollup_setting("attack_margin", data & MASK24, cycle)
            elif offset == ROLLUP_NEW_LIMIT:
                self._change_rollup_setting("new_limit", data & MASK24, cycle)
            elif offset == ROLLUP_ATTACKS:
                self.attacks = data
            elif ROLLUP_REGION_DROPS <= offset < ROLLUP_REGION_DROPS + LEVELS:
                self.region_drops[offset - ROLLUP_REGION_DROPS] = data
            return

        # Unmapped range
        if addr < SLICE_BASE:
            return

        # Slices
        level = (addr - SLICE_BASE) // SLICE_STRIDE
        offset = (addr - SLICE_BASE) % SLICE_STRIDE
        if offset == SLICE_PREFIX_LEN:
            length = min(32, data)
            if length != self.prefix_len[level]:
                self._change_slice_setting(level, cycle, prefix_len=length)
        elif offset == SLICE_THRESHOLD:
            threshold = data & MASK24
            if threshold != self.threshold[level]:
                self._change_slice_setting(level, cycle, threshold=threshold)
        elif offset == SLICE_EMITTED:
            self.emitted[level] = data
        elif offset == SLICE_EMIT_DROPS:
            self.emit_drops[level] = data
        elif offset == SLICE_FORCED_CLEARS:
            self.forced_clears[level] = data

    def read(self, addr, cycle=None):
        """Register value at cycle (None: now), as a ring read returns it."""
        if not 0 <= addr <= 0x3FF:
            raise ValueError(f"address {addr:#x} is wider than 10 bits")
        if cycle is not None:
            self.advance(cycle)
        ready = self.now is not None and self.now >= 0

        # Top
        if addr < ROLLUP_BASE:
            if addr == TOP_ID_OFFSET:
                return TOP_ID
            if addr == TOP_STATUS:
                if not ready:
                    return 0
                return 1 | ((len(self.records) & 1) << 1)
            values = {
                TOP_WINDOW_LEN: self.window_len,
                TOP_KEYS: self.keys,
                TOP_KEY_OVERRUNS: self.key_overruns,
                TOP_KEY_DROPS: self.key_drops,
                TOP_WINDOWS: _saturate(len(self.records)),
            }
            return values.get(addr, 0)

        # Roll-up
        if addr < 0x100:
            offset = addr - ROLLUP_BASE
            if ROLLUP_REGION_DROPS <= offset < ROLLUP_REGION_DROPS + LEVELS:
                return self.region_drops[offset - ROLLUP_REGION_DROPS]
            values = {
                ROLLUP_STATUS: 1 if ready else 0,
                ROLLUP_ALPHA_SHIFT: self.alpha_shift,
                ROLLUP_GROWTH_SHIFT: self.growth_shift,
                ROLLUP_ATTACK_MARGIN: self.attack_margin,
                ROLLUP_NEW_LIMIT: self.new_limit,
                ROLLUP_WINDOWS_DONE: self.windows_done,
                ROLLUP_ATTACKS: self.attacks,
            }
            return values.get(offset, 0)

        # Unmapped range
        if addr < SLICE_BASE:
            return 0

        # Slices
        level = (addr - SLICE_BASE) // SLICE_STRIDE
        offset = (addr - SLICE_BASE) % SLICE_STRIDE
        values = {
            SLICE_PREFIX_LEN: self.prefix_len[level],
            SLICE_THRESHOLD: self.threshold[level],
            SLICE_STATUS: 1 if ready else 0,
            SLICE_EMITTED: self.emitted[level],
            SLICE_EMIT_DROPS: self.emit_drops[level],
            SLICE_FORCED_CLEARS: self.forced_clears[level],
        }
        return values.get(offset, 0)

    def read_mask(self, addr):
        """Bits of read(addr) that the model gives exactly at any time."""
        if self.address_error(addr):
            return 0
        ready = self.now is not None and self.now >= 0
        slice_status = addr >= SLICE_BASE and (addr - SLICE_BASE) % SLICE_STRIDE == SLICE_STATUS
        if addr == ROLLUP_BASE + ROLLUP_STATUS or slice_status:
            return 1 if ready else 0
        return MASK32

    # Results

    def reports(self):
        """One list per closed window: sorted attack words, then the end word."""
        return [list(record.words) for record in self.records]

    def window_exact(self, number):
        """False when the specification leaves window number's result open."""
        record = self._record(number)
        return record.structural_exact and record.rows_exact

    def window_bounds(self, number):
        """First and last cycle of window number.

        A window that has not started yet is predicted from the WINDOW_LEN
        value now.
        """
        if number < len(self.records):
            record = self.records[number]
            return record.start, record.last
        start = self.window_start if self.window_start is not None else 0
        length = self.current_len if self.current_len is not None else self.window_len
        for _ in range(len(self.records), number):
            start += length
            length = self.window_len
        return start, start + length - 1

    def window_detail(self, number):
        """Per level, the candidates of window number with their roll-up figures."""
        return self._record(number).details

    def window_candidates(self, number):
        """Per level, the (prefix, count, error) candidates of window number."""
        return self._record(number).candidates

    def declare_lost(self, number):
        """Note that window number lost candidates (end word bits 61 or 60).

        The window and every baseline row it could touch become unknown.
        """
        record = self._record(number)
        record.structural_exact = False
        for level in range(LEVELS):
            record.force_any[level] |= {_row(entry[0]) for entry in record.candidates[level]}
        self._replay(number)

    def entry(self, level, key):
        """(way, count, error) of key's prefix in the open window's table, or None."""
        prefix = key & prefix_mask(self.prefix_len[level])
        return self.tables[level].lookup(prefix_hash(prefix))

    def _record(self, number):
        if not 0 <= number < len(self.records):
            raise IndexError(f"window {number} is not closed")
        return self.records[number]


def _saturate(value):
    return min(value, MASK32)


def _row(prefix):
    return prefix_hash(prefix) & (SETS - 1)


def _check(name, condition):
    print(f"selftest: {name}: {'ok' if condition else 'FAIL'}")
    return condition


def selftest():
    results = []

    # Hash round trip
    values = [0, 1, 0x80000000, MASK32, 0x0A000000, 0xC0A80101, 0x12345678]
    results.append(_check("hash round trip", all(prefix_unhash(prefix_hash(v)) == v for v in values)))

    # Set spread of every /8
    spread = {}
    for octet in range(256):
        index = prefix_hash(octet << 24) & (SETS - 1)
        spread[index] = spread.get(index, 0) + 1
    results.append(_check("/8 set spread", sorted(spread.values()) == [2] * SETS))

    # Hit, miss and window close
    model = HhdModel()
    model.write(SLICE_BASE + SLICE_THRESHOLD, 3)
    for index in range(4):
        model.offer_key(2 * index, 0x0A000001)
    model.advance(WINDOW_RESET)
    detail = model.window_detail(0)[0]
    closed = len(detail) == 1 and detail[0]["count"] == 4 and detail[0]["heavy"]
    results.append(_check("window close", closed))
    expected = [end_word(0, 1, 0)]
    results.append(_check("end word", model.reports() == [expected]))

    # Discount clamp of design review R2
    below = 13000 - 128 * 24
    results.append(_check("lower bound", lower_bound(13000, 3000) == below == 9928))
    results.append(_check("unknown error", lower_bound(40001, ERROR_MAX) == 0))

    if all(results):
        print("selftest: pass")
        return 0
    print("selftest: FAIL")
    return 1


def main(argv=None):
    parser = argparse.ArgumentParser(description="Heavy-hitter detector reference model")
    parser.add_argument("--selftest", action="store_true", help="run the built-in checks")
    arguments = parser.parse_args(argv)
    if arguments.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
