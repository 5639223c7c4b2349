#!/usr/bin/env python3
"""Programs for the level slice testbench"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import gen_eco_cases  # noqa: E402
from model.hhd_model import (  # noqa: E402
    COUNT_MAX,
    ERROR_MAX,
    HhdModel,
    candidate_word,
    marker_word,
    prefix_hash,
    prefix_unhash,
)

MASK32 = 0xFFFFFFFF
OUTPUT = pathlib.Path(__file__).resolve().parent
ECO_OUTPUT = OUTPUT / "eco"
GENERATOR = "tests/cases/gen_slice_cases.py"

# Program lines (tb/hhd_slice_tb_pkg.sv)
FILE_PROGRAM = 0x12
PROGRAM_VERSION = 2
PROGRAM_DEPTH = 65536
OP_RESET = 0x01
OP_ACCESS = 0x02
OP_KEYS = 0x03
OP_LIST = 0x04
OP_WINDOW_END = 0x05
OP_CANDIDATE = 0x06
OP_MARKER = 0x07
OP_STEP = 0x09
OP_WAIT_WINDOWS = 0x0A
OP_SETUP = 0x0B
OP_SEED = 0x0C
OP_TABLE = 0x0D
OP_TRAFFIC = 0x0E
OP_CREDIT = 0x10
OP_KEY_COUNT = 0x11
OP_POLL = 0x12
OP_TALLY = 0x13
OP_LOSS_CHECK = 0x14
OP_END = 0x1F
ACCESS_WRITE = 0x01
ACCESS_RECORD = 0x02
ACCESS_FIRST = 0x04
ACCESS_UNCHECKED = 0x08
ACCESS_FOREIGN = 0x10
ACCESS_CUT = 0x20
KEYS_SINGLE = 0
KEYS_ROUND = 1
KEYS_SPREAD = 2
KEYS_READY = 3
WINDOW_EXACT = 0
WINDOW_LOSSY = 0x01
WINDOW_FREE = 0x02
RESET_SECTION = 0x01
RESET_STRAP = 0x02
SETUP_FIGURES = 0x01
LOSS_FORCED_ONLY = 0x01
CREDIT_PACED = 1
CREDIT_RANDOM = 2
CREDIT_HOLD = 3

# Bench limits (tb/hhd_slice_tb.sv)
MAX_WINDOWS = 256
MAX_RECEIVED = 2048
MAX_LIST = 16384
RECORDS = 128
FOREIGN_WAIT = 16
READY_MAX = 290

# Registers
PREFIX_LEN = 0
THRESHOLD = 1
STATUS = 2
EMITTED = 3
EMIT_DROPS = 4
FORCED_CLEARS = 5
STICKY_THRESHOLD = 6
STICKY_DROP = 7
WINDOW_LEN = 0x002
SLICE_OFFSETS = (PREFIX_LEN, THRESHOLD, STATUS, EMITTED, EMIT_DROPS, FORCED_CLEARS)
STICKY_OFFSETS = (STICKY_THRESHOLD, STICKY_DROP)

# Timing of the bench
WINDOW = 32768
PRE_WINDOW = 1000
ACCESS_GAP = 40
FOREIGN_GAP = FOREIGN_WAIT + 4
SETTLE = 6000
SETTING_GUARD = 20
SETTINGS_CYCLE = 100 - PRE_WINDOW

# The core reset lasts three ring cycles, 30 ns, and the slice's reset as long
SHORTEST_RESET = 35

# The roll-up drains a slice at one word every two cycles, four cycles round the credit loop
PACED = (CREDIT_PACED, 4, 2)


def slice_register(level, offset):
    return 0x200 + 0x80 * level + offset


def set_prefix(index, tag):
    """The /32 prefix whose hash puts it in set index with tag."""
    return prefix_unhash(((tag << 7) | index) & MASK32)


class Section:
    """From a reset's release to the next reset: one model and its windows."""

    def __init__(self, release, base, level, reset=None):
        self.release = release
        self.base = base
        self.level = level
        self.reset = reset
        self.required = None
        self.end = None
        self.first_window = 0
        self.records = []
        self.window_starts = []
        self.kinds = {}
        self.ready_keys = []


