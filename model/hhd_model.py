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
END_DROPPED_BIT = 61
END_FORCED_BIT = 60
END_OVERFLOW_BIT = 59
END_LATE_BIT = 58
END_LOST_LSB = 48
END_LOST_MAX = 1023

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
SLICE_STICKY_THRESHOLD = 0x06
SLICE_STICKY_DROP = 0x07

# Revisions, and the count bits that the ECO revision's sticky threshold compares
REVISIONS = ("base", "eco")
STICKY_SHIFT = 18
STICKY_MASK = 0x3F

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


def end_word(window, heavy_hitters, attacks, overflow=False, dropped=False, forced=False, lost=0, late=False):
    word = RPT_TYPE_END << 62
    if dropped:
        word |= 1 << END_DROPPED_BIT
    if forced:
        word |= 1 << END_FORCED_BIT
    if overflow:
        word |= 1 << END_OVERFLOW_BIT
    if late:
        word |= 1 << END_LATE_BIT
    word |= min(lost, END_LOST_MAX) << END_LOST_LSB
    word |= (window & 0xFFFF) << 32
    word |= (heavy_hitters & 0xFFFF) << 16
    word |= attacks & 0xFFFF
    return word


def lower_bound(count, error):
    if error >= ERROR_MAX:
        return 0
    units = -(-error >> ERROR_UNIT_SHIFT)
    return max(0, count - (units << ERROR_UNIT_SHIFT))


