#!/usr/bin/env python3
"""Power of a sign-off run by cause

A macro's internal power in power/instances.tsv holds its clock pins and its data pins together.
Each clock pin is charged its Liberty energy per edge times the edges that the power session
annotated from the workload, and the rest is the macro's other power. The rows must add up to
the run's power_mw within 0.01 mW, or the script exits with 1.
"""

import argparse
import gzip
import hashlib
import json
import math
import os
import re
import sys

TOLERANCE_MW = 0.01
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
CAUSES = (
    ("macro_clock", "Macro clock pins"),
    ("macro_fixed", "Fixed macro power (specification)"),
    ("macro_other", "Other macro power (data pins, leakage)"),
    ("registers", "Registers"),
    ("clock_tree", "Clock tree (buffers, inverters, clock gates)"),
    ("logic", "Other logic"),
    ("leakage", "Standard-cell leakage"),
)
MACRO_CAUSES = ("macro_clock", "macro_fixed", "macro_other")


class Fail(Exception):
    pass


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def need(path, what):
    if not os.path.isfile(path):
        raise Fail(f"{what} is missing: {path}")
    return path


def read_text(path, what):
    need(path, what)
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", errors="replace") as stream:
            return stream.read()
    except OSError as error:
        raise Fail(f"{what} cannot be read: {path}: {error}")


# ---------------------------------------------------------------------------------------
# Liberty

_LIB_TOKEN = re.compile(r'(?P<skip>(?:\s|/\*.*?\*/|//[^\n]*|\\[ \t]*\r?\n)+)|(?P<string>"(?:[^"\\]|\\.)*")'
                        r'|(?P<punct>[{}();:,])|(?P<word>[^\s{}();:,"]+)', re.S)
_LIB_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', re.M)
_cell_names = {}


def liberty_cell_names(path):
    """The names of the cells that a Liberty file defines (read once per file)."""
    if path not in _cell_names:
        _cell_names[path] = set(_LIB_CELL.findall(read_text(path, "Liberty file")))
        if not _cell_names[path]:
            raise Fail(f"the Liberty file defines no cell: {path}")
    return _cell_names[path]


def parse_liberty(path):
    """A Liberty file as nested groups: {"type", "args", "attrs", "groups"}."""
    text = read_text(path, "Liberty file")
    tokens = []
    newline = True
    for match in _LIB_TOKEN.finditer(text):
        if match.lastgroup == "skip":
            newline = newline or "\n" in match.group()
            continue
        tokens.append((match.lastgroup, match.group(), newline))
        newline = False

    def value(token):
        return token[1][1:-1] if token[0] == "string" else token[1]

    root = {"type": "", "args": [], "attrs": {}, "groups": []}
    stack, i, count = [root], 0, len(tokens)
    try:
        while i < count:
            kind, text_, _ = tokens[i]
            if text_ == "}":
                stack.pop()
                if not stack:
                    raise IndexError
                i += 1
            elif text_ == ";":
                i += 1
            elif kind in ("word", "string") and tokens[i + 1][1] == ":":
                j, values = i + 2, []
                while j < count and tokens[j][1] not in (";", "}") and not (values and tokens[j][2]):
                    values.append(value(tokens[j]))
                    j += 1
                stack[-1]["attrs"][value(tokens[i])] = " ".join(values)
                i = j + 1 if j < count and tokens[j][1] == ";" else j
            elif kind in ("word", "string") and tokens[i + 1][1] == "(":
                j, args = i + 2, []
                while tokens[j][1] != ")":
                    if tokens[j][1] != ",":
                        args.append(value(tokens[j]))
                    j += 1
                j += 1
                if j < count and tokens[j][1] == "{":
                    node = {"type": value(tokens[i]), "args": args, "attrs": {}, "groups": []}
                    stack[-1]["groups"].append(node)
                    stack.append(node)
                    i = j + 1
                else:
                    stack[-1]["attrs"].setdefault(value(tokens[i]), []).append(args)
                    i = j + 1 if j < count and tokens[j][1] == ";" else j
            else:
                raise IndexError
    except IndexError:
        raise Fail(f"the Liberty file cannot be read near token {i} ({tokens[min(i, count - 1)][1]!r}): {path}")
    if len(stack) != 1:
        raise Fail(f"the Liberty file ends inside a group: {path}")
    return root


def _scale(text, units, what, path):
    match = re.fullmatch(r"\s*([\d.eE+-]+)\s*([a-zA-Z]+)\s*", text or "")
    if not match or match[2].lower() not in units:
        raise Fail(f"the Liberty file's {what} ({text!r}) is not one this script knows: {path}")
    return float(match[1]) * units[match[2].lower()]