class Program:
    """Timed stimulus of one slice bench run and the model's results."""

    def __init__(self, name, slice_id, revision="base"):
        self.name = name
        self.slice_id = slice_id
        self.revision = revision
        self.notes = []
        self.figures = False
        self.sections = [Section(-PRE_WINDOW, 0, slice_id)]
        self.singles = []
        self.segments = []
        self.traffic = None
        self.phase_base = {}
        self.accesses = []
        self.model_writes = []
        self.credits = [(-10 ** 6, *PACED)]
        self.steps = []
        self.waits = []
        self.tallies = []
        self.loss_checks = []
        self.polls = []
        self.end = None
        self.last_access = -10 ** 9
        self.last_foreign = False
        self.records_used = 0

    @property
    def section(self):
        return self.sections[-1]

    # Keys

    def key(self, cycle, key):
        self.singles.append((cycle, key & MASK32))

    def round(self, start, keys, rounds, period=2):
        """keys in turn, rounds times, one every period cycles. Returns the last key's cycle."""
        self.segments.append({"kind": KEYS_ROUND, "start": start, "period": period, "count": rounds,
                              "keys": [key & MASK32 for key in keys]})
        return start + period * (rounds * len(keys) - 1)

    def spread(self, start, index, first_tag, count, period=2):
        """count distinct prefixes of set index, tags rising from first_tag."""
        self.segments.append({"kind": KEYS_SPREAD, "start": start, "period": period, "count": count,
                              "first": ((first_tag << 7) | index) & MASK32})
        return start + period * (count - 1)

    def ready(self, keys):
        """Keys two cycles apart from the first cycle that the slice reads ready after the latest reset."""
        self.section.ready_keys = [key & MASK32 for key in keys]

    def top_traffic(self, case, phase):
        """The traffic program of a top-level case's phase, replayed from this section's window 0."""
        if self.traffic is not None and self.traffic is not case.traffic:
            raise ValueError(f"{self.name}: one traffic program per run")
        self.traffic = case.traffic
        self.phase_base[phase] = self.section.base
        for cycle, key in sorted(case.keys[phase]):
            if cycle >= 0:
                self.key(self.section.base + cycle, key)

    def expand_segment(self, segment):
        keys = []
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
        return keys

    def all_keys(self):
        """Every key offered to the slice with its cycle, in time order, the keys after ready aside."""
        keys = list(self.singles)
        for segment in self.segments:
            keys += self.expand_segment(segment)
        if self.traffic is not None:
            for phase, base in self.phase_base.items():
                keys += [(base + cycle, key) for cycle, key in self.traffic.expand(phase)]
        keys.sort()
        for before, after in zip(keys, keys[1:]):
            if before[0] == after[0]:
                raise ValueError(f"{self.name}: two keys at cycle {before[0]}")
        return keys

    # Register accesses

    def access(self, cycle, offset=None, data=0, write=False, judge="model", address=None, record=None,
               first=False, cut=False, expect=None, mask=MASK32):
        """One access. judge: model (the model's value), value (expect under mask), record, none."""
        gap = FOREIGN_GAP if self.last_foreign else 4
        if not first and not cut and cycle - self.last_access < gap:
            raise ValueError(f"{self.name}: access at cycle {cycle} follows one at {self.last_access}")
        self.last_access = max(self.last_access, cycle)
        self.last_foreign = address is not None
        if record is None and judge == "record":
            record = self.records_used
            self.records_used += 1
            if record >= RECORDS:
                raise ValueError(f"{self.name}: more recorded reads than the bench holds")
        self.accesses.append({"cycle": cycle, "offset": offset, "address": address, "data": data & MASK32,
                              "write": write, "judge": judge, "record": record, "first": first, "cut": cut,
                              "expect": expect, "mask": mask})
        return cycle

    def write(self, cycle, offset, data, **options):
        return self.access(cycle, offset, data, write=True, **options)

    def read(self, cycle, offset, **options):
        return self.access(cycle, offset, **options)

    def foreign(self, cycle, address, data=0, write=False):
        return self.access(cycle, address=address, data=data, write=write, judge="none")

    def settings(self, cycle, settings, read_back=True):
        """Top-level settings: this slice's own registers written and read back, the rest sent as foreign
        accesses, WINDOW_LEN also given to the model. Returns the next free cycle."""
        for addr, data in settings:
            level, offset = divmod(addr - 0x200, 0x80) if addr >= 0x200 else (None, None)
            if level == self.section.level:
                self.write(cycle, offset, data)
                cycle += ACCESS_GAP
                if read_back:
                    self.read(cycle, offset)
                    cycle += ACCESS_GAP
            else:
                if addr == WINDOW_LEN:
                    self.model_write(max(cycle, 0), addr, data)
                self.foreign(cycle, addr, data, write=True)
                cycle += FOREIGN_GAP
        return cycle

    def model_write(self, cycle, addr, data):
        """A write that only the model sees, such as WINDOW_LEN, which shapes the windows."""
        self.model_writes.append((cycle, addr, data))

    def registers(self, cycle, judge="model", sticky=None):
        """Read every listed register of the slice."""
        offsets = list(SLICE_OFFSETS)
        if sticky if sticky is not None else self.revision == "eco":
            offsets += list(STICKY_OFFSETS)
        for offset in offsets:
            counter = offset in (EMITTED, EMIT_DROPS, FORCED_CLEARS)
            self.read(cycle, offset, judge=judge if counter else "model")
            cycle += ACCESS_GAP
        return cycle

    # Resets, credits and checkpoints

    def reset(self, cycle, length, pre=PRE_WINDOW, strap=None, required=None):
        """A core reset of the slice. The new section's window 0 starts pre cycles after its release."""
        release = cycle + length
        self.section.end = cycle
        self.section.required = required
        level = strap if strap is not None else self.section.level
        self.sections.append(Section(release, release + pre, level, reset={"cycle": cycle, "length": length,
                                                                           "strap": strap}))
        self.last_access = -10 ** 9
        return release

    def credit(self, cycle, mode, delay=4, param=0):
        self.credits.append((cycle, mode, delay, param))

    def poll(self, parity):
        self.polls.append((self.section.release + 1 + parity, parity, len(self.sections) - 1))
        return self.section.release + 1 + parity

    def step(self, cycle, text):
        self.steps.append((cycle, text))

    def wait_windows(self, cycle, count):
        self.waits.append((cycle, count))

    def tally(self, cycle, slot):
        self.tallies.append((cycle, slot))

    def counter_reads(self, cycle):
        """EMITTED, EMIT_DROPS and FORCED_CLEARS recorded for a loss check. Returns (first record, next cycle)."""
        first = self.records_used
        for offset in (EMITTED, EMIT_DROPS, FORCED_CLEARS):
            self.read(cycle, offset, judge="record")
            cycle += ACCESS_GAP
        return first, cycle

    def loss_check(self, cycle, base, slot_a, slot_b, forced_only=False):
        """Counters against the candidates received and lost between two tallies; with forced_only every loss
        must be a forced clear."""
        self.loss_checks.append((cycle, base, slot_a, slot_b, forced_only))

    def kind(self, window, kind):
        """Mark window of the current section lossy or free."""
        self.section.kinds[window] = kind


# Model

def section_keys(program, keys, number):
    """The keys of one section in model cycles, those after ready from cycle 0."""
    section = program.sections[number]
    end = section.end if section.end is not None else program.end
    found = [(cycle - section.base, key) for cycle, key in keys if section.release <= cycle < end]
    early = [cycle for cycle, _ in found if cycle < 0]
    if early:
        raise ValueError(f"{program.name}: keys before window 0 of section {number} at {early[:4]}")
    if section.ready_keys:
        first = 2 * len(section.ready_keys)
        if found and found[0][0] < first:
            raise ValueError(f"{program.name}: a key of window 0 among the keys after ready")
        if section.base - section.release < READY_MAX + first + 2:
            raise ValueError(f"{program.name}: window 0 starts before the keys after ready can end")
        found = [(2 * index, key) for index, key in enumerate(section.ready_keys)] + found
    return found


