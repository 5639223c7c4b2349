#!/usr/bin/env python3
# Memory clock gates held open
#
# Ties the test enable of every clock gate whose name matches the pattern high in a routed DEF,
# by turning the tie cell that holds it low into a tie-high cell.
#
# The tie-high cell's pin H is not drawn where the tie-low cell's pin L is: in the kit's LEF both
# have a bar at x 0.126-0.144 um, but L's runs from y 0.027 to 0.200 and H's from 0.070 to 0.243.
# A wire that the router dropped onto L below y 0.070 (a via at y 0.045 of the cell) no longer
# reaches H, and extraction then loses the tie cell from the net, or, when the net cannot be
# ordered at all, writes it with no connection, which the timer rejects (STA-1670). For such a
# net the script draws a short M1 wire from the landing to H, within the metal that the tie-low
# pin had there and apart from the tie-high cell's own metal, so the layout gains no shape that
# the routed layout did not have.
#
# The edited DEF is written only after openroad has extracted it with the kit's RC rules, the
# timer has read the SPEF back, and every edited net came out with its tie-high pin and every
# gate's test enable connected. Otherwise the script fails and leaves the DEF as it was.
#
# usage: hold_gates_open.py [--no-patch] [--keep] DEF GATE_PATTERN
#   GATE_PATTERN is a Python regular expression, matched against each gate's name as the DEF
#   writes it (g_way\[3\].u_way...) and with the DEF's escapes removed (g_way[3].u_way...).
#   --no-patch  swaps cell and pin but leaves every wire as drawn (the script's behaviour up to
#               release 1.2), only to show that the check refuses such a layout
#   --keep      keeps the check's folder (DEF, SPEF, logs) after a passing check too
# environment: FLOW_HOME (kit and RC rules), OPENROAD (the layout tool), THREADS

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

NAME = "hold_gates_open"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEF = os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_{}_1x_220121a.lef")
OTHER_LEFS = [os.path.join(PLATFORM, "lef", name) for name in
              ("asap7sc7p5t_28_SRAM_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeram_256x64.lef")]
RC_RULES = os.path.join(PLATFORM, "rcx_patterns.rules")
LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")
TIE_LOW = re.compile(r"TIELO(x1_ASAP7_75t_(R|L|SL))$")