def macro_clock_pins(path, cell_name):
    """[(pin, joules per edge, words)] for each clock pin of the cell that carries internal power."""
    library = next((group for group in parse_liberty(path)["groups"] if group["type"] == "library"), None)
    if library is None:
        raise Fail(f"no library group in {path}")
    cap = library["attrs"].get("capacitive_load_unit")
    if not isinstance(cap, list) or len(cap[0]) != 2:
        raise Fail(f"the Liberty file states no capacitive_load_unit: {path}")
    farads = _scale(" ".join(cap[0]), {"pf": 1e-12, "ff": 1e-15, "nf": 1e-9}, "capacitive_load_unit", path)
    volts = _scale(library["attrs"].get("voltage_unit"), {"v": 1.0, "mv": 1e-3}, "voltage_unit", path)
    joule = farads * volts * volts  # OpenSTA's energy unit: capacitance times voltage squared
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["args"] == [cell_name]]
    if len(cells) != 1:
        raise Fail(f"{path} defines the cell {cell_name} {len(cells)} times")
    cell = cells[0]
    if any(group["type"] == "internal_power" for group in cell["groups"]):
        raise Fail(f"{cell_name} has internal_power at the cell level, which this script does not take apart: {path}")
    pins = []

    def walk(groups):
        for group in groups:
            if group["type"] in ("pin", "bus", "bundle"):
                yield group
                yield from walk(group["groups"])

    for pin in walk(cell["groups"]):
        powers = [group for group in pin["groups"] if group["type"] == "internal_power"]
        if pin["attrs"].get("clock") != "true" or not powers:
            continue
        if pin["type"] != "pin" or len(pin["args"]) != 1:
            raise Fail(f"{cell_name}: the clock {pin['type']} {pin['args']} is not a single pin: {path}")
        energy = 0.0
        for power in powers:
            if "when" in power["attrs"]:
                raise Fail(f"{cell_name}/{pin['args'][0]}: internal power under a when condition needs the state's "
                           f"probability, which this script does not know: {path}")
            edge = {}
            for table in power["groups"]:
                if table["type"] not in ("rise_power", "fall_power", "power"):
                    continue
                rows = table["attrs"].get("values")
                if not isinstance(rows, list):
                    raise Fail(f"{cell_name}/{pin['args'][0]} {table['type']} has no values: {path}")
                numbers = [float(number) for row in rows[0] for number in row.replace(",", " ").split()]
                if not numbers or max(numbers) - min(numbers) > 1e-9 * max(abs(number) for number in numbers):
                    raise Fail(f"{cell_name}/{pin['args'][0]} {table['type']} depends on the slew or load "
                               f"({numbers}); this script cannot know the slew the timer used: {path}")
                edge[table["type"]] = numbers[0]
            if "power" in edge:
                edge["rise_power"] = edge["fall_power"] = edge["power"]
            if not edge:
                raise Fail(f"{cell_name}/{pin['args'][0]}: an internal_power group without a table: {path}")
            # A missing edge's table counts as 0 in OpenSTA's mean of the two.
            energy += (edge.get("rise_power", 0.0) + edge.get("fall_power", 0.0)) / 2 * joule
        words = ", ".join(f"{name} {edge[name] * joule * 1e12:.4g} pJ" for name in ("rise_power", "fall_power") if name in edge)
        pins.append((pin["args"][0], energy, words))
    return pins


# ---------------------------------------------------------------------------------------
# The run folder

def tcl_value(text, name, what):
    match = re.search(r'^set ::so::%s "([^"]*)"$' % re.escape(name), text, re.M)
    if not match:
        raise Fail(f"{what} sets no ::so::{name}")
    return match[1]