def run_model(program):
    """Replay every section through a fresh model; fill in expected reads and the windows."""
    keys = program.all_keys()
    first_window = 0
    for number, section in enumerate(program.sections):
        end = section.end if section.end is not None else program.end
        level = section.level
        model = HhdModel(revision=program.revision)
        table = model.tables[level]
        events = [(cycle, 0, "key", key) for cycle, key in section_keys(program, keys, number)]
        for item in program.accesses:
            if section.release <= item["cycle"] < end:
                events.append((item["cycle"] - section.base, 1, "access", item))
        for cycle, addr, data in program.model_writes:
            if section.release <= cycle < end:
                events.append((cycle - section.base, 1, "model", (addr, data)))
        events.sort(key=lambda item: (item[0], item[1]))
        settings_at = []
        key_cycles = [cycle for cycle, _, kind, _ in events if kind == "key"]
        for cycle, _, kind, item in events:
            when = cycle if cycle >= 0 else None
            if kind == "key":
                model.offer_key(cycle, item)
                continue
            if kind == "model":
                model.write(item[0], item[1], when)
                continue
            if item["address"] is not None:
                continue
            addr = slice_register(level, item["offset"])
            if item["write"]:
                if item["offset"] in (PREFIX_LEN, THRESHOLD) and not item["cut"]:
                    settings_at.append(cycle)
                if item["offset"] == STICKY_THRESHOLD and program.revision == "eco":
                    values = [value for value in (model.sticky_threshold[level], item["data"] & 0x3F) if value]
                    if gen_eco_cases.sticky_sets(table, min(values or [0])):
                        settings_at.append(cycle)
                if not item["cut"]:
                    model.write(addr, item["data"], when)
            elif item["judge"] == "model":
                item["expect"] = model.read(addr, when)
                item["mask"] = model.read_mask(addr)
        model.advance(max(end - section.base, 0))
        section.records = list(model.records)
        section.first_window = first_window
        section.model = model

        # A window is free when a setting changed while the table could hold a counted entry
        for record in section.records:
            if record.number in section.kinds:
                continue
            low = record.start - SETTING_GUARD
            high = record.start + record.length + SETTING_GUARD
            first_key = key_cycles[0] if key_cycles else None
            for cycle in settings_at:
                if low <= cycle < high and first_key is not None and first_key < cycle + SETTING_GUARD:
                    section.kinds[record.number] = WINDOW_FREE
        starts = [record.start for record in section.records[1:]]
        if section.records:
            starts.append(section.records[-1].start + section.records[-1].length)
        section.window_starts = [section.base + start for start in starts if section.base + start < end]
        first_window += len(section.window_starts) + 1

        # Windows that a reset cuts short may lose candidates
        if section.end is not None and section.required is not None:
            for record in section.records[section.required:]:
                if section.kinds.get(record.number, WINDOW_EXACT) != WINDOW_FREE:
                    section.kinds[record.number] = WINDOW_LOSSY
    return keys


# Program file

def program_lines(program, keys):
    lines = []

    def line(op, flags=0, aux=0, cycle=0, arg1=0, arg0=0):
        lines.append((op << 120) | (flags << 112) | ((aux & 0xFFFF) << 96) | ((cycle & MASK32) << 64)
                     | ((arg1 & MASK32) << 32) | (arg0 & MASK32))

    line(OP_SETUP, SETUP_FIGURES if program.figures else 0, arg0=program.sections[0].level)

    # Key segments in time order, the keys after ready right behind their reset
    singles = [{"kind": KEYS_SINGLE, "start": cycle, "period": 2, "count": 1, "key": key}
               for cycle, key in program.singles]
    readies = [{"kind": KEYS_READY, "start": section.reset["cycle"] + 0.5, "period": 2, "count": 1,
                "keys": section.ready_keys, "number": number}
               for number, section in enumerate(program.sections) if section.ready_keys]
    for segment in sorted(singles + program.segments + readies, key=lambda item: item["start"]):
        if segment["kind"] == KEYS_SINGLE:
            line(OP_KEYS, KEYS_SINGLE, segment["period"] << 8, segment["start"], 1, segment["key"])
        elif segment["kind"] == KEYS_READY:
            line(OP_KEYS, KEYS_READY, segment["period"] << 8, segment["number"], 1, len(segment["keys"]))
            for key in segment["keys"]:
                line(OP_LIST, arg0=key)
        elif segment["kind"] == KEYS_ROUND:
            line(OP_KEYS, KEYS_ROUND, segment["period"] << 8, segment["start"], segment["count"],
                 len(segment["keys"]))
            for key in segment["keys"]:
                line(OP_LIST, arg0=key)
        else:
            line(OP_KEYS, KEYS_SPREAD, segment["period"] << 8, segment["start"], segment["count"], segment["first"])

    # Traffic program with absolute starts
    if program.traffic is not None:
        traffic = program.traffic
        for phase in sorted(program.phase_base):
            line(OP_SEED, aux=phase, arg0=traffic.seeds[phase])
        for number, rows in enumerate(traffic.tables):
            for base, mask, cumulative in rows:
                line(OP_TABLE, aux=number, cycle=cumulative, arg1=mask, arg0=base)
        items = [item for item in traffic.segments if item["phase"] in program.phase_base]
        items.sort(key=lambda item: program.phase_base[item["phase"]] + item["start"])
        for item in items:
            start = program.phase_base[item["phase"]] + item["start"]
            line(OP_TRAFFIC, (item["phase"] << 4) | item["mode"], (item["period"] << 8) | item["table"], start,
                 item["count"], item["sum"])

    # Window ends and credit plan
    for section in program.sections:
        for cycle in section.window_starts:
            line(OP_WINDOW_END, cycle=cycle)
    for cycle, mode, delay, param in sorted(program.credits):
        line(OP_CREDIT, aux=mode, cycle=cycle, arg1=delay, arg0=param)

    # Expected words and accepted keys of each window
    for section in program.sections:
        for record in section.records:
            window = section.first_window + record.number
            if window >= MAX_WINDOWS:
                raise ValueError(f"{program.name}: window {window} beyond the bench's {MAX_WINDOWS}")
            kind = section.kinds.get(record.number, WINDOW_EXACT)
            found = record.candidates[section.level]
            if len(found) >= MAX_RECEIVED:
                raise ValueError(f"{program.name}: window {window} has more candidates than the bench holds")
            for prefix, count, error in found:
                word = candidate_word(prefix, min(count, COUNT_MAX), min(error, ERROR_MAX))
                lines.append((OP_CANDIDATE << 120) | ((window & 0xFFFF) << 96) | word)
            lines.append((OP_MARKER << 120) | (kind << 112) | ((window & 0xFFFF) << 96) | marker_word())
    for number, section in enumerate(program.sections):
        end = section.end if section.end is not None else program.end
        starts = [section.release] + section.window_starts + [end]
        accepted = gen_cases.accepted_keys(section_keys(program, keys, number))
        for window in range(len(section.window_starts) + 1):
            low, high = starts[window] - section.base, starts[window + 1] - section.base
            count = len([cycle for cycle in accepted if low <= cycle < high])
            line(OP_KEY_COUNT, aux=section.first_window + window, arg0=count)

    # Actions in time order
    actions = []
    for item in program.accesses:
        actions.append((item["cycle"], 1, "access", item))
    for cycle, text in program.steps:
        actions.append((cycle, 0, "step", text))
    for cycle, count in program.waits:
        actions.append((cycle, 0.5, "wait", count))
    for cycle, slot in program.tallies:
        actions.append((cycle, 0.7, "tally", slot))
    for cycle, base, slot_a, slot_b, forced_only in program.loss_checks:
        actions.append((cycle, 3, "loss", (base, slot_a, slot_b, forced_only)))
    for cycle, parity, number in program.polls:
        actions.append((cycle, 0.9, "poll", parity))
    for number, section in enumerate(program.sections[1:], start=1):
        actions.append((section.reset["cycle"], 2, "reset", number))
    actions.sort(key=lambda item: (item[0], item[1]))
    step_number = 0
    for cycle, _, kind, item in actions:
        if kind == "reset":
            section = program.sections[item]
            before = program.sections[item - 1]
            reset = section.reset
            flags = RESET_SECTION | (RESET_STRAP if reset["strap"] is not None else 0)
            required = before.first_window + (before.required if before.required is not None
                                              else len(before.records))
            line(OP_RESET, flags, section.first_window, cycle, reset["length"],
                 required | ((reset["strap"] or 0) << 16))
        elif kind == "step":
            step_number += 1
            line(OP_STEP, cycle=cycle, arg0=step_number)
        elif kind == "wait":
            line(OP_WAIT_WINDOWS, aux=item, cycle=cycle)
        elif kind == "tally":
            line(OP_TALLY, aux=item, cycle=cycle)
        elif kind == "loss":
            line(OP_LOSS_CHECK, LOSS_FORCED_ONLY if item[3] else 0, item[0], cycle, item[1], item[2])
        elif kind == "poll":
            line(OP_POLL, aux=item, cycle=cycle)
        else:
            flags = ACCESS_WRITE if item["write"] else 0
            flags |= ACCESS_FIRST if item["first"] else 0
            flags |= ACCESS_CUT if item["cut"] else 0
            if item["address"] is not None:
                flags |= ACCESS_FOREIGN
                aux = item["address"]
            else:
                aux = item["offset"]
            value = item["data"] if item["write"] else 0
            mask = 0
            if not item["write"]:
                if item["judge"] == "record":
                    flags |= ACCESS_RECORD
                    aux |= item["record"] << 8
                elif item["judge"] in ("model", "value") and item["expect"] is not None:
                    value = item["expect"]
                    mask = item["mask"]
                else:
                    flags |= ACCESS_UNCHECKED
            line(OP_ACCESS, flags, aux, cycle, mask, value)
    line(OP_END, cycle=program.end)
    if len(lines) >= PROGRAM_DEPTH:
        raise ValueError(f"{program.name}: {len(lines)} program lines, the bench takes {PROGRAM_DEPTH - 1}")
    list_keys = sum(len(segment["keys"]) for segment in program.segments if segment["kind"] == KEYS_ROUND)
    list_keys += sum(len(section.ready_keys) for section in program.sections)
    if list_keys > MAX_LIST:
        raise ValueError(f"{program.name}: {list_keys} listed keys, the bench takes {MAX_LIST}")
    return lines