def discount(kept, prefix_len, threshold):
    """Discount each level's kept (prefix, count, error) candidates from the finest level up.

    Returns per level the candidates' figures and the heavy hitters as
    (prefix, discounted, attack word), and the number of heavy hitters.
    """
    details = [[] for _ in range(LEVELS)]
    hitters = [[] for _ in range(LEVELS)]
    heavy_below = []
    heavy_count = 0
    for level in reversed(range(LEVELS)):
        mask = prefix_mask(prefix_len[level])
        found_heavy = []
        for prefix, count, error in kept[level]:
            lower = lower_bound(count, error)
            below = 0
            for other, term in heavy_below:
                if other & mask == prefix:
                    below += term
            discounted = min(max(0, count - below), COUNT_MAX)
            heavy = discounted >= threshold[level]
            details[level].append({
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
                hitters[level].append((prefix, discounted, attack_word(level, prefix & mask, discounted)))
        heavy_below.extend(found_heavy)
        heavy_count += len(found_heavy)
    return details, hitters, heavy_count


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
        self.sticky_threshold = 0
        self.clear()

    def clear(self):
        self.tags = [[0] * self.ways for _ in range(SETS)]
        self.counts = [[0] * self.ways for _ in range(SETS)]
        self.errors = [[0] * self.ways for _ in range(SETS)]
        self.dirty = False

    def sticky(self, count):
        return self.sticky_threshold != 0 and count >> STICKY_SHIFT >= self.sticky_threshold

    def update(self, hashed):
        """Apply one key. Returns False when the sticky rule drops the update."""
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
            return True

        # Replace the lowest way of least count among those that are not sticky
        open_ways = [way for way in range(self.ways) if not self.sticky(counts[way])]
        if not open_ways:
            return False
        least = min(counts[way] for way in open_ways)
        way = min(way for way in open_ways if counts[way] == least)
        tags[way] = tag
        counts[way] = min(least + 1, COUNT_MAX)
        self.errors[index][way] = min(least, ERROR_MAX)
        return True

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
    """Transaction-level model of porthcawl-hhd, of the base or the ECO revision."""

    def __init__(self, ways=WAYS, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision!r} is not one of {', '.join(REVISIONS)}")
        self.ways = ways
        self.revision = revision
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
        self.sticky_threshold = [0] * LEVELS
        self.sticky_drop = [0] * LEVELS
        self.sticky_drop_open = [False] * LEVELS
        self.sticky_drop_cycle = [None] * LEVELS
        self.sticky_clear_cycle = [None] * LEVELS
        self.sticky_carry = []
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
            if not self.tables[level].update(hashed):
                self._sticky_drop(level, cycle)

    # Windows

    def _start_change_tracking(self):
        self.low_threshold = list(self.threshold)
        self.threshold_changed = set()
        self.prefix_changed = set()
        self.sticky_low = {}

        # Carry a prefix length or sticky threshold change into the window its slow keys reach
        if self.window_start is not None:
            self.prefix_carry = [item for item in self.prefix_carry if item[0] >= self.window_start]
            self.prefix_changed = {level for _, level in self.prefix_carry}
            self.sticky_carry = [item for item in self.sticky_carry if item[0] >= self.window_start]
            for _, level, low in self.sticky_carry:
                self.sticky_low[level] = min(low, self.sticky_low.get(level, low))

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
        for level, low in self.sticky_low.items():
            self._open_sticky_sets(record, all_entries, level, low)

        # Discount from the finest level up
        record.details, record.hitters, heavy_count = discount(kept, self.prefix_len, self.threshold)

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

    def _open_sticky_sets(self, record, all_entries, level, low):
        """Leave open the sets of level that were all sticky at the lowest threshold in force.

        Counts only grow within a window, so a set whose ways were all sticky
        at some time still is at the window's end, and only such a set can
        depend on which keys took the new threshold. A level's baseline row
        is its set.
        """
        full = {}
        for prefix, count, _ in all_entries[level]:
            if count >> STICKY_SHIFT >= low:
                index = prefix_hash(prefix) & (SETS - 1)
                full[index] = full.get(index, 0) + 1
        sets = {index for index, ways in full.items() if ways >= self.ways}
        if not sets:
            return False
        record.structural_exact = False
        record.force_any[level] |= sets
        if level > 0:
            self._mark_levels_at_risk(record, all_entries, level - 1, set(), set())
        self.sticky_drop_open[level] = True
        return True

    def _change_sticky_threshold(self, level, cycle, value):
        low = min(item for item in (self.sticky_threshold[level], value) if item)
        if cycle is not None:
            recent = self.records[-1] if self.records else None
            if recent is not None and recent.last >= cycle - SETTING_LAG:
                if self._open_sticky_sets(recent, self.last_entries, level, low):
                    self._replay(recent.number)
            if self._in_current_window(cycle):
                self.sticky_low[level] = min(low, self.sticky_low.get(level, low))
            self.sticky_carry.append((cycle + SETTING_LAG, level, low))
        self.sticky_threshold[level] = value
        self.tables[level].sticky_threshold = value

    def _sticky_drop(self, level, cycle):
        # A drop within SETTING_LAG cycles after a clearing write may come before it
        clear = self.sticky_clear_cycle[level]
        self.sticky_drop[level] = 1
        self.sticky_drop_cycle[level] = cycle
        self.sticky_drop_open[level] = clear is not None and cycle <= clear + SETTING_LAG

    def _write_sticky_drop(self, level, cycle, value):
        # A clearing write within SETTING_LAG cycles after a drop may come before it
        self.sticky_drop[level] = value
        if value:
            self.sticky_drop_open[level] = False
            return
        self.sticky_clear_cycle[level] = cycle
        last = self.sticky_drop_cycle[level]
        self.sticky_drop_open[level] = cycle is not None and last is not None and last >= cycle - SETTING_LAG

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
        elif self.revision == "eco" and offset == SLICE_STICKY_THRESHOLD:
            value = data & STICKY_MASK
            if value != self.sticky_threshold[level]:
                self._change_sticky_threshold(level, cycle, value)
        elif self.revision == "eco" and offset == SLICE_STICKY_DROP:
            self._write_sticky_drop(level, cycle, data & 1)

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
        if self.revision == "eco":
            values[SLICE_STICKY_THRESHOLD] = self.sticky_threshold[level]
            values[SLICE_STICKY_DROP] = self.sticky_drop[level]
        return values.get(offset, 0)

    def read_mask(self, addr):
        """Bits of read(addr) that the model gives exactly at any time."""
        if self.address_error(addr):
            return 0
        ready = self.now is not None and self.now >= 0
        slice_status = addr >= SLICE_BASE and (addr - SLICE_BASE) % SLICE_STRIDE == SLICE_STATUS
        if addr == ROLLUP_BASE + ROLLUP_STATUS or slice_status:
            return 1 if ready else 0

        # A drop flag is open after a threshold change that left a set open, or a drop and a clearing
        # write close together, until it is written or set again, and for SETTING_LAG cycles after a drop
        if self.revision == "eco" and addr >= SLICE_BASE and (addr - SLICE_BASE) % SLICE_STRIDE == SLICE_STICKY_DROP:
            level = (addr - SLICE_BASE) // SLICE_STRIDE
            if self.sticky_drop_open[level] or level in self.sticky_low:
                return 0
            last = self.sticky_drop_cycle[level]
            if last is not None and self.now is not None and self.now < last + SETTING_LAG:
                return 0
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


# Candidate word fields
CAND_PREFIX_LSB = 40
CAND_COUNT_LSB = 16
CAND_ERROR_LSB = 2
CAND_MARKER_BIT = 1
MARKER_DROPPED_BIT = 40
MARKER_FORCED_BIT = 41


def candidate_word(prefix, count, error):
    return ((prefix & MASK32) << CAND_PREFIX_LSB) | ((count & MASK24) << CAND_COUNT_LSB) | (
        (error & ERROR_MAX) << CAND_ERROR_LSB)


def marker_word(dropped=False, forced=False, lost=0):
    word = (1 << CAND_MARKER_BIT) | ((lost & MASK24) << CAND_COUNT_LSB)
    if dropped:
        word |= 1 << MARKER_DROPPED_BIT
    if forced:
        word |= 1 << MARKER_FORCED_BIT
    return word


class RollupWindow:
    """One window as the roll-up processes it."""

    def __init__(self, number):
        self.number = number
        self.candidates = [[] for _ in range(LEVELS)]
        self.kept = [[] for _ in range(LEVELS)]
        self.markers = [None] * LEVELS
        self.details = None
        self.hitters = None
        self.exact = True
        self.words = []


class RollupModel:
    """The roll-up partition alone: candidate and marker words in, report words out.

    Each slice's words form a stream of windows closed by its markers. A window
    is processed once every slice has closed it, with the settings of that time.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        """State right after the partition's reset."""
        self.prefix_len = [8 * (level + 1) for level in range(LEVELS)]
        self.threshold = [THRESHOLD_RESET] * LEVELS
        self.alpha_shift = 3
        self.growth_shift = 1
        self.attack_margin = 1024
        self.new_limit = COUNT_MAX
        self.windows_done = 0
        self.attacks = 0
        self.region_drops = [0] * LEVELS
        self.streams = [[RollupWindow(0)] for _ in range(LEVELS)]
        self.next_number = 0
        self.guess_rows = [[ROW_EMPTY] * SETS for _ in range(LEVELS)]
        self.possible_rows = [[EMPTY_STATES] * SETS for _ in range(LEVELS)]
        self.windows = []

    def _params(self):
        return (self.alpha_shift, self.growth_shift, self.attack_margin, self.new_limit)

    # Registers

    def answers(self, addr):
        """True when the roll-up answers an access to addr."""
        return ROLLUP_BASE <= addr < 0x100

    def write(self, addr, data):
        data &= MASK32
        if addr >= SLICE_BASE:
            level = (addr - SLICE_BASE) // SLICE_STRIDE
            offset = (addr - SLICE_BASE) % SLICE_STRIDE
            if offset == SLICE_PREFIX_LEN:
                self.prefix_len[level] = min(32, data)
            elif offset == SLICE_THRESHOLD:
                self.threshold[level] = data & MASK24
            return
        if not self.answers(addr):
            return
        offset = addr - ROLLUP_BASE
        if offset == ROLLUP_ALPHA_SHIFT:
            self.alpha_shift = data & 0x7
        elif offset == ROLLUP_GROWTH_SHIFT:
            self.growth_shift = data & 0x7
        elif offset == ROLLUP_ATTACK_MARGIN:
            self.attack_margin = data & MASK24
        elif offset == ROLLUP_NEW_LIMIT:
            self.new_limit = data & MASK24
        elif offset == ROLLUP_ATTACKS:
            self.attacks = data
        elif ROLLUP_REGION_DROPS <= offset < ROLLUP_REGION_DROPS + LEVELS:
            self.region_drops[offset - ROLLUP_REGION_DROPS] = data

    def status(self):
        """STATUS once the clear is done and no window is being processed."""
        markers = 0
        for level in range(LEVELS):
            if self.streams[level][0].markers[level] is not None:
                markers |= 1 << level
        return 1 | (markers << 4)

    def read(self, addr):
        """Register value while the roll-up is idle, None for an access it does not answer."""
        if not self.answers(addr):
            return None
        offset = addr - ROLLUP_BASE
        if ROLLUP_REGION_DROPS <= offset < ROLLUP_REGION_DROPS + LEVELS:
            return self.region_drops[offset - ROLLUP_REGION_DROPS]
        values = {
            ROLLUP_STATUS: self.status(),
            ROLLUP_ALPHA_SHIFT: self.alpha_shift,
            ROLLUP_GROWTH_SHIFT: self.growth_shift,
            ROLLUP_ATTACK_MARGIN: self.attack_margin,
            ROLLUP_NEW_LIMIT: self.new_limit,
            ROLLUP_WINDOWS_DONE: self.windows_done,
            ROLLUP_ATTACKS: self.attacks,
        }
        return values.get(offset, 0)

    # Candidates

    def receive(self, level, word):
        """Take one word from slice level. Returns the windows that this word lets the roll-up process."""
        stream = self.streams[level]
        window = stream[-1]
        if (word >> CAND_MARKER_BIT) & 1:
            window.markers[level] = (
                bool((word >> MARKER_DROPPED_BIT) & 1),
                bool((word >> MARKER_FORCED_BIT) & 1),
                (word >> CAND_COUNT_LSB) & MASK24,
            )
            stream.append(RollupWindow(None))
        else:
            candidate = (
                (word >> CAND_PREFIX_LSB) & MASK32,
                (word >> CAND_COUNT_LSB) & MASK24,
                (word >> CAND_ERROR_LSB) & ERROR_MAX,
            )
            window.candidates[level].append(candidate)
            if len(window.candidates[level]) > REGION_SIZE:
                self.region_drops[level] = _saturate(self.region_drops[level] + 1)
            else:
                window.kept[level].append(candidate)
        closed = []
        while all(len(self.streams[slice_number]) > 1 for slice_number in range(LEVELS)):
            closed.append(self._process())
        return closed

    def _process(self):
        window = RollupWindow(self.next_number)
        for level in range(LEVELS):
            part = self.streams[level].pop(0)
            window.candidates[level] = part.candidates[level]
            window.kept[level] = part.kept[level]
            window.markers[level] = part.markers[level]
        self.next_number += 1

        # Discount, then the baselines level by level
        window.details, window.hitters, heavy_count = discount(window.kept, self.prefix_len, self.threshold)
        params = self._params()
        words = []
        for level in range(LEVELS):
            rows = self.guess_rows[level]
            by_row = {}
            for hitter in window.hitters[level]:
                by_row.setdefault(_row(hitter[0]), []).append(hitter)
                row = _row(hitter[0])
                attacked, rows[row] = baseline_step(rows[row], hitter[0], hitter[1], params)[0]
                if attacked:
                    words.append(hitter[2])
            possible = list(self.possible_rows[level])
            for row, hitters in by_row.items():
                possible[row], determined = row_outcomes(possible[row], hitters, [params])
                window.exact = window.exact and determined
            self.possible_rows[level] = possible

        # End word with the markers' flags
        dropped = any(marker[0] for marker in window.markers)
        forced = any(marker[1] for marker in window.markers)
        lost = sum(marker[2] for marker in window.markers)
        overflow = any(len(found) > REGION_SIZE for found in window.candidates)
        words.sort()
        words.append(end_word(window.number, heavy_count, len(words), overflow, dropped, forced, lost))
        window.words = words
        self.attacks = _saturate(self.attacks + len(words) - 1)
        self.windows_done = _saturate(self.windows_done + 1)
        self.windows.append(window)
        return window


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