def read_report(run):
    path = need(os.path.join(run, "report.json"), "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Fail(f"report.json cannot be read: {path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Fail(f"report.json has no figures: {path}")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Fail(f"report.json has no figure {', '.join(missing)}: {path}")
    power = (report.get("checks") or {}).get("power") or {}
    if power.get("status") != "pass":
        raise Fail(f"the run's power check did not pass (status {power.get('status')!r}): {path}")
    return report


def read_activity(path, wanted):
    """{pin name: edges per second} for the wanted pins, from the activity that the power session sourced."""
    text = read_text(path, "activity file")
    if "string map {\\\\ {} / .}" not in text:
        raise Fail(f"the activity file does not name pins as this script expects (hierarchy '.', no backslashes): {path}")
    found = {}
    for match in re.finditer(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', text, re.M):
        name = match[1].replace("\\", "")  # the names hold no backslash of their own (string map above)
        if name in wanted:
            found[name] = float(match[2])
    if missing := sorted(set(wanted) - found.keys()):
        raise Fail(f"the activity file gives no activity for {len(missing)} macro clock pins, e.g. {missing[0]}: {path}")
    return found


def def_clock_instances(path):
    """Instances with a pin on a net that the DEF marks USE CLOCK."""
    instances, in_nets, head, connections, clock = set(), False, False, [], False
    need(path, "DEF")
    with open(path, errors="replace") as stream:
        for line in stream:
            text = line.strip()
            if not in_nets:
                in_nets = text.startswith("NETS ")
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                head, connections, clock = True, [], False
                words = text[2:].split(None, 1)
                text = words[1] if len(words) > 1 else ""
            if head:
                before, plus, _ = text.partition("+")
                connections.extend(re.findall(r"\(\s*(\S+)\s+\S+\s*\)", before))
                head = not plus and not text.endswith(";")
            if "+ USE CLOCK" in text:
                clock = True
            if text.endswith(";") and clock:
                instances.update(name.replace("\\", "") for name in connections if name != "PIN")
                clock = False
    if not in_nets:
        raise Fail(f"the DEF has no NETS section: {path}")
    return instances


def analyse(run, macro_mw, partitions, def_path=None):
    """The run's power by cause: a dict with rows, derivations and checks."""
    run = os.path.abspath(run)
    if not os.path.isdir(run):
        raise Fail(f"the run folder is missing: {run}")
    report = read_report(run)
    figures = report["figures"]
    name = report.get("name") or os.path.basename(run)
    if figures.get("pad_power_mw"):
        raise Fail(f"the run has pads ({figures['pad_power_mw']:.4g} mW), which this script does not break down")
    power = os.path.join(run, "power")
    script = read_text(os.path.join(power, "power.tcl"), "power/power.tcl")
    log = read_text(os.path.join(power, "power.log"), "power/power.log")
    if "SCRIPT FINISHED" not in log or re.search(r"^(Error|NO LIBERTY)", log, re.M):
        raise Fail(f"the power session did not finish cleanly; see {os.path.join(power, 'power.log')}")
    origin = os.path.dirname(tcl_value(script, "here", "power/power.tcl"))

    def local(path):  # the run folder may have moved since the session ran
        return run + path[len(origin):] if path.startswith(origin + "/") else path

    libs = [local(path) for path in re.findall(r'"([^"]+)"', (re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
                                                            or [None, ""])[1])]
    if not libs:
        raise Fail("power/power.tcl names no Liberty files")
    macro_libs = [path for path in libs if os.path.dirname(path) == power and re.fullmatch(r"macro\d+\.lib", os.path.basename(path))]
    cell_libs = [path for path in libs if path not in macro_libs]
    activity_path = local(tcl_value(script, "annotate", "power/power.tcl"))

    # Instances
    path = os.path.join(power, "instances.tsv")
    rows = read_text(path, "power/instances.tsv").splitlines()
    header = rows[0].split("\t") if rows else []
    if missing := [column for column in COLUMNS if column not in header]:
        raise Fail(f"power/instances.tsv has no column {', '.join(missing)} (header: {' '.join(header)}): {path}")
    index = [header.index(column) for column in COLUMNS]
    instances = {}
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != len(header):
            raise Fail(f"power/instances.tsv line {number} has {len(fields)} fields, not {len(header)}: {path}")
        instance, cell, *watts = (fields[i] for i in index)
        try:
            watts = [float(value) for value in watts]
        except ValueError:
            raise Fail(f"power/instances.tsv line {number} has a figure that is not a number: {row!r}")
        if not math.isfinite(sum(watts)):
            raise Fail(f"power/instances.tsv line {number} has a figure that is not finite: {row!r}")
        if abs(sum(watts[:3]) - watts[3]) > 1e-6 * abs(watts[3]) + 1e-12:
            raise Fail(f"power/instances.tsv line {number}: internal + switching + leakage is not total_w: {row!r}")
        if instance in instances:
            raise Fail(f"power/instances.tsv names {instance} twice")
        instances[instance] = (cell, *watts)
    if not instances:
        raise Fail(f"power/instances.tsv has no instance: {path}")

    # The sign-off's groups
    clocks_log = read_text(os.path.join(power, "clocks.log"), "power/clocks.log")
    if "SCRIPT FINISHED" not in clocks_log:
        raise Fail("power/clocks.log did not finish")
    group_of = {}
    for group, instance in re.findall(r"^GROUP (\w+) (\S+)$", clocks_log, re.M):
        group_of[instance] = group  # later lines win, as in the sign-off
    if not group_of:
        raise Fail("power/clocks.log lists no GROUP line")
    if stray := sorted(set(group_of) - instances.keys()):
        raise Fail(f"power/clocks.log groups {len(stray)} instances that instances.tsv lacks, e.g. {stray[0]}")

    # Cells
    macro_cells, cell_names = {}, set()
    for lib in macro_libs:
        for cell in liberty_cell_names(lib):
            macro_cells.setdefault(cell, lib)
    for lib in cell_libs:
        cell_names |= liberty_cell_names(lib)
    used = {}
    for instance, (cell, *_) in instances.items():
        used.setdefault(cell, []).append(instance)
    # The layout the power session read: its masters, and its netlist without the cells that have no signal pin
    export = read_text(os.path.join(run, "layout", "export.log"), "layout/export.log")
    masters = {name: (kind, int(count)) for name, kind, count in re.findall(r"^MASTER (\S+) (\S+) (\d+) \S+$", export, re.M)}
    if not masters:
        raise Fail("layout/export.log lists no MASTER line")
    netlist = read_text(os.path.join(run, "layout", "final.v"), "layout/final.v")
    physical = {}
    for cell in sorted(cell for cell in used if cell not in macro_cells and cell not in cell_names):
        powered = [instance for instance in used[cell] if any(instances[instance][1:])]
        if cell not in masters:
            raise Fail(f"{plural(len(used[cell]), 'instance')} of {cell} (e.g. {used[cell][0]}) cannot be classified: no Liberty file "
                       f"that the power session read defines the cell, and the layout has no such master")
        if re.search(r"^\s*%s\s" % re.escape(cell), netlist, re.M) or powered:
            raise Fail(f"{plural(len(used[cell]), 'instance')} of {cell} (e.g. {(powered or used[cell])[0]}) cannot be classified: no "
                       f"Liberty file that the power session read defines the cell, yet it has signal pins or power")
        physical[cell] = masters[cell][0]
    if counted := sorted(cell for cell in used.keys() | masters.keys() if len(used.get(cell, ())) != masters.get(cell, ("", 0))[1]):
        raise Fail(f"instances.tsv and the layout (layout/export.log) differ in the instances of {counted[0]}: "
                   f"{len(used.get(counted[0], ()))} and {masters.get(counted[0], ('', 0))[1]}")

    # Partitions: counted with their own runs, as the sign-off notes
    notes = {cell: figure for cell, figure in re.findall(r"^each (\S+) counts with the (\S+) mW of its own run$",
                                                         "\n".join((report["checks"]["power"].get("notes") or [])), re.M)}
    block = {}
    for cell in sorted(set(notes) | (set(partitions) & used.keys())):
        if cell not in partitions:
            raise Fail(f"the sign-off counted each {cell} with the {notes[cell]} mW of its own run; give that run with "
                       f"--partition {cell}=RUN_FOLDER")
        if cell not in macro_cells or cell not in used:
            raise Fail(f"--partition {cell}: the run has no macro instance of {cell}")
        part = partitions[cell]
        if cell not in notes:
            raise Fail(f"--partition {cell}: the sign-off did not count {cell} with a run of its own (no note)")
        if format(part["power_mw"], ".4g") != notes[cell]:
            raise Fail(f"--partition {cell}: its run {part['run']} has {part['power_mw']:.4g} mW, but the sign-off counted "
                       f"each {cell} with {notes[cell]} mW; that is not the run it used")
        block[cell] = part

    # Hard macros: their clock pins from the Liberty and the activity
    hard = sorted(cell for cell in used if cell in macro_cells and cell not in block)
    clock_pins = {cell: macro_clock_pins(macro_cells[cell], cell) for cell in hard}
    wanted = {f"{instance.replace('/', '.')}.{pin}": (instance, energy)
              for cell in hard for instance in used[cell] for pin, energy, _ in clock_pins[cell]}
    density = read_activity(activity_path, wanted) if wanted else {}
    clock_w = {}
    for key, (instance, energy) in wanted.items():
        clock_w[instance] = clock_w.get(instance, 0.0) + energy * density[key]
    for instance, watts in clock_w.items():
        if watts > instances[instance][1] * (1 + 1e-6) + 1e-12:
            raise Fail(f"{instance}: its clock pins' {watts * 1e3:.4f} mW exceed its internal power "
                       f"{instances[instance][1] * 1e3:.4f} mW in instances.tsv; the Liberty or activity is not the one used")

    # Sum by cause
    causes = {key: 0.0 for key, _ in CAUSES}
    parts = {}
    groups = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0, "macro": 0.0}
    kinds = [0.0, 0.0, 0.0]
    counts = {"registers": 0, "clock_tree": 0, "logic": 0, "physical": 0}
    for instance, (cell, internal, switching, leakage, total) in instances.items():
        kinds = [kinds[0] + internal, kinds[1] + switching, kinds[2] + leakage]
        if cell in block:
            parts[instance] = (cell, block[cell]["power_mw"])
            groups["macro"] += total
        elif cell in macro_cells:
            clock = clock_w.get(instance, 0.0)
            causes["macro_clock"] += clock
            causes["macro_other"] += total - clock
            groups["macro"] += total
        elif cell in physical:
            counts["physical"] += 1
        else:
            group = group_of.get(instance, "combinational")
            key = {"clock": "clock_tree", "sequential": "registers"}.get(group, "logic")
            causes[key] += internal + switching
            causes["leakage"] += leakage
            counts[key] += 1
            groups[group if group in groups else "combinational"] += total
    fixed = {cell: (len(used[cell]), macro_mw[cell]) for cell in hard if cell in macro_mw}
    causes = {key: watts * 1e3 for key, watts in causes.items()}
    causes["macro_fixed"] = sum(count * mw for count, mw in fixed.values())
    groups = {key: watts * 1e3 for key, watts in groups.items()}
    groups["macro"] += causes["macro_fixed"] + sum(mw for _, mw in parts.values())
    kinds = [watts * 1e3 for watts in kinds]

    # Rows and how each was made
    rows, how = [], {}
    pin_names = sorted({pin for cell in hard for pin, _, _ in clock_pins[cell]})
    for key, label in CAUSES:
        if key in MACRO_CAUSES and not hard:
            continue
        if key == "macro_clock" and pin_names:
            label = f"{label} ({', '.join(pin_names)})"
        rows.append((key, label, causes[key]))
    for instance in sorted(parts):
        rows.append((f"part:{instance}", f"{instance} ({parts[instance][0]}, its own run)", parts[instance][1]))
    total = sum(mw for _, _, mw in rows)

    if hard:
        described = []
        for cell in hard:
            pins = clock_pins[cell]
            edges = [density[f"{instance.replace('/', '.')}.{pin}"] for instance in used[cell] for pin, _, _ in pins]
            mw = sum(clock_w.get(instance, 0.0) for instance in used[cell]) * 1e3
            period = figures.get("period_ns")
            rate = (f"{min(edges) / 1e9:.4g} edges per ns on each pin" if max(edges) - min(edges) <= 1e-6 * max(edges)
                    else f"{min(edges) / 1e9:.4g} to {max(edges) / 1e9:.4g} edges per ns")
            if isinstance(period, (int, float)) and period > 0:
                rate += (f" ({min(edges) * period * 1e-9:.3g} per {period:g} ns cycle)" if rate.endswith("pin")
                         else f" ({min(edges) * period * 1e-9:.3g} to {max(edges) * period * 1e-9:.3g} per {period:g} ns cycle)")
            described.append(f"{len(used[cell])} {cell} x {len(pins)} clock pin{'s' if len(pins) != 1 else ''} ("
                             + "; ".join(f"{pin}: {words}" for pin, _, words in pins)
                             + f"), {rate}: {mw:.2f} mW")
        files = ", ".join(sorted({os.path.basename(macro_cells[cell]) for cell in hard}))
        how["macro_clock"] = (f"each pin that the macro's Liberty (the power session's {files}) "
                              "marks clock : true and gives internal_power: the mean of its rise_power and fall_power per edge "
                              "times its edges per second in the activity the session annotated "
                              f"({os.path.relpath(activity_path, run) if activity_path.startswith(run) else activity_path}); "
                              + "; ".join(described) + ". The clock pins' own capacitance is switched by their drivers "
                              "and counts with the clock tree")
        how["macro_fixed"] = ("the specification's fixed power per macro (signoff's [power] macro_mw), not in instances.tsv: "
                              + ("; ".join(f"{count} {cell} x {mw:g} mW" for cell, (count, mw) in sorted(fixed.items()))
                                 if fixed else "none given"))
        how["macro_other"] = ("the macros' internal power in instances.tsv less their clock pins (so the data, address and "
                              "enable pins' internal power), plus the macros' switching (their output nets) and leakage")
    how["registers"] = (f"internal and switching power of the {counts['registers']} standard cells that power/clocks.log lists "
                        "as GROUP sequential (all_registers), including their own clock pins' internal power")
    how["clock_tree"] = (f"internal and switching power of the {counts['clock_tree']} standard cells that power/clocks.log lists "
                         "as GROUP clock (an output pin carries a clock): clock buffers, inverters and clock gates; "
                         "their switching includes the clock pins they drive")
    how["logic"] = (f"internal and switching power of the other {counts['logic']} standard cells (logic, data buffers, ties)"
                    + (f"; the {counts['physical']} physical-only cells ({', '.join(sorted(set(physical.values())))}: "
                       f"{', '.join(sorted(physical))}) have no Liberty and no signal pin, and 0 W" if physical else ""))
    how["leakage"] = "leakage power of every standard cell in instances.tsv"
    for cell in sorted(block):
        names = sorted(instance for instance, (other, _) in parts.items() if other == cell)
        how[f"block:{cell}"] = (f"{', '.join(names)}: each the power_mw of the run {block[cell]['run']} "
                                f"({block[cell]['power_mw']:.4f} mW), as the sign-off's note says: "
                                f"each {cell} counts with the {notes[cell]} mW of its own run")

    # Checks
    checks, failed = [], []

    def check(ok, text):
        checks.append(f"{'PASS' if ok else 'FAIL'}  {text}")
        if not ok:
            failed.append(text)

    difference = total - figures["power_mw"]
    check(abs(difference) <= TOLERANCE_MW, f"sum of rows {total:.4f} mW, signoff power_mw {figures['power_mw']:.4f} mW, "
                                           f"difference {signed(difference, 4)} mW (at most {TOLERANCE_MW} mW)")
    own = kinds[0] + kinds[1] + kinds[2]
    mine = dict(zip(("internal", "switching", "leakage"), kinds)) | groups
    for label in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"):
        mine_, theirs = mine[label], figures[f"{label}_power_mw"]
        check(abs(mine_ - theirs) <= TOLERANCE_MW, f"{label}_power_mw {theirs:.4f}: instances.tsv by the same grouping gives {mine_:.4f}")
    if parts:
        checks.append(f"INFO  the top's own cells: {sum(mw for key, _, mw in rows if not key.startswith('part:')):.4f} mW "
                      f"(instances.tsv internal + switching + leakage {own:.4f} mW); "
                      f"partitions {sum(mw for _, mw in parts.values()):.4f} mW")
    if def_path:
        digest = hashlib.sha256(open(need(def_path, "DEF"), "rb").read()).hexdigest()
        inputs = {key.split("/", 1)[-1]: value for key, value in (report.get("inputs") or {}).items() if key.endswith(".def")}
        matches = [key for key in inputs if os.path.abspath(def_path).endswith("/" + key)]
        if not matches:
            raise Fail(f"the DEF {def_path} is none of the run's inputs ({', '.join(sorted(inputs)) or 'none'})")
        if inputs[matches[0]] != digest:
            raise Fail(f"the DEF {def_path} is not the file the run read (its sha256 differs from report.json's inputs)")
    else:
        def_path = need(os.path.join(run, "layout", "final.def"), "layout/final.def")
    on_clock = {instance for instance in def_clock_instances(def_path)
                if instance in instances and instances[instance][0] not in macro_cells and group_of.get(instance) != "sequential"}
    listed = {instance for instance, group in group_of.items() if group == "clock" and instances[instance][0] not in macro_cells}
    only_def, only_log = sorted(on_clock - listed), sorted(listed - on_clock)
    check(not only_def and not only_log,
          f"clock tree: {len(listed)} cells in clocks.log's GROUP clock, {len(on_clock)} other than registers on the "
          f"DEF's USE CLOCK nets ({os.path.relpath(def_path, run) if def_path.startswith(run + '/') else def_path})"
          + (f"; only in the DEF: {', '.join(only_def[:3])}" if only_def else "")
          + (f"; only in clocks.log: {', '.join(only_log[:3])}" if only_log else ""))
    unannotated = os.path.join(power, "unannotated.txt")
    if os.path.isfile(unannotated):
        left = [line for line in open(unannotated).read().splitlines() if line.strip()]
        checks.append(f"INFO  pins without workload activity in the power session: {len(left)} (power/unannotated.txt)")

    item = next((entry["text"] for entry in report["checks"]["power"].get("items", []) if entry.get("name") == "total"), "")
    return {"run": run, "name": name, "power_mw": figures["power_mw"], "rows": rows, "how": how, "checks": checks,
            "failed": failed, "causes": causes, "parts": parts, "blocks": block, "context": item,
            "workload_ns": figures.get("workload_ns")}


# ---------------------------------------------------------------------------------------
# Output

def signed(value, digits):
    """A change or difference with its sign, and no minus before a zero."""
    text = f"{value:+.{digits}f}"
    return "+" + text[1:] if float(text) == 0 else text


def list_table(header, rows, indent=""):
    lines = [f"{indent}.. list-table::", f"{indent}   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"{indent}   * - {row[0]}")
        lines.extend(f"{indent}     - {cell}" for cell in row[1:])
    return lines


def code_block(lines):
    return [".. code-block:: text", ""] + [f"   {line}" for line in lines]


def show(result):
    total = result["power_mw"]
    context = f", {result['context']}" if result["context"] else ""
    lines = [f"Power of {result['name']} by cause, from the sign-off run folder ``{result['run']}``{context}.", ""]
    body = [[label, f"{mw:.2f}", f"{100 * mw / total:.1f}%"] for _, label, mw in result["rows"]]
    body.append(["Total", f"{sum(mw for _, _, mw in result['rows']):.2f}", f"{100 * sum(mw for _, _, mw in result['rows']) / total:.1f}%"])
    lines += list_table(["Cause", "mW", "Share"], body) + ["", "How each row was derived:", ""]
    for key, label, _ in result["rows"]:
        if not key.startswith("part:"):
            lines.append(f"- {label}: {result['how'][key]}.")
    for key in sorted(key for key in result["how"] if key.startswith("block:")):
        lines.append(f"- Partition {key[6:]}: {result['how'][key]}.")
    lines += ["", "Shares are of the run's power_mw. Every figure rests on the macros' abstract Liberty and "
                  "the workload's activity, and is an estimate.", ""]
    return lines + code_block(result["checks"])


def show_flat(result):
    """The top's power with each partition's causes added in (each instance counts with its run)."""
    total = result["power_mw"]
    columns = [("own", "Top's own cells", result["causes"], 1)]
    for cell, part in sorted(result["blocks"].items()):
        count = sum(1 for other, _ in result["parts"].values() if other == cell)
        columns.append((cell, f"{count} x {cell}", part["causes"], count))
    body = []
    for key, label in CAUSES:
        values = [causes[key] * count for _, _, causes, count in columns]
        body.append([label] + [f"{value:.2f}" for value in values] + [f"{sum(values):.2f}", f"{100 * sum(values) / total:.1f}%"])
    sums = [sum(causes.values()) * count for _, _, causes, count in columns]
    body.append(["Total"] + [f"{value:.2f}" for value in sums] + [f"{sum(sums):.2f}", f"{100 * sum(sums) / total:.1f}%"])
    difference = sum(sums) - total
    lines = ["", f"The whole of {result['name']} by cause, each partition instance with its own run's causes:", ""]
    lines += list_table(["Cause"] + [title for _, title, _, _ in columns] + ["Whole", "Share"], body)
    status = "PASS" if abs(difference) <= TOLERANCE_MW else "FAIL"
    lines += ["", *code_block([f"{status}  whole {sum(sums):.4f} mW, signoff power_mw {total:.4f} mW, "
                               f"difference {signed(difference, 4)} mW"])]
    return lines, status == "FAIL"


def show_compare(old, new, old_label, new_label):
    keys, labels = [], {}
    for result in (old, new):
        for key, label, _ in result["rows"]:
            if key not in labels:
                keys.append(key)
            labels.setdefault(key, label)
    order = [key for key, _ in CAUSES if key in labels] + sorted(key for key in keys if key.startswith("part:"))
    body = []
    for key in order:
        values = [next((mw for other, _, mw in result["rows"] if other == key), 0.0) for result in (old, new)]
        body.append([labels[key], f"{values[0]:.2f}", f"{values[1]:.2f}", signed(values[1] - values[0], 2)])
    sums = [sum(mw for _, _, mw in result["rows"]) for result in (old, new)]
    body.append(["Total", f"{sums[0]:.2f}", f"{sums[1]:.2f}", signed(sums[1] - sums[0], 2)])
    lines = [f"Power by cause, mW: old is {old['name']} in ``{old['run']}``, new is {new['name']} in ``{new['run']}``.", ""]
    lines += list_table(["Cause", old_label, new_label, "Change"], body)
    lines += ["", "Each row is derived as ``scripts/power_by_cause.py`` states for a single run; every figure rests on "
                  "the macros' abstract Liberty and is an estimate.", ""]
    return lines + code_block([f"old: {line}" for line in old["checks"]] + [f"new: {line}" for line in new["checks"]])


# ---------------------------------------------------------------------------------------

def pairs(values, option, number=False):
    found = {}
    for value in values or []:
        key, equals, rest = value.partition("=")
        if not equals or not key or not rest:
            raise Fail(f"{option} takes CELL=VALUE, not {value!r}")
        if number:
            try:
                rest = float(rest)
            except ValueError:
                raise Fail(f"{option} {value}: {rest!r} is not a number")
            if not math.isfinite(rest) or rest < 0:
                raise Fail(f"{option} {value}: the power must be a finite number of mW, at least 0")
        found[key] = rest
    return found


def limits_macro_mw(paths):
    found = {}
    for path in paths or []:
        try:
            import tomllib
        except ImportError:
            raise Fail("--limits needs Python 3.11 or later (tomllib); give --macro-mw CELL=MW instead")
        try:
            table = tomllib.load(open(need(path, "limits file"), "rb"))
        except (OSError, ValueError) as error:
            raise Fail(f"the limits file cannot be read: {path}: {error}")
        for cell, mw in ((table.get("power") or {}).get("macro_mw") or {}).items():
            if not isinstance(mw, (int, float)) or mw < 0:
                raise Fail(f"{path}: [power] macro_mw.{cell} is not a power in mW")
            found[cell] = float(mw)
    return found


def partition_runs(values, option, macro_mw, full=False):
    """{cell: its run, its power_mw and, if full, its power by cause}."""
    return {cell: {"run": os.path.abspath(run), **_partition(run, macro_mw, full)} for cell, run in pairs(values, option).items()}


def _partition(run, macro_mw, full):
    if not full:
        if not os.path.isdir(run):
            raise Fail(f"the partition's run folder is missing: {run}")
        return {"power_mw": read_report(run)["figures"]["power_mw"]}
    result = analyse(run, macro_mw, {})
    if result["failed"]:
        raise Fail(f"the partition run {run} does not add up: {result['failed'][0]}")
    return {"power_mw": result["power_mw"], "causes": result["causes"]}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0], epilog=__doc__.split("\n", 2)[2],
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("runs", nargs="+", metavar="RUN", help="a sign-off run folder (two with --compare: old and new)")
    parser.add_argument("--compare", action="store_true", help="print old, new and change for two run folders")
    parser.add_argument("--macro-mw", action="append", metavar="CELL=MW",
                        help="fixed mW per instance of a macro (signoff's [power] macro_mw)")
    parser.add_argument("--limits", action="append", metavar="TOML", help="read [power] macro_mw from a sign-off limits file")
    parser.add_argument("--partition", action="append", metavar="CELL=RUN",
                        help="the run folder whose power each instance of CELL counts with")
    parser.add_argument("--def", dest="def_path", metavar="DEF", help="cross-check the clock tree against the DEF's USE CLOCK nets")
    parser.add_argument("--flatten", action="store_true", help="also print the top with each partition's causes added in")
    for side in ("old", "new"):
        parser.add_argument(f"--{side}-macro-mw", action="append", metavar="CELL=MW",
                            help=f"with --compare: --macro-mw for the {side} run only")
        parser.add_argument(f"--{side}-partition", action="append", metavar="CELL=RUN",
                            help=f"with --compare: --partition for the {side} run only")
        parser.add_argument(f"--{side}-def", metavar="DEF", help=f"with --compare: --def for the {side} run")
        parser.add_argument(f"--{side}-label", metavar="TEXT", help=f"with --compare: the {side} column's title")
    args = parser.parse_args(argv)
    try:
        macro_mw = limits_macro_mw(args.limits) | pairs(args.macro_mw, "--macro-mw", number=True)
        if not args.compare:
            if len(args.runs) != 1:
                raise Fail("give one run folder, or two with --compare")
            parts = partition_runs(args.partition, "--partition", macro_mw, args.flatten)
            result = analyse(args.runs[0], macro_mw, parts, args.def_path)
            lines = show(result)
            failed = list(result["failed"])
            if args.flatten:
                if not result["blocks"]:
                    raise Fail("--flatten: the run has no partition")
                flat, bad = show_flat(result)
                lines += flat
                failed += ["the whole does not add up"] if bad else []
        else:
            if len(args.runs) != 2:
                raise Fail("--compare takes two run folders: old and new")
            results = []
            for side, run in zip(("old", "new"), args.runs):
                mw = macro_mw | pairs(getattr(args, f"{side}_macro_mw"), f"--{side}-macro-mw", number=True)
                parts = (partition_runs(args.partition, "--partition", mw)
                         | partition_runs(getattr(args, f"{side}_partition"), f"--{side}-partition", mw))
                results.append(analyse(run, mw, parts, getattr(args, f"{side}_def")))
            lines = show_compare(*results, args.old_label or f"Old ({os.path.basename(results[0]['run'])})",
                                 args.new_label or f"New ({os.path.basename(results[1]['run'])})")
            failed = [f"old: {text}" for text in results[0]["failed"]] + [f"new: {text}" for text in results[1]["failed"]]
    except Fail as error:
        print(f"power_by_cause: FAIL: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    if failed:
        print(f"power_by_cause: FAIL: {failed[0]}" + (f" (and {len(failed) - 1} more)" if failed[1:] else ""), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