def write_program(folder, program, lines):
    text = [f"// Generated by {GENERATOR}, do not edit"]
    text += [f"// {note}" for note in program.notes]
    text.append("// {operation 8, flags 8, auxiliary 16, cycle 32, argument 32, argument 32} or an expected word")
    text.append(f"{(0x4848 << 48) | (FILE_PROGRAM << 40) | (PROGRAM_VERSION << 32) | len(lines):032x}")
    text += [f"{item:032x}" for item in lines]
    (folder / f"slice_{program.name}.prog.hex").write_text("\n".join(text) + "\n")


# Runs

def finish(program, cycle, windows, judge="model"):
    """Wait for every window's marker, read the registers and end the run."""
    program.wait_windows(cycle, windows)
    cycle = program.registers(cycle + SETTLE, judge=judge)
    program.end = cycle + 100
    return program


def build_workload(seed, revision="base"):
    """Slice 0's share of the top's workload: its keys, window ends and settings."""
    case, settings = gen_cases.case_workload(seed)
    program = Program("workload", 0, revision)
    program.figures = True
    program.notes = [f"run workload: slice 0's share of the top bench's workload, traffic seed {seed}"]
    program.top_traffic(case, 0)
    program.settings(SETTINGS_CYCLE, settings)
    return finish(program, case.windows * WINDOW + 100, case.windows)


def build_core_reset(seed, revision="base"):
    """The top's core_reset at slice 3, then two more resets that find the first cycle the slice reads ready,
    a third with keys from that cycle, and resets while keys, drops and writes are in flight."""
    case, after = gen_cases.case_core_reset(seed)
    level = 3
    program = Program("core_reset", level, revision)
    program.notes = [f"run core_reset: slice 3's share of the top bench's core_reset, traffic seed {seed}",
                     "then the keys after ready and resets in traffic"]
    program.top_traffic(case, 0)
    program.settings(SETTINGS_CYCLE, case.focus["first"])

    # Credits stop once window 1 is out, so that the sweep of window 2 is forced and keys of window 3 drop
    program.credit(2 * WINDOW + 4000, CREDIT_HOLD)
    program.step(2 * WINDOW + 4000, "credits held from the end of window 1")

    # Every writable register away from its reset value in the quiet end of window 2
    cycle = 3 * WINDOW - 11000
    program.step(cycle, "registers written in the quiet end of window 2")
    changes = [(addr, data) for phase, addr, data in case.config if phase == 1]
    if revision == "eco":
        changes += [(slice_register(level, STICKY_THRESHOLD), 0x2A), (slice_register(level, STICKY_DROP), 1)]
    cycle = program.settings(cycle, changes)
    program.kind(2, WINDOW_FREE)

    # Core reset with keys of window 4 flowing, as at the top
    program.step(case.reset_cycle, "core reset in window 4")
    release = program.reset(case.reset_cycle, case.params[gen_cases.PARAM_RESET_LENGTH], pre=300, required=2)
    program.credit(release, *PACED)
    program.poll(0)
    cycle = program.registers(release + 400)
    program.top_traffic(case, 1)
    program.settings(cycle, after)
    base = program.section.base
    program.wait_windows(base + case.windows * WINDOW + 100, program.section.first_window + case.windows)
    cycle = program.registers(base + case.windows * WINDOW + SETTLE)

    # A short reset with a poll on odd edges, then keys that fill sets 0 and 127
    release = program.reset(cycle + 2000, 40, pre=300)
    program.step(release, "poll on odd edges, keys into sets 0, 1, 126 and 127")
    program.poll(1)
    heavy = [set_prefix(index, 0x5A5A5 + index) for index in (127, 0, 126, 1)]
    last = program.round(program.section.base + 100, heavy, 1500)

    # Keys from the first cycle that reads ready, on the same prefixes, with every entry a candidate
    release = program.reset(last + 2000, SHORTEST_RESET, pre=400)
    program.step(release, "keys from the first cycle that the slice reads ready")
    program.write(release + 1, THRESHOLD, 1, first=True)
    program.read(release + 41, THRESHOLD)
    program.ready(heavy)
    base = program.section.base
    program.round(base + 10, heavy, 500)
    program.wait_windows(base + WINDOW + 100, program.section.first_window + 1)
    program.registers(base + WINDOW + SETTLE)

    # Resets while keys, drops and writes are in flight
    reset_episodes(program, random.Random(seed))
    base = program.section.base
    return finish(program, base + WINDOW + 100, program.section.first_window + 1)