def say(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    print(f"{NAME}: FAIL, {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Rectangles as (x1, y1, x2, y2), in DEF units
def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def covered(rect, rects):
    """Whether the union of rects covers rect"""
    clipped = [(max(r[0], rect[0]), max(r[1], rect[1]), min(r[2], rect[2]), min(r[3], rect[3])) for r in rects]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({rect[0], rect[2], *(r[0] for r in clipped), *(r[2] for r in clipped)})
    ys = sorted({rect[1], rect[3], *(r[1] for r in clipped), *(r[3] for r in clipped)})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            centre = ((x1 + x2) / 2, (y1 + y2) / 2)
            if not any(r[0] < centre[0] < r[2] and r[1] < centre[1] < r[3] for r in clipped):
                return False
    return True


# Kit LEF: M1 width and spacing, the vias that have M1, and the tie cells' M1 shapes
def read_tech(units):
    width = spacing = None
    m1_vias = set()
    layer = via = None
    for line in open(TECH_LEF):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            via, layer = words[1], None
        elif via is not None and words[0] == "LAYER":
            if words[1] == "M1":
                m1_vias.add(via)
        elif via is not None and words[0] == "END" and words[1:2] == [via]:
            via = None
        elif words[0] == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif layer == "M1" and words[0] == "WIDTH" and width is None:
            width = round(float(words[1]) * units)
        elif layer == "M1" and words[0] == "SPACING" and spacing is None:
            spacing = round(float(words[1]) * units)
        elif words[0] == "END" and words[1:2] == [layer]:
            layer = None
    if width is None or spacing is None:
        fail(f"{TECH_LEF} gives M1 no width or spacing")
    return width, spacing, m1_vias


def read_macro(flavour, master, units):
    """Size and M1 rectangles of one cell, by pin name and 'OBS', in DEF units of the cell"""
    path = CELL_LEF.format(flavour)
    shapes, size = {}, None
    within = owner = layer = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            within = words[1] == master
            continue
        if not within:
            continue
        if words[0] == "END" and words[1:2] == [master]:
            break
        if words[0] == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "PIN":
            owner = words[1]
        elif words[0] == "OBS":
            owner = "OBS"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and owner and layer == "M1":
            x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
            shapes.setdefault(owner, []).append((x1, y1, x2, y2))
    if size is None:
        fail(f"{master} is not in {path}")
    return size, shapes


def place(rect, size, xy, orient):
    """A rectangle of a cell in the die, for the cell placed at xy in orient"""
    width, height = size
    x1, y1, x2, y2 = rect
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "S", "FN", "FS"):
        fail(f"orientation {orient} of a tie cell is not handled")
    return (x1 + xy[0], y1 + xy[1], x2 + xy[0], y2 + xy[1])


# Routing of one net: the points where its wires meet M1 (ends of M1 wires, vias with an M1 shape)
def m1_landings(net, statement, m1_vias):
    start = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
    if not start:
        return [], None
    words = re.findall(r"\(|\)|[^\s()]+", statement[start.start():])
    landings = []
    index, layer, last = 0, None, None
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index += 2
            layer, last = words[index], None
        elif word == "+":
            break
        elif word == "NEW":
            index += 1
            layer, last = words[index], None
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            if layer == "M1":
                landings.append(last)
            index = end
        elif word in ("RECT", "VIRTUAL"):
            index = words.index(")", index)
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 1
        elif word in m1_vias and last is not None:
            landings.append(last)
        index += 1
    # Where the routing ends, before any other attribute of the net, for a wire to be added there
    tail = re.search(r"\n\s*\+\s*(?!ROUTED|FIXED|COVER|NOSHIELD)\w", statement[start.start():])
    end = start.start() + tail.start() if tail else len(statement.rstrip())
    return sorted(set(landings)), end


def patch_for(point, low_pin, high_pin, keep_off, width, spacing):
    """Shortest straight M1 wire from point into the high pin, kept within the low and high pins'
    metal and spacing away from the cell's other metal; None if there is none"""
    half = width // 2
    best = None
    for rect in high_pin:
        x_lo, x_hi = rect[0] + half, rect[2] - half
        y_lo, y_hi = rect[1] + half, rect[3] - half
        targets = []
        if x_lo <= point[0] <= x_hi and y_lo <= y_hi:
            targets.append((point[0], min(max(point[1], y_lo), y_hi)))
        if y_lo <= point[1] <= y_hi and x_lo <= x_hi:
            targets.append((min(max(point[0], x_lo), x_hi), point[1]))
        for target in targets:
            if target == point:
                continue
            wire = (min(point[0], target[0]) - half, min(point[1], target[1]) - half,
                    max(point[0], target[0]) + half, max(point[1], target[1]) + half)
            if not covered(wire, low_pin + high_pin):
                continue
            if any(distance(wire, other) < spacing for other in keep_off):
                continue
            length = abs(point[0] - target[0]) + abs(point[1] - target[1])
            if best is None or length < best[0]:
                best = (length, target)
    return best[1] if best else None


CHECK_TCL = r"""
foreach lef $::env(HGO_LEFS) { read_lef $lef }
foreach lib $::env(HGO_LIBS) { read_liberty $lib }
read_def $::env(HGO_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HGO_RULES)
write_spef $::env(HGO_SPEF)
# The timer reads the SPEF back, as the sign-off's power and timing do
read_spef $::env(HGO_SPEF)
puts "HGO_READ_BACK"
"""


def check_extraction(folder, def_path, edited):
    """Extract the DEF, read the SPEF back and check each edited net; returns a list of faults"""
    spef = os.path.join(folder, "check.spef")
    log = os.path.join(folder, "check.log")
    script = os.path.join(folder, "check.tcl")
    with open(script, "w") as handle:
        handle.write(CHECK_TCL)
    lefs = [TECH_LEF] + [CELL_LEF.format(flavour) for flavour in ("L", "R", "SL")] + OTHER_LEFS
    libs = []
    for vt in ("RVT", "LVT", "SLVT"):
        libs += sorted(os.path.join(LIB_DIR, name) for name in os.listdir(LIB_DIR)
                       if re.fullmatch(rf"asap7sc7p5t_[A-Z]+_{vt}_TT_nldm_2\d+\.lib(\.gz)?", name))
    libs += [os.path.join(LIB_DIR, name) for name in ("fakeregfile_128x64.lib", "fakeram_256x64.lib")]
    for path in lefs + libs + [RC_RULES]:
        if not os.path.exists(path):
            return [f"the check needs {path}, which is missing"]
    env = dict(os.environ, HGO_LEFS=" ".join(lefs), HGO_LIBS=" ".join(libs), HGO_DEF=def_path,
               HGO_RULES=RC_RULES, HGO_SPEF=spef)
    command = [os.environ.get("OPENROAD", "openroad"), "-no_splash", "-threads", os.environ.get("THREADS", "4"),
               "-exit", script]
    say(f"check: extracting {def_path} and reading the SPEF back (log {log})")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=folder)
    text = open(log, errors="replace").read()
    faults = []
    for line in text.splitlines():
        if re.search(r"\[ERROR|^Error", line):
            faults.append(f"the layout tool said: {line.strip()}")
        elif re.search(r"RCX-0114|ODB-0395", line) and any(re.search(rf"(^|\s){re.escape(net)}(\s|\.|$)", line) for net in edited):
            faults.append(f"extraction said: {line.strip()}")
    if result.returncode != 0 or "HGO_READ_BACK" not in text:
        faults.append(f"extraction or the timer's reading of the SPEF stopped (exit {result.returncode}), see {log}")
    if not os.path.exists(spef):
        return faults + ["no SPEF was written"]

    # The edited nets in the SPEF: both ends named in *CONN, and joined by its resistors
    names, nets, current, section = {}, {}, None, None
    with open(spef, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*D_NET":
                current, section = names.get(words[1], words[1]), None
                nets[current] = {"conn": [], "res": []} if current in edited else None
                continue
            if current is None:
                if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                    names[words[0]] = plain(words[1])
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                current = None
            elif nets[current] is not None and section == "*CONN" and words[0] in ("*I", "*P"):
                nets[current]["conn"].append(words[1])
            elif nets[current] is not None and section == "*RES" and len(words) >= 3:
                nets[current]["res"].append((words[1], words[2]))

    def pin_name(node):
        owner, _, pin = node.rpartition(":")
        return f"{names.get(owner, owner)}:{pin}"

    for net, ends in edited.items():
        if net not in nets:
            faults.append(f"net {net} is not in the SPEF")
            continue
        conns = {pin_name(node): node for node in nets[net]["conn"]}
        parents = {}

        def root(node):
            while parents.get(node, node) != node:
                node = parents[node]
            return node

        for a, b in nets[net]["res"]:
            parents.setdefault(a, a)
            parents.setdefault(b, b)
            parents[root(a)] = root(b)
        missing = [end for end in ends if end not in conns]
        if missing:
            faults.append(f"net {net} came out of extraction without {', '.join(missing)} "
                          f"(connections: {', '.join(conns) or 'none'})")
            continue
        roots = {root(conns[end]) for end in ends}
        if nets[net]["res"] and len(roots) != 1:
            faults.append(f"net {net}: the extracted resistors do not join {', '.join(ends)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Hold the matching memory clock gates of a routed DEF open")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("gate_pattern", metavar="GATE_PATTERN")
    parser.add_argument("--no-patch", action="store_true",
                        help="leave every wire as drawn (the old behaviour), to show that the check refuses it")
    parser.add_argument("--keep", action="store_true", help="keep the check's folder after a passing check")
    args = parser.parse_args()
    path, gate_pattern = args.def_path, args.gate_pattern
    try:
        gate_re = re.compile(gate_pattern)
    except re.error as error:
        fail(f"pattern '{gate_pattern}': {error}")
    with open(path) as source:
        text = source.read()
    units = re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text)
    if not units:
        fail(f"{path} has no UNITS")
    units = int(units.group(1))
    width, spacing, m1_vias = read_tech(units)
    for via in re.finditer(r"\n\s*- (\S+)([^;]*);", text[text.find("\nVIAS "):text.find("\nEND VIAS")]
                           if "\nVIAS " in text else ""):
        if re.search(r"\bM1\b", via.group(2)):
            m1_vias.add(via.group(1))

    # Find the test enable net of each matching gate
    nets_start = text.index("\nNETS ")
    nets_end = text.index("\nEND NETS", nets_start)
    ties = {}
    for match in re.finditer(r"\n\s*- (\S+)((?:\s+\( \S+ \S+ \))+)([^;]*);", text[nets_start:nets_end]):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        gates = [inst for inst, pin in pins
                 if pin == "SE" and (gate_re.search(inst) or gate_re.search(plain(inst)))]
        if not gates:
            continue
        net = match.group(1)
        drivers = [inst for inst, pin in pins if pin == "L"]
        others = [(inst, pin) for inst, pin in pins if pin not in ("L", "SE")]
        if len(drivers) != 1 or others:
            fail(f"net {net} of {gates[0]} is not a tie-low net "
                 f"(pins: {' '.join(inst + ' ' + pin for inst, pin in pins)})")
        ties[drivers[0]] = {"net": net, "gates": gates, "span": (nets_start + match.start(), nets_start + match.end(3))}
    if not ties:
        fail(f"no clock gate matching '{gate_pattern}' has a tied test enable")

    # Turn each tie-low cell into its tie-high twin, its pin with it, and join the wire to the pin
    edits = []
    edited = {}
    macros = {}
    for tie, entry in ties.items():
        net, gates = entry["net"], entry["gates"]
        component = re.search(r"\n\s*- " + re.escape(tie) + r" (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                              text[:nets_start])
        low = TIE_LOW.match(component.group(1)) if component else None
        if not low:
            fail(f"component {tie} is not one TIELO cell")
        master, flavour = component.group(1), low.group(2)
        twin = "TIEHI" + low.group(1)
        edits.append((component.start(1), component.end(1), twin))
        xy, orient = (int(component.group(2)), int(component.group(3))), component.group(4)
        for cell in (master, twin):
            if cell not in macros:
                macros[cell] = read_macro(flavour, cell, units)
        size, low_shapes = macros[master]
        high_size, high_shapes = macros[twin]
        if size != high_size or "L" not in low_shapes or "H" not in high_shapes:
            fail(f"{master} and {twin} are not twins in the kit's LEF")
        low_pin = [place(rect, size, xy, orient) for rect in low_shapes["L"]]
        high_pin = [place(rect, size, xy, orient) for rect in high_shapes["H"]]
        keep_off = [place(rect, size, xy, orient) for owner in ("OBS", "VDD", "VSS") for rect in high_shapes.get(owner, [])]

        start, end = entry["span"]
        statement = text[start:end]
        pin = "( " + tie + " L )"
        if statement.count(pin) != 1 or text.count(pin) != 1:
            fail(f"pin {pin} is not on one net")
        at = start + statement.index(pin)
        edits.append((at, at + len(pin), "( " + tie + " H )"))
        landings, routing_end = m1_landings(net, statement, m1_vias)
        on_pin = [point for point in landings if any(inside(point, rect) for rect in low_pin)]
        if not on_pin:
            fail(f"net {net}: no wire lands on the L pin of {tie}, so the script cannot tell how it is routed")
        patches = []
        for point in on_pin:
            where = f"({point[0] / units:.3f}, {point[1] / units:.3f}) um"
            if any(inside(point, rect) for rect in high_pin):
                say(f"net {net}: the wire lands at {where}, on the tie-high pin too")
                continue
            if args.no_patch:
                say(f"net {net}: the wire lands at {where}, off the tie-high pin, left as drawn (--no-patch)")
                continue
            target = patch_for(point, low_pin, high_pin, keep_off, width, spacing)
            if target is None:
                fail(f"net {net}: the wire lands on {tie} at {where}, where the tie-high pin has no metal, and no "
                     f"straight M1 wire within the old pin reaches the new one; this net needs routing again")
            x = "*" if target[0] == point[0] else str(target[0])
            y = "*" if target[1] == point[1] else str(target[1])
            patches.append(f"\n      NEW M1 ( {point[0]} {point[1]} ) ( {x} {y} )")
            say(f"net {net}: the wire lands at {where}, off the tie-high pin; M1 wire drawn to "
                f"({target[0] / units:.3f}, {target[1] / units:.3f}) um")
        if patches:
            edits.append((start + routing_end, start + routing_end, "".join(patches)))
        edited[net] = [f"{plain(tie)}:H"] + [f"{plain(gate)}:SE" for gate in gates]
        say(f"{', '.join(gates)} held open through {tie} ({master} to {twin})")

    for begin, finish, new in sorted(edits, reverse=True):
        text = text[:begin] + new + text[finish:]

    # Check the edited layout before it replaces the DEF
    folder = tempfile.mkdtemp(prefix=".held_open.", dir=os.path.dirname(os.path.abspath(path)))
    candidate = os.path.join(folder, os.path.basename(path))
    with open(candidate, "w") as target:
        target.write(text)
    faults = check_extraction(folder, candidate, edited)
    if faults:
        for fault in faults:
            say(f"check: {fault}")
        fail(f"the edited layout does not extract with every pin of the {len(edited)} edited net{'s' if len(edited) != 1 else ''} connected; "
             f"{path} is left as it was, the edited copy and its extraction are in {folder}")
    say(f"check: {len(edited)} edited net{'s' if len(edited) != 1 else ''} extracted with the tie-high pin and the test enable connected, "
        f"and the timer read the SPEF")
    os.replace(candidate, path)
    if args.keep:
        say(f"check's files kept in {folder}")
    else:
        shutil.rmtree(folder)
    count = sum(len(entry["gates"]) for entry in ties.values())
    say(f"{count} gate{'s' if count != 1 else ''} held open in {path}")


if __name__ == "__main__":
    main()