def build_stalls(seed, revision="base"):
    """The top's stalls at slice 2, with the credits slowed and held over the sweep of window 2."""
    case, settings = gen_cases.case_stalls(seed)
    program = Program("stalls", 2, revision)
    program.notes = [f"run stalls: slice 2's share of the top bench's stalls, traffic seed {seed}",
                     "credits random and held over the sweep of window 2"]
    program.top_traffic(case, 0)
    cycle = program.settings(SETTINGS_CYCLE, settings)
    program.tally(cycle, 0)
    first, _ = program.counter_reads(cycle)
    start = 3 * WINDOW
    program.credit(start - 50, CREDIT_RANDOM, 4, 24)
    program.credit(start + 40, CREDIT_HOLD)
    program.credit(start + 2040, CREDIT_RANDOM, 4, 24)
    program.credit(start + 5000, *PACED)
    program.step(start + 40, "credits held over the sweep of window 2")
    program.kind(2, WINDOW_LOSSY)
    end = case.windows * WINDOW
    program.wait_windows(end + 100, case.windows)
    program.tally(end + SETTLE, 1)
    second, cycle = program.counter_reads(end + SETTLE)
    program.loss_check(cycle, first, 0, 1)
    for offset in (PREFIX_LEN, THRESHOLD, STATUS, EMITTED):
        program.read(cycle, offset)
        cycle += ACCESS_GAP
    program.end = cycle + 100
    return program


def build_long_stall(seed, revision="base"):
    """The top's long_stall at slice 1: credits held from window 3 into window 10."""
    case, settings = gen_cases.case_long_stall(seed)
    program = Program("long_stall", 1, revision)
    program.notes = [f"run long_stall: slice 1's share of the top bench's long_stall, traffic seed {seed}",
                     "credits held from the sweep of window 3 to the start of window 10"]
    program.top_traffic(case, 0)
    cycle = program.settings(SETTINGS_CYCLE, settings)
    program.tally(cycle, 0)
    first, _ = program.counter_reads(cycle)
    program.credit(3 * WINDOW + 3000, CREDIT_HOLD)
    program.credit(10 * WINDOW + 300, *PACED)
    program.step(3 * WINDOW + 3000, "credits held")
    program.step(10 * WINDOW + 300, "credits back")
    for window in range(3, 10):
        program.kind(window, WINDOW_LOSSY)

    # The sweep of window 3 waits on a full queue, then its marker waits after the forced clear
    program.read(4 * WINDOW + 3000, STATUS, judge="value", expect=0b011)
    program.read(10 * WINDOW - 300, STATUS, judge="value", expect=0b101)
    end = case.windows * WINDOW
    program.wait_windows(end + 100, case.windows)
    program.tally(end + SETTLE, 1)
    second, cycle = program.counter_reads(end + SETTLE)
    program.loss_check(cycle, first, 0, 1)

    # Window 11: many candidates. Its sweep is held and window 12 has no key, so that every candidate not
    # delivered is force-cleared at the warning of window 12's end and none is dropped
    rng = random.Random(seed)
    forced = end
    prefixes = [(rng.randrange(1, 224) << 24) | (rng.getrandbits(8) << 16) for _ in range(60)]
    program.round(cycle + 200, prefixes, 40)
    program.credit(forced + WINDOW - 200, CREDIT_HOLD)
    program.credit(forced + 2 * WINDOW + 100, *PACED)
    program.step(forced + WINDOW - 200, "credits held over the sweep of window 11, no keys in window 12")
    program.kind(case.windows, WINDOW_LOSSY)
    program.kind(case.windows + 1, WINDOW_LOSSY)
    windows = case.windows + 3
    program.wait_windows(forced + 2 * WINDOW + 2000, case.windows + 2)
    program.tally(forced + 2 * WINDOW + 3000, 2)
    _, cycle = program.counter_reads(forced + 2 * WINDOW + 3000)
    program.loss_check(cycle, second, 1, 2, forced_only=True)
    return finish(program, windows * WINDOW + 100, windows, judge="record")


def build_top_case(builder, name, level, seed, revision="base", closed=True):
    """A top-level case replayed at one slice with credits at the roll-up's slowest drain, closed with the
    register reads once its windows are reported."""
    case, settings = builder(seed)
    program = Program(name, level, revision)
    program.notes = [f"run {name}: slice {level}'s share of the top bench's {name}, traffic seed {seed}"]
    program.top_traffic(case, 0)
    program.settings(SETTINGS_CYCLE, settings)
    model = HhdModel()
    model.advance(0)
    for addr, data in settings:
        if addr == WINDOW_LEN:
            model.write(addr, data, 0)
    end = model.window_bounds(case.windows - 1)[1] + 1
    program.case = case
    if not closed:
        return program
    return finish(program, end + 100, case.windows)


# Distances between keys of one set in the window of forwarded keys, first and second gap
DISTANCES = [(2, 2), (2, 3), (3, 2), (3, 3), (2, 4), (4, 2), (3, 4), (4, 3), (4, 4), (2, 5), (5, 2), (3, 5),
             (5, 3)]
FORWARD_SETS = (10, 11, 12, 13)


def build_negative_discount(seed, revision="base"):
    """The top's negative_discount at slice 3, then a window of keys of one set two to five cycles apart on
    every way, each seeing the one before through a forward."""
    program = build_top_case(gen_cases.case_negative_discount, "negative_discount", 3, seed, revision, closed=False)
    program.notes.append("window 2: hits and misses of one set 2 to 5 cycles apart, on every way")
    rng = random.Random(seed)
    window_two = WINDOW + 358000
    program.wait_windows(window_two + 100, 2)
    program.model_write(WINDOW + 1000, WINDOW_LEN, WINDOW)
    program.foreign(WINDOW + 1000, WINDOW_LEN, WINDOW, write=True)
    program.write(window_two + 1000, THRESHOLD, 1)
    program.read(window_two + 1000 + ACCESS_GAP, THRESHOLD)
    program.kind(2, WINDOW_EXACT)
    cycle = window_two + 1200
    for index in FORWARD_SETS:
        ways = [set_prefix(index, tag) for tag in rng.sample(range(1, 1 << 24), 8)]
        for key in ways:
            program.key(cycle, key)
            cycle += 2
        cycle += 10
        for way in range(8):
            for gap_one, gap_two in DISTANCES:
                for pattern in ((way, way, way), (way, way ^ 1, way), (way, way, way ^ 2)):
                    program.key(cycle, ways[pattern[0]])
                    program.key(cycle + gap_one, ways[pattern[1]])
                    program.key(cycle + gap_one + gap_two, ways[pattern[2]])
                    cycle += gap_one + gap_two + 8

    # Misses: a new prefix replaces the least counted way and is hit again right behind
    index = 20
    ways = [set_prefix(index, tag) for tag in rng.sample(range(1, 1 << 24), 8)]
    for number, key in enumerate(ways):
        for _ in range(number + 1):
            program.key(cycle, key)
            cycle += 2
    cycle += 10
    for gap_one, gap_two in DISTANCES:
        newcomer = set_prefix(index, rng.randrange(1 << 24, 1 << 25))
        program.key(cycle, newcomer)
        program.key(cycle + gap_one, newcomer)
        program.key(cycle + gap_one + gap_two, newcomer)
        cycle += gap_one + gap_two + 8
    if cycle > window_two + WINDOW - 1000:
        raise ValueError("negative_discount: the forwarded keys do not fit window 2")
    return finish(program, window_two + WINDOW + 100, 3)


def build_last_key(seed, revision="base"):
    """The top's last_key at slice 3 with a window 1 of 2,920,000 cycles, in which the host's entry, in way
    6 of set 0, passes 2^20 keys, and six more prefixes of the set, in ways 0 to 5, pass 2^16."""
    case, settings = gen_cases.case_last_key(seed)
    level = 3
    program = Program("last_key", level, revision)
    program.notes = [f"run last_key: slice 3's share of the top bench's last_key, traffic seed {seed}",
                     f"window 1 of {LONG_WINDOW} cycles, the host past 2^20 keys in way 6, ways 0 to 5 past 2^16"]
    heavy = case.focus["host"]
    background, single = case.traffic.tables[0], case.traffic.tables[1]
    traffic = gen_cases.Traffic()
    traffic.seeds = dict(case.traffic.seeds)
    traffic.tables = [background, single]
    rng = random.Random(seed)

    # Window 1: six fillers of set 0 take ways 0 to 5, the host way 6, then its keys pass 2^20
    start = WINDOW
    fillers = [set_prefix(0, tag) for tag in rng.sample(range(1, 1 << 24), 6)]
    for number, key in enumerate(fillers):
        program.key(start + 1 + 2 * number, key)
    first_heavy = start + 13
    heavy_keys = HEAVY_KEYS - 2500
    traffic.segment(1, first_heavy, heavy_keys, mode=1)

    # The fillers pass 2^16 by less than the threshold, so that each way's heavy compare needs count bit 16
    cycle = program.round(traffic.end(-1) + 2, fillers, FILLER_KEYS - 1) + 2
    traffic.segment(0, cycle + 2, 5000, period=4)
    last = start + LONG_WINDOW - 1
    if last - 4 * 2499 <= traffic.end(-1):
        raise ValueError("last_key: the host's last keys do not fit window 1")
    traffic.segment(1, last - 4 * 2499, 2500, period=4, mode=1)

    # Windows 2 and 3 as at the top
    second = start + LONG_WINDOW
    others = []
    while len(others) < 6:
        host = rng.getrandbits(32)
        if prefix_hash(host) & 127 == 0 and host != heavy:
            others.append(host)
    program.key(second + 1, heavy)
    for number, host in enumerate(others):
        program.key(second + 3 + 2 * number, host)
    traffic.segment(0, second + 101, 5000, period=4)
    third = second + WINDOW
    for number in range(10):
        program.key(third + 1000 + 6 * number, heavy)
    traffic.segment(0, third + 2001, 5000, period=4)
    program.traffic = traffic
    program.phase_base[0] = 0

    program.model_write(200, WINDOW_LEN, LONG_WINDOW)
    program.foreign(200, WINDOW_LEN, LONG_WINDOW, write=True)
    program.model_write(start + 200, WINDOW_LEN, WINDOW)
    program.settings(300, settings)
    program.heavy = heavy
    return finish(program, third + WINDOW + 100, 4)


LONG_WINDOW = 2920000
HEAVY_KEYS = (1 << 20) + 100
FILLER_KEYS = (1 << 16) + 200


def build_bus_and_registers(seed, revision="base"):
    """Every register of the slice at each strap: reset values, read-back, clamps, unlisted offsets and
    accesses to every other range, which get no answer."""
    rng = random.Random(seed)
    program = Program("bus_and_registers", 0, revision)
    program.notes = [f"run bus_and_registers: the slice's registers at straps 0 to 3, seed {seed}"]
    eco = revision == "eco"
    cycle = None
    for strap in range(4):
        if strap > 0:
            release = program.reset(cycle + 100, 40, strap=strap)
        else:
            release = program.section.release
        program.step(release + 1, f"strap {strap}")
        program.read(release + 1, PREFIX_LEN, first=True)
        cycle = program.registers(release + 200, sticky=False)
        program.read(cycle, STATUS, judge="value", expect=1)
        cycle += ACCESS_GAP
        own = 0x200 + 0x80 * strap

        # Writes and read-back, with the clamps and widths of each register
        values = {
            PREFIX_LEN: [0, 1, 7, 31, 32, 33, 0x3F, 0x40, 0x100, 0x80000010, 0xFFFFFFFF, 0x20, 8 * (strap + 1)],
            THRESHOLD: [0, 1, 0xFFFFFF, 0xFFFFFFFF, 0x01000000, 0xA5A5A5A5, 0x5A5A5A, 4096],
            EMITTED: [0xFFFFFFFF, 0, 0x5A5A5A5A, 0xA5A5A5A5, 1, 0x80000000, 0],
            EMIT_DROPS: [0xFFFFFFFF, 0x5A5A5A5A, 0xA5A5A5A5, 0],
            FORCED_CLEARS: [0xFFFFFFFF, 0x5A5A5A5A, 0xA5A5A5A5, 0],
        }
        if eco:
            values[STICKY_THRESHOLD] = [0xFFFFFFC5, 0x40, 0x3F, 1, 0x21, 0]
            values[STICKY_DROP] = [1, 0, 0xFFFFFFFE, 3, 0]
        for offset, items in values.items():
            for data in items:
                program.write(cycle, offset, data)
                program.read(cycle + ACCESS_GAP, offset)
                cycle += 2 * ACCESS_GAP
        program.write(cycle, STATUS, 0xFFFFFFFF)
        program.read(cycle + ACCESS_GAP, STATUS, judge="value", expect=1)
        cycle += 2 * ACCESS_GAP

        # Unlisted offsets read 0 and keep nothing; in the base revision 0x06 and 0x07 are only read
        unlisted = [0x08, 0x09, 0x0F, 0x10, 0x20, 0x40, 0x7F] + rng.sample(range(0x0A, 0x7F), 3)
        for offset in unlisted:
            program.write(cycle, offset, 0xFFFFFFFF)
            program.read(cycle + ACCESS_GAP, offset)
            cycle += 2 * ACCESS_GAP
        if not eco:
            for offset in STICKY_OFFSETS:
                program.read(cycle, offset)
                cycle += ACCESS_GAP

        # Settings to keep, then accesses to every other range, none of which may answer or change them
        program.write(cycle, PREFIX_LEN, 13 + strap)
        program.write(cycle + ACCESS_GAP, THRESHOLD, 0x1234 + strap)
        cycle += 2 * ACCESS_GAP
        foreign = [0x000, 0x001, 0x002, 0x07F, 0x080, 0x081, 0x0FF, 0x100, 0x180, 0x1FF]
        for other in range(4):
            if other != strap:
                foreign += [0x200 + 0x80 * other + offset for offset in (PREFIX_LEN, THRESHOLD, EMITTED, 0x7F)]
        foreign += [(own ^ bit) | offset for bit in (0x80, 0x100, 0x200) for offset in (PREFIX_LEN, THRESHOLD)]
        for address in foreign:
            program.foreign(cycle, address & 0x3FF, rng.getrandbits(32), write=True)
            cycle += FOREIGN_GAP
            program.foreign(cycle, address & 0x3FF)
            cycle += FOREIGN_GAP
        program.read(cycle, PREFIX_LEN)
        program.read(cycle + ACCESS_GAP, THRESHOLD)
        cycle += 2 * ACCESS_GAP

        # The revision's identification sequence
        program.write(cycle, STICKY_DROP, 1)
        program.read(cycle + ACCESS_GAP, STICKY_DROP, judge="value", expect=1 if eco else 0)
        program.write(cycle + 2 * ACCESS_GAP, STICKY_DROP, 0)
        program.read(cycle + 3 * ACCESS_GAP, STICKY_DROP, judge="value", expect=0)
        cycle += 4 * ACCESS_GAP
    program.end = cycle + 100
    return program


# Sets of reset_in_traffic
HEAVY_SETS = (0, 1, 2, 3)
CROWD_SETS = tuple(range(40, 64))
DROP_SETS = tuple(range(44, 64))
LIGHT_SETS = tuple(range(64, 128))
EPISODES = [(300, 0, 36), (300, 1, 35), (300, 2, 40), (300, 3, 36)]


def reset_episodes(program, rng):
    """Core resets of 35 to 40 cycles while keys, candidate drops and register writes are in flight, each
    followed by a window whose candidates and marker show what the reset left in the table. The current
    section's window 0 already holds its keys; THRESHOLD stands at 1."""
    tags = rng.sample(range(1, 1 << 24), 4000)
    heavy = [set_prefix(index, tags.pop()) for index in HEAVY_SETS]
    crowd = [set_prefix(index, tags.pop()) for index in CROWD_SETS for _ in range(8)]
    light = [set_prefix(rng.choice(LIGHT_SETS), tags.pop()) for _ in range(40)]
    fresh = {index: tags.pop() for index in DROP_SETS}
    for number, (delay, phase, length) in enumerate(EPISODES):
        base = program.section.base
        program.round(base + WINDOW + 2, heavy + crowd, 30)

        # Window 2: sweep of window 1 held, heavy keys on the swept sets, fresh prefixes dropping stale ones
        program.credit(base + 2 * WINDOW - 100, CREDIT_HOLD)
        start = base + 2 * WINDOW + 2
        reset_at = base + 2 * WINDOW + delay + phase
        keys = []
        for index in range((reset_at - 1 - start) // 2 + 1):
            if index % 2 == 0:
                keys.append(heavy[(index // 2) % len(heavy)])
            else:
                drop_set = DROP_SETS[(index // 2) % len(DROP_SETS)]
                keys.append(set_prefix(drop_set, fresh[drop_set] + index))
        program.round(start, keys, 1)
        program.step(start, f"reset of {length} cycles in traffic, key phase {phase}")
        program.write(reset_at - 2, THRESHOLD, 0x777, cut=True)
        program.write(reset_at, EMITTED, 0x1234 + number, cut=True)
        release = program.reset(reset_at, length, required=1)
        program.credit(release, *PACED)

        # The registers at their reset values although writes were in flight, then every entry a candidate
        program.read(release + 1, THRESHOLD, first=True)
        program.read(release + 41, EMITTED)
        program.read(release + 81, PREFIX_LEN)
        program.write(release + 121, THRESHOLD, 1)
        program.read(release + 161, THRESHOLD)
        program.round(program.section.base + 2, light, 50)


PREFIX_LENGTHS = list(range(0, 32, 2)) + [0x40]


def build_prefix_lengths(seed, revision="base"):
    """Every even prefix length, and a value above 32, each in a window of its own: keys that differ from
    one base key in a single bit, so that each bit must be kept or dropped as the length says."""
    rng = random.Random(seed)
    level = 1
    program = Program("prefix_lengths", level, revision)
    program.notes = [f"run prefix_lengths: prefix lengths 0 to 32 at slice 1, seed {seed}"]
    program.write(SETTINGS_CYCLE, THRESHOLD, 1)
    program.read(SETTINGS_CYCLE + ACCESS_GAP, THRESHOLD)
    for window, length in enumerate(PREFIX_LENGTHS, start=1):
        start = window * WINDOW

        # The length changes once the previous window's marker is out and before any key of this window
        program.wait_windows(start + 900, window)
        program.write(start + 1000, PREFIX_LEN, length)
        program.read(start + 1000 + ACCESS_GAP, PREFIX_LEN)
        program.kind(window, WINDOW_EXACT)
        base_key = rng.getrandbits(32)
        keys = [base_key] * 50
        for bit in range(32):
            keys += [base_key ^ (1 << bit)] * (bit + 2)
        rng.shuffle(keys)
        program.round(start + 1200, keys, 1)
    windows = len(PREFIX_LENGTHS) + 1
    return finish(program, windows * WINDOW + 100, windows)


def build_sticky_registers(seed):
    """The top's sticky_registers at slice 2: sticky settings written while keys flow, then a core reset."""
    case, settings, timed = gen_eco_cases.case_sticky_registers(seed)
    level = 2
    program = Program("sticky_registers", level, "eco")
    program.notes = [f"run sticky_registers: slice 2's share of the top bench's sticky_registers, traffic seed {seed}"]
    program.top_traffic(case, 0)
    program.settings(SETTINGS_CYCLE, settings)
    for cycle, (addr, data) in timed:
        if addr >= 0x200 and (addr - 0x200) // 0x80 == level:
            program.write(cycle, (addr - 0x200) % 0x80, data)
            program.read(cycle + ACCESS_GAP, (addr - 0x200) % 0x80)
        else:
            program.foreign(cycle, addr, data, write=True)
    end = case.windows * WINDOW
    program.wait_windows(end + 100, case.windows)
    cycle = program.registers(end + SETTLE)

    # After a core reset the first access reads the threshold, the next the flag, both 0
    release = program.reset(cycle + 100, 40, required=case.windows)
    program.read(release + 1, STICKY_THRESHOLD, first=True)
    program.read(release + 41, STICKY_DROP)
    cycle = program.registers(release + 81)
    program.write(cycle, STICKY_THRESHOLD, 9)
    program.write(cycle + ACCESS_GAP, STICKY_DROP, 1)
    program.read(cycle + 2 * ACCESS_GAP, STICKY_THRESHOLD)
    program.read(cycle + 3 * ACCESS_GAP, STICKY_DROP)
    program.end = cycle + 4 * ACCESS_GAP + 100
    return program


# Properties each run depends on, so that a changed model or seed cannot quietly weaken it

def window_records(program):
    """(global window, section, record) of every closed window."""
    return [(section.first_window + record.number, section, record) for section in program.sections
            for record in section.records]


def verify(program):
    problems = []
    found = {window: (section, record) for window, section, record in window_records(program)}

    def candidates(window):
        section, record = found[window]
        return record.candidates[section.level]

    name = program.name
    if name == "workload" and not all(candidates(window) for window in (1, 2, 3)):
        problems.append("a traffic window of slice 0 has no candidate")
    if name == "core_reset":
        ready = program.sections[3]
        counts = sorted(count for _, count, _ in candidates(ready.first_window))
        if counts != [501] * 4:
            problems.append(f"the keys after ready do not give four entries of 501: {counts}")
        if not ready.ready_keys or len(candidates(1)) < 20:
            problems.append("no keys after ready, or window 1 before the reset is light")
    if name == "stalls" and len(candidates(2)) < 4 + 16 + 1:
        problems.append("window 2 has too few candidates to fill the queue under the held credits")
    if name == "long_stall":
        for window in range(3, 9):
            if len(candidates(window)) < 4 + 16 + 1:
                problems.append(f"window {window} does not fill the queue and the credits")
    if name == "stale_flood" and len(candidates(1)) != 1024:
        problems.append(f"window 1 has {len(candidates(1))} candidates, not 1,024")
    if name == "last_key":
        counts = [count for prefix, count, _ in candidates(1) if prefix == program.heavy]
        if counts != [HEAVY_KEYS + 1 - 1] and counts != [HEAVY_KEYS]:
            problems.append(f"the host counts {counts} in window 1, not {HEAVY_KEYS}")
        if counts and counts[0] <= 1 << 20:
            problems.append("the host does not pass 2^20 keys")
        threshold = [data for addr, data in gen_cases.standard_settings([1000] * 4, 500)
                     if addr == slice_register(3, THRESHOLD)][0]
        big = [count for prefix, count, _ in candidates(1) if prefix_hash(prefix) & 127 == 0 and prefix != program.heavy
               and count >= 1 << 16]
        if len(big) != 6 or any(count - (1 << 16) >= threshold for count in big):
            problems.append(f"set 0 does not end window 1 with six ways just past 2^16: {sorted(big)}")
        check = HhdModel()
        for cycle, key in program.all_keys():
            if cycle > WINDOW + 13:
                break
            check.offer_key(cycle, key)
        entry = check.entry(3, program.heavy)
        if entry is None or entry[0] != 6:
            problems.append(f"the host's entry is not in way 6: {entry}")
    if name == "overrun_regions" and len(candidates(1)) < 200:
        problems.append("window 1 has fewer than 200 candidates")
    if name == "core_reset":
        for section in program.sections[3:-1]:
            window = section.first_window + 1
            if len(candidates(window)) < 4 + 8 * len(CROWD_SETS):
                problems.append(f"window {window} does not hold every heavy and crowded prefix")
        for section in program.sections[4:]:
            if len(candidates(section.first_window)) != 40:
                problems.append(f"window {section.first_window} does not hold the 40 light prefixes")
    if name == "prefix_lengths":
        for window, length in enumerate(PREFIX_LENGTHS, start=1):
            kept = min(length, 32)
            wanted = 1 + kept
            if len(candidates(window)) != wanted:
                problems.append(f"window {window} at length {length} has {len(candidates(window))} prefixes, "
                                f"not {wanted}")
    if name == "sticky_registers":
        for window in range(3):
            section, record = found[window]
            if section.kinds.get(record.number, WINDOW_EXACT) != WINDOW_EXACT:
                problems.append(f"window {window} is left free")
    return problems


BUILDERS = {
    "workload": build_workload,
    "core_reset": build_core_reset,
    "stalls": build_stalls,
    "long_stall": build_long_stall,
    "stale_flood": lambda seed, revision="base": build_top_case(gen_cases.case_stale_flood, "stale_flood", 3,
                                                                seed, revision),
    "negative_discount": build_negative_discount,
    "last_key": build_last_key,
    "overrun_regions": lambda seed, revision="base": build_top_case(gen_cases.case_overrun_regions,
                                                                    "overrun_regions", 3, seed, revision),
    "bus_and_registers": build_bus_and_registers,
    "prefix_lengths": build_prefix_lengths,
}

# Runs whose expected results differ in the ECO revision, and the revision's own run
ECO_COPIES = ("core_reset", "bus_and_registers")


def generate(name, program, folder):
    keys = run_model(program)
    lines = program_lines(program, keys)
    problems = verify(program)
    windows = window_records(program)
    kinds = [section.kinds.get(record.number, WINDOW_EXACT) for _, section, record in windows]
    print(f"gen_slice_cases:   {len(keys)} keys, {len(windows)} windows ({kinds.count(WINDOW_LOSSY)} lossy, "
          f"{kinds.count(WINDOW_FREE)} free), "
          f"{sum(len(record.candidates[section.level]) for _, section, record in windows)} candidates, "
          f"{len(program.accesses)} accesses, {len(lines)} lines, {program.end + PRE_WINDOW + 20} cycles")
    for problem in problems:
        print(f"gen_slice_cases:   PROBLEM {problem}")
    write_program(folder, program, lines)
    return not problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the level slice testbench's programs")
    parser.add_argument("--seed", type=int, default=1, help="seed of the traffic choices")
    parser.add_argument("--only", help="write one run")
    arguments = parser.parse_args(argv)
    ECO_OUTPUT.mkdir(parents=True, exist_ok=True)
    passed = True
    for name, builder in BUILDERS.items():
        if arguments.only and arguments.only != name:
            continue
        print(f"gen_slice_cases: {name}", flush=True)
        passed = generate(name, builder(arguments.seed), OUTPUT) and passed
        if name in ECO_COPIES:
            print(f"gen_slice_cases: {name}, ECO revision", flush=True)
            passed = generate(name, builder(arguments.seed, "eco"), ECO_OUTPUT) and passed
    if not arguments.only or arguments.only == "sticky_registers":
        print("gen_slice_cases: sticky_registers, ECO revision", flush=True)
        passed = generate("sticky_registers", build_sticky_registers(arguments.seed), ECO_OUTPUT) and passed
    if not passed:
        print("gen_slice_cases: some runs lack the property they test")
        return 1
    print("gen_slice_cases: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
