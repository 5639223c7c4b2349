#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import glob
import os
import re
import sys

from def_shapes import DefError, DefShapes

CHANNEL_MAX_UM = 12.0
OUTLINE_RATIO = 2.0
CHAIN_MAX = 400
UTILIZATION = {"hhd_slice": 52.0, "hhd_rollup": 54.0}
UTILIZATION_TOLERANCE = 3.0
TOP_LAYER = {"hhd_top": "M7", "hhd_slice": "M6", "hhd_rollup": "M6"}
PACKAGE = "rtl/hhd_pkg.sv"
PARTITIONS = {
    "u_slice0": ("N", "west", "north"),
    "u_slice1": ("FN", "east", "north"),
    "u_slice2": ("FS", "west", "south"),
    "u_slice3": ("S", "east", "south"),
}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
# Registers with an asynchronous clear, which have no scan twin in the kit: the reset
# synchronizer stages and the top's reset register of the partitions
SYNC_STAGE = re.compile(r"sync_stage[12]_q|rst_n_q")
RESET_REGISTER_MAX_UM = 10.0
SITES = {}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


class InputError(Exception):
    pass


# Chain counts from the package
def read_chains(path):
    if not os.path.isfile(path):
        raise InputError(f"no package {path}")
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", open(path).read()):
        if re.fullmatch(r"[\w\s+*()-]+", expression):
            try:
                values[name] = int(eval(expression, {"__builtins__": {}}, dict(values)))
            except NameError:
                pass
    needed = ("LEVELS", "SLICE_CHAINS", "ROLLUP_CHAINS", "TOP_CHAINS")
    if any(name not in values for name in needed):
        raise InputError(f"{path} lacks one of {needed}")
    slices, rollup, top = values["SLICE_CHAINS"], values["ROLLUP_CHAINS"], values["TOP_CHAINS"]
    first_top = values["LEVELS"] * slices + rollup
    return {
        "hhd_slice": slices,
        "hhd_rollup": rollup,
        "bases": {f"u_slice{index}": index * slices for index in range(values["LEVELS"])} | {"u_rollup": values["LEVELS"] * slices},
        "top": range(first_top, first_top + top),
        "ring": first_top + top - 1,
        "all": first_top + top,
    }


# LEF: sizes, classes, pin directions and shapes
def read_lef(paths):
    macros, layers, sites = {}, [], {}
    site = None
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"no LEF file {path}")
        macro = pin = None
        layer = None
        in_obs = False
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "LAYER" and macro is None and len(words) > 1:
                layers.append(words[1])
            elif key == "SITE" and macro is None and len(words) > 1:
                site = words[1]
            elif key == "SIZE" and macro is None and site is not None:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif key == "MACRO":
                macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}, "obs": set()}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "OBS":
                in_obs = True
            elif key == "LAYER":
                layer = words[1]
                if in_obs:
                    macro["obs"].add(layer)
            elif key == "RECT" and pin is not None and not in_obs:
                numbers = [float(word) for word in words[1:5]]
                pin["shapes"].append((layer, numbers))
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] == macro["name"]:
                    macro, in_obs = None, False
            elif key == "END" and in_obs:
                in_obs = False
    SITES.update(sites)
    return macros, [layer for layer in layers if re.fullmatch(r"M\d+", layer)]


# DEF: die, rows, components, pins and nets
def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"no DEF file {path}")
    text = open(path, errors="replace").read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups()), "rows": [], "components": {},
              "pins": {}, "nets": {}, "wire_layers": set()}
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = row.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups()[1:])
        height = SITES.get(site, (0.0, 0.0))[1] * scale
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale,
                               (y + (count_y - 1) * step_y + height) / scale))
    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise InputError(f"{path} has no {name} section")
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]

    for entry in section("COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        design["components"][words[1]] = {
            "master": words[2],
            "placed": bool(place),
            "xy": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    for entry in section("PINS"):
        words = entry.split()
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        design["pins"][words[1]] = {
            "layer": layer.group(1) if layer else None,
            "xy": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "direction": direction.group(1) if direction else "INPUT",
        }
    for entry in section("NETS"):
        words = entry.split()
        head = entry.split("+", 1)[0]
        design["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            design["wire_layers"].add(layer)
    return design


# Settings: 'set NAME VALUE' lines of the flow's Tcl, braces kept together
def read_settings(paths):
    settings = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"no settings file {path}")
        lines = open(path).read().splitlines()
        index = 0
        while index < len(lines):
            match = re.match(r"\s*set\s+(\w+)\s+(.*)$", lines[index])
            index += 1
            if not match:
                continue
            value = match.group(2)
            while value.count("{") > value.count("}") and index < len(lines):
                value += " " + lines[index]
                index += 1
            settings[match.group(1)] = value.strip().strip("{}").split("#")[0].strip()
    return settings


def routing_layers(level, settings, flow_files):
    """The flow's signal layers as (lowest, highest)."""
    if "signal_layers" in settings:
        value = settings["signal_layers"]
    else:
        value = None
        for path in flow_files:
            for match in re.finditer(r"set_routing_layers\b[^\n]*-signal\s+(\S+)", open(path).read()):
                value = match.group(1)
                if value.startswith("$"):
                    value = settings.get(value[1:].strip("{}"), value)
        if value is None:
            raise InputError(f"the flow of {level} sets no signal routing layers")
    match = re.fullmatch(r"(M\d+)-(M\d+)", value.strip())
    if not match:
        raise InputError(f"signal layers '{value}' of {level} cannot be read")
    return match.group(1), match.group(2)


def layer_index(layer):
    return int(layer[1:]) if layer and re.fullmatch(r"M\d+", layer) else 99


def macro_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["xy"]
    return (x, y, x + width, y + height)


def macro_pin_point(component, macro, pin):
    """Middle of a macro pin's first shape, in the design's coordinates."""
    shapes = macro["pins"].get(pin, {}).get("shapes", [])
    if not shapes:
        return None
    x1, y1, x2, y2 = shapes[0][1]
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    width, height = macro["size"]
    orient = component["orient"]
    if orient in ("S", "FN"):
        x = width - x
    if orient in ("S", "FS"):
        y = height - y
    if orient not in ("N", "S", "FN", "FS"):
        return None
    return (component["xy"][0] + x, component["xy"][1] + y)


def edge_of(point, die, tolerance=0.5):
    x, y = point
    left, bottom, right, top = die
    if abs(x - left) <= tolerance:
        return "west"
    if abs(x - right) <= tolerance:
        return "east"
    if abs(y - bottom) <= tolerance:
        return "south"
    if abs(y - top) <= tolerance:
        return "north"
    return "inside"


# Checks of every level
def check_layers(report, level, design, macros, settings, flow_files, abstracts):
    try:
        low, high = routing_layers(level, settings, flow_files)
    except InputError as error:
        report.item(False, "routing layers", str(error))
        return
    limit = TOP_LAYER[level]
    used = {pin["layer"] for pin in design["pins"].values() if pin["layer"]} | design["wire_layers"]
    above = sorted(layer for layer in used if layer_index(layer) > layer_index(limit))
    ok = layer_index(high) <= layer_index(limit) and layer_index(low) >= 1 and not above
    report.item(ok, "routing layers", f"flow routes {low} to {high}, limit M1 to {limit}"
                + (f", pins or wires on {above}" if above else ", pins and wires within"))
    for name in abstracts:
        macro = macros.get(name)
        if macro is None:
            report.item(False, f"abstract layers {name}", "no abstract read")
            continue
        layers = {shape[0] for pin in macro["pins"].values() for shape in pin["shapes"]} | macro["obs"]
        layers = {layer for layer in layers if re.fullmatch(r"M\d+", layer or "")}
        high_layer = max(layers, key=layer_index, default="none")
        report.item(layer_index(high_layer) <= 6, f"abstract layers {name}",
                    f"pins and obstructions reach {high_layer}, limit M6")


def check_keepouts(report, design, macros, halo):
    blocks = {name: macro_box(component, macros) for name, component in design["components"].items()
              if component["placed"] and macros.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    if halo[0] <= 0 or halo[1] <= 0:
        report.item(False, "keep-outs", f"halo {halo} um is not positive")
        return
    intruders = []
    for name, component in design["components"].items():
        if name in blocks or not component["placed"]:
            continue
        master = macros.get(component["master"])
        if master is None:
            continue
        x, y = component["xy"]
        width, height = master["size"]
        for block, (left, bottom, right, top) in blocks.items():
            if (x < right + halo[0] - 1e-3 and x + width > left - halo[0] + 1e-3
                    and y < top + halo[1] - 1e-3 and y + height > bottom - halo[1] + 1e-3):
                intruders.append(f"{name} at {block}")
    report.item(not intruders, "keep-outs",
                f"{len(blocks)} macros with a halo of {halo[0]} x {halo[1]} um, "
                + (f"{len(intruders)} cells inside, such as {intruders[:3]}" if intruders else "no cell inside"))


def clock_root(design, macros, drivers, inst, pin="CLK"):
    """Port and polarity at the root of a register's clock."""
    inverted = False
    for _ in range(64):
        net = design["component_nets"].get((inst, pin))
        if net is None:
            return None, inverted
        driver = drivers.get(net)
        if driver is None:
            return None, inverted
        if driver[0] == "PIN":
            return driver[1], inverted
        inst = driver[0]
        master = macros[design["components"][inst]["master"]]
        inputs = [name for name, item in master["pins"].items()
                  if item["direction"] == "INPUT" and item["use"] in ("SIGNAL", "CLOCK")]
        pin = "CLK" if "CLK" in inputs else ("A" if "A" in inputs else (inputs[0] if len(inputs) == 1 else None))
        if pin is None:
            return None, inverted
        if design["components"][inst]["master"].startswith(("INV", "CKINV")):
            inverted = not inverted
    return None, inverted


def build_connectivity(design, macros):
    drivers, loads, component_nets = {}, {}, {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port = design["pins"].get(pin, {})
                if port.get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            component_nets[(inst, pin)] = net
            master = macros.get(design["components"].get(inst, {}).get("master", ""), {})
            direction = master.get("pins", {}).get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    design["component_nets"] = component_nets
    return drivers, loads


def next_in_chain(design, loads, net):
    """Follow a net through buffers and inverters to scan inputs, block scan pins or ports."""
    found, seen, todo = [], set(), [net]
    while todo:
        current = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in loads.get(current, []):
            if inst == "PIN":
                found.append(("PIN", pin))
                continue
            master = design["components"][inst]["master"]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((inst, pin))
            elif pin.startswith("scan_in"):
                found.append((inst, pin))
            elif re.match(r"^(BUF|INV|HB|CKINV)", master) and pin == "A":
                output = design["component_nets"].get((inst, "Y"))
                if output:
                    todo.append(output)
    return found


def trace_chains(design, macros, level, chain_count):
    """Each chain from its scan_in port: the list of flops, or the reason it stops."""
    drivers, loads = build_connectivity(design, macros)
    chains = {}
    for index in range(chain_count):
        port = f"scan_in[{index}]"
        net = next((name for name, connections in design["nets"].items() if ("PIN", port) in connections), None)
        flops, blocks, reason = [], [], None
        for _ in range(100000):
            if net is None:
                reason = "scan input drives nothing"
                break
            found = next_in_chain(design, loads, net)
            scan_pins = [item for item in found if item[0] != "PIN"]
            ports = [item[1] for item in found if item[0] == "PIN" and item[1].startswith("scan_out")]
            if len(scan_pins) > 1:
                reason = f"branches into {len(scan_pins)} scan inputs"
                break
            if scan_pins:
                inst, pin = scan_pins[0]
                if inst in flops:
                    reason = "loops back"
                    break
                if pin == "SI":
                    flops.append(inst)
                    net = design["component_nets"].get((inst, "QN")) or design["component_nets"].get((inst, "Q"))
                else:
                    blocks.append(f"{inst}/{pin}")
                    net = design["component_nets"].get((inst, pin.replace("scan_in", "scan_out")))
                continue
            if ports:
                chains[index] = {"flops": flops, "blocks": blocks, "out": ports[0], "reason": None}
                break
            reason = "ends before any scan output" if flops or blocks else "not stitched"
            break
        if index not in chains:
            chains[index] = {"flops": flops, "blocks": blocks, "out": None, "reason": reason}
    return chains, drivers


def check_chains(report, level, design, macros, chain_count, chain_plan):
    chains, drivers = trace_chains(design, macros, level, chain_count)
    flops = [name for name, component in design["components"].items() if SEQUENTIAL.match(component["master"])
             and not component["master"].startswith("ICG")]
    plain = [name for name in flops if not SCAN_FLOP.match(design["components"][name]["master"])
             and not SYNC_STAGE.search(name)]
    report.item(not plain, "scan flops", f"{len(flops)} flops, "
                + (f"{len(plain)} without scan, such as {plain[:3]}" if plain else "every one a scan flop but those with an asynchronous clear"))
    stitched = [index for index, chain in chains.items() if chain["out"] is not None]
    report.item(len(stitched) == chain_count, "chains stitched",
                f"{len(stitched)} of {chain_count} chains reach a scan output"
                + ("" if len(stitched) == chain_count else
                   f"; chain {min(set(chains) - set(stitched))} {chains[min(set(chains) - set(stitched))]['reason']}"))
    on_chain = set()
    passing_through = []
    for index, chain in sorted(chains.items()):
        on_chain.update(chain["flops"])
        if chain["out"] is None:
            continue
        if chain["blocks"] and not chain["flops"]:
            passing_through.append(index)
            continue
        clocks = {clock_root(design, macros, drivers, flop)[0] for flop in chain["flops"]}
        length_ok = len(chain["flops"]) <= CHAIN_MAX
        clocks_ok = len(clocks) == 1 and None not in clocks
        if level == "hhd_top":
            clocks_ok = clocks_ok and clocks == {"ring_clk" if index == chain_plan["ring"] else "clk"}
        ok = length_ok and clocks_ok and chain["out"] == f"scan_out[{index}]" and not chain["blocks"]
        detail = f"{len(chain['flops'])} flops on {sorted(str(clock) for clock in clocks)}, out at {chain['out']}"
        report.item(ok, f"chain {index}", detail + (f", through {chain['blocks']}" if chain["blocks"] else ""))
    if passing_through:
        straight = all(chains[index]["out"] == f"scan_out[{index}]" and len(chains[index]["blocks"]) == 1
                       for index in passing_through)
        report.item(straight, "chains through partitions",
                    f"{len(passing_through)} chains each cross one partition to their own scan output; "
                    "their flops are counted in the partitions' own layouts")
    if len(stitched) == chain_count:
        missing = [name for name in flops if SCAN_FLOP.match(design["components"][name]["master"]) and name not in on_chain]
        report.item(not missing, "flops on chains",
                    f"{len(missing)} scan flops on no chain" + (f", such as {missing[:3]}" if missing else ""))


def check_top(report, design, macros, settings, chain_plan):
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom
    ratio = width / height
    report.item(abs(ratio - OUTLINE_RATIO) <= 0.01 and width > height, "outline",
                f"die {width:.3f} x {height:.3f} um, {ratio:.3f}:1, long side west-east")

    # Partitions: places and orientations
    boxes = {}
    for name in list(PARTITIONS) + ["u_rollup"]:
        component = design["components"].get(name)
        if component is None or not component["placed"]:
            report.item(False, f"place {name}", "missing or not placed")
            continue
        boxes[name] = macro_box(component, macros)
    if len(boxes) < 5:
        return
    middle_x = (left + right) / 2
    middle_y = (bottom + top) / 2
    for name, (orient, column, row) in PARTITIONS.items():
        box = boxes[name]
        side_x = "west" if box[2] <= boxes["u_rollup"][0] else ("east" if box[0] >= boxes["u_rollup"][2] else "middle")
        side_y = "north" if box[1] >= middle_y else ("south" if box[3] <= middle_y else "middle")
        actual = design["components"][name]["orient"]
        report.item(actual == orient and side_x == column and side_y == row, f"place {name}",
                    f"{side_y}-{side_x} in {actual}, planned {row}-{column} in {orient}")
    rollup = boxes["u_rollup"]
    spans = rollup[1] < min(boxes["u_slice2"][3], boxes["u_slice3"][3]) and rollup[3] > max(boxes["u_slice0"][1], boxes["u_slice1"][1])
    centred = abs((rollup[0] + rollup[2]) / 2 - middle_x) < 1.0
    report.item(spans and centred and design["components"]["u_rollup"]["orient"] == "N", "place u_rollup",
                f"middle column, {'over both rows' if spans else 'not over both rows'}, in {design['components']['u_rollup']['orient']}")

    # Channels between the partitions and the die edges
    s0, s1, s2, s3 = (boxes[f"u_slice{index}"] for index in range(4))
    channels = {
        "west edge": min(s0[0], s2[0]) - left,
        "west slices to roll-up": rollup[0] - max(s0[2], s2[2]),
        "roll-up to east slices": min(s1[0], s3[0]) - rollup[2],
        "east edge": right - max(s1[2], s3[2]),
        "south edge": min(s2[1], s3[1]) - bottom,
        "middle": min(s0[1], s1[1]) - max(s2[3], s3[3]),
        "north edge": top - max(s0[3], s1[3]),
        "below the roll-up": rollup[1] - bottom,
        "above the roll-up": top - rollup[3],
    }
    for name, size in channels.items():
        report.item(0 < size <= CHANNEL_MAX_UM, f"channel {name}", f"{size:.3f} um, limit {CHANNEL_MAX_UM} um")
    report.item(float(settings.get("channel_max", 99)) <= CHANNEL_MAX_UM, "channel setting",
                f"flow sizes channels to {settings.get('channel_max', 'nothing')} um")

    # Pin sides
    rules = [(r"^(key_|bus_in_)", "west"), (r"^bus_out_", "east"), (r"^rpt_", "north"),
             (r"^(ring_|scan_|clk$|rst_n$)", "south")]
    wrong, middle_off = [], []
    for name, pin in design["pins"].items():
        if pin["xy"] is None:
            if name not in ("VDD", "VSS"):
                wrong.append(f"{name} unplaced")
            continue
        side = edge_of(pin["xy"], design["die"])
        expected = next((edge for pattern, edge in rules if re.match(pattern, name)), None)
        if expected is None:
            if name not in ("VDD", "VSS"):
                wrong.append(f"{name} has no planned edge")
            continue
        if side != expected:
            wrong.append(f"{name} on {side}, planned {expected}")
        if name in ("clk", "rst_n", "ring_clk", "ring_rst_n") and abs(pin["xy"][0] - middle_x) > width / 10:
            middle_off.append(name)
    report.item(not wrong, "pin sides", f"{len(design['pins'])} pins, "
                + (f"{len(wrong)} misplaced, such as {wrong[:3]}" if wrong else "each on its planned edge"))
    report.item(not middle_off, "clock and reset pins", "within a tenth of the width of the south edge's middle"
                + (f", except {middle_off}" if middle_off else ""))

    # Partition chains meet their own ports, through buffers at most
    drivers, loads = build_connectivity(design, macros)

    def source_port(net):
        for _ in range(32):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            if not re.match(r"^(BUF|INV|HB|CKINV)", design["components"][driver[0]]["master"]):
                return None
            net = design["component_nets"].get((driver[0], "A"))
        return None

    # One reset register for each partition, beside its reset pin
    reset_drivers, reset_faults, reset_distances = set(), [], []
    for inst in list(PARTITIONS) + ["u_rollup"]:
        # The path from the register: the register, and at most two inverters or buffers, each
        # driving only the next
        net, load, path = design["component_nets"].get((inst, "rst_n")), (inst, "rst_n"), []
        while net is not None:
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN" or loads.get(net, []) != [load]:
                net = None
                break
            path.append(driver[0])
            master = design["components"][driver[0]]["master"]
            if SEQUENTIAL.match(master):
                break
            if len(path) > 2 or not re.match(r"^(INV|BUF)", master):
                net = None
                break
            load, net = (driver[0], "A"), design["component_nets"].get((driver[0], "A"))
        if net is None:
            reset_faults.append(f"{inst}/rst_n not driven by a register of its own")
            continue
        if path[-1] in reset_drivers:
            reset_faults.append(f"{path[-1]} drives more than {inst}/rst_n")
        reset_drivers.add(path[-1])
        pin = macro_pin_point(design["components"][inst], macros[design["components"][inst]["master"]], "rst_n")
        for cell in path:
            component = design["components"][cell]
            if pin is None or component["xy"] is None:
                reset_faults.append(f"{inst}/rst_n or {cell} has no place")
                continue
            width, height = macros[component["master"]]["size"]
            middle = (component["xy"][0] + width / 2, component["xy"][1] + height / 2)
            distance = abs(middle[0] - pin[0]) + abs(middle[1] - pin[1])
            reset_distances.append(distance)
            if distance > RESET_REGISTER_MAX_UM:
                reset_faults.append(f"{cell} {distance:.1f} um from {inst}/rst_n")
    report.item(not reset_faults and len(reset_drivers) == len(PARTITIONS) + 1, "partition reset registers",
                f"{len(reset_drivers)} registers, each driving one partition's rst_n, with the cells between"
                + (f" at most {max(reset_distances):.1f} um from it" if reset_distances else "")
                + f", limit {RESET_REGISTER_MAX_UM:.0f} um"
                + (f"; {reset_faults[:3]}" if reset_faults else ""))

    wrong_chains = []
    for inst, base in chain_plan["bases"].items():
        count = chain_plan["hhd_rollup" if inst == "u_rollup" else "hhd_slice"]
        for index in range(count):
            net_in = design["component_nets"].get((inst, f"scan_in[{index}]"))
            net_out = design["component_nets"].get((inst, f"scan_out[{index}]"))
            ports_out = [pin for kind, pin in next_in_chain(design, loads, net_out) if kind == "PIN"] if net_out else []
            if source_port(net_in) != f"scan_in[{base + index}]":
                wrong_chains.append(f"{inst}/scan_in[{index}]")
            if ports_out != [f"scan_out[{base + index}]"]:
                wrong_chains.append(f"{inst}/scan_out[{index}]")
    report.item(not wrong_chains, "partition chains", "each partition chain on its own top ports"
                + (f", except {wrong_chains[:4]}" if wrong_chains else ""))


def check_partition(report, level, design, macros, settings):
    # Utilization of the core
    if not design["rows"]:
        report.item(False, "utilization", "no rows in the layout")
        return
    blocks = [macro_box(component, macros) for component in design["components"].values()
              if component["placed"] and macros.get(component["master"], {}).get("class", "").startswith("BLOCK")]
    areas = design["rows"] + blocks
    core = (min(box[0] for box in areas), min(box[1] for box in areas),
            max(box[2] for box in areas), max(box[3] for box in areas))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(macros[component["master"]]["size"][0] * macros[component["master"]]["size"][1]
               for component in design["components"].values()
               if component["master"] in macros and not re.match(r"^(FILLER|DECAP)", component["master"]))
    share = 100.0 * used / core_area
    target = UTILIZATION[level]
    setting = float(settings.get("utilization", "nan")) * 100
    report.item(abs(setting - target) < 0.5 and abs(share - target) <= UTILIZATION_TOLERANCE, "utilization",
                f"cells, taps and macros fill {share:.1f}% of the core, flow aims at {setting:.0f}%, "
                f"target {target:.0f}% within {UTILIZATION_TOLERANCE:.0f} points")

    # Memory macros: one row for the slice, pin edges away from the core's edge
    rams = {name: component for name, component in design["components"].items()
            if macros.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    pins_left = {"N": True, "FS": True, "FN": False, "S": False}
    bad = []
    for name, component in rams.items():
        box = macro_box(component, macros)
        facing = "west" if pins_left.get(component["orient"], True) else "east"
        if component["orient"] not in pins_left:
            bad.append(f"{name} turned {component['orient']}")
        gap = box[0] - core[0] if facing == "west" else core[2] - box[2]
        if gap < 1.0:
            bad.append(f"{name} pins against the core's {facing} edge")
    if level == "hhd_slice":
        rows = {round(component["xy"][1], 3) for component in rams.values()}
        ordered = sorted(rams.items(), key=lambda item: item[1]["xy"][0])
        orients = [component["orient"] for _, component in ordered]
        paired = all(orients[index] == ("FN" if index % 2 == 0 else "N") for index in range(len(orients)))
        if len(rows) != 1:
            bad.append(f"ways in {len(rows)} rows")
        if not paired:
            bad.append(f"ways turned {orients}, planned mirrored pairs FN N")
        if rows and max(rows) + max(macro_box(component, macros)[3] - component["xy"][1] for component in rams.values()) < core[3] - 5.0:
            bad.append("way row away from the north edge")
    report.item(bool(rams) and not bad, "macro orientation",
                f"{len(rams)} macros" + (f": {bad[:4]}" if bad else ", pin edges facing the logic"))

    # Pin sides in the partition's own frame
    if level == "hhd_slice":
        rules = [(r"^(key_|win_|slice_id)", "south"), (r"^(cand_|cfg_)", "east"),
                 (r"^(clk|rst_n|scan_)", "south")]
    else:
        rules = [(r"^(rpt_|cfg_|win_end)", "north"), (r"^(clk|rst_n|scan_)", "south")]
    wrong = []
    for name, pin in design["pins"].items():
        expected = next((edge for pattern, edge in rules if re.match(pattern, name)), None)
        if level == "hhd_rollup" and re.match(r"^cand_(valid|credit|data)\[(\d+)\]", name):
            bit = int(re.match(r"^cand_\w+\[(\d+)\]", name).group(1))
            slice_index = bit // 72 if name.startswith("cand_data") else bit
            expected = "west" if slice_index in (0, 2) else "east"
        if expected is None or name in ("VDD", "VSS"):
            continue
        side = edge_of(pin["xy"], design["die"]) if pin["xy"] else "unplaced"
        if side != expected:
            wrong.append(f"{name} on {side}, planned {expected}")
    report.item(not wrong, "pin sides", f"{len(design['pins'])} pins, "
                + (f"{len(wrong)} misplaced, such as {wrong[:3]}" if wrong else "each on its planned edge"))


# Every wire, via and pin shape of the routed layout within the die
def check_within_die(report, routed_def, tech_lef):
    try:
        layout = DefShapes(routed_def, tech_lef)
        counts, outside, reach = {}, [], {}
        x1, y1, x2, y2 = layout.die
        for shape in layout.all_shapes():
            kind, name, layer, rect = shape[:4]
            counts[kind] = counts.get(kind, 0) + 1
            over = max(x1 - rect[0], y1 - rect[1], rect[2] - x2, rect[3] - y2)
            if over > 0:
                outside.append((kind, name, layer, rect))
                key = (kind, name if kind != "wire" or name in ("VDD", "VSS") else "signal", layer)
                reach[key] = max(reach.get(key, 0), over)
    except (DefError, OSError, ValueError, IndexError) as error:
        report.item(False, "within die", f"{routed_def} not read: {error}")
        return
    scale = layout.units / 1000.0
    read = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) + " shapes"
    if not counts.get("wire") or not counts.get("via") or not counts.get("pin"):
        report.item(False, "within die", f"{routed_def}: {read}, which lacks wires, vias or pins")
        return
    worst = sorted(reach.items(), key=lambda item: -item[1])[:8]
    detail = "; ".join(f"{kind} {name} {layer} {over / scale:g} nm" for (kind, name, layer), over in worst)
    report.item(not outside, "within die",
                f"{read} of {routed_def}; " + (f"{len(outside)} reach past the die: {detail}" if outside
                                               else "all within the die"))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets.")
    parser.add_argument("level", choices=["hhd_top", "hhd_slice", "hhd_rollup"])
    parser.add_argument("def_file", help="placed layout (DEF)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition's abstract")
    parser.add_argument("--settings", help="the level's flow settings (Tcl)")
    parser.add_argument("--routed", help="the top's routed layout (DEF), whose shapes must lie within the die")
    arguments = parser.parse_args()
    level = arguments.level
    report = Report()
    flow_folder = "flow/top" if level == "hhd_top" else f"flow/{level}"
    settings_file = arguments.settings or f"{flow_folder}/settings.tcl"
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = [f"{platform}/asap7_tech_1x_201209.lef"] + [f"{platform}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += {"hhd_slice": [f"{platform}/fakeregfile_128x64.lef"], "hhd_rollup": [f"{platform}/fakeram_256x64.lef"]}.get(level, [])
    print(f"check_floorplan: {level} from {arguments.def_file}", flush=True)
    try:
        macros, _ = read_lef(lefs + arguments.lef)
        print(f"check_floorplan: {len(macros)} LEF macros read", flush=True)
        design = read_def(arguments.def_file)
        print(f"check_floorplan: {len(design['components'])} instances, {len(design['pins'])} pins, "
              f"{len(design['nets'])} nets read", flush=True)
        settings = read_settings([settings_file])
        chain_plan = read_chains(PACKAGE)
        unknown = sorted({component["master"] for component in design["components"].values()} - set(macros))
        if unknown:
            raise InputError(f"no LEF for {unknown[:5]}")
    except (InputError, OSError, ValueError) as error:
        report.item(False, "inputs", str(error))
        print(f"{report.passed} passed, {report.failed} failed")
        return 1
    report.item(True, "inputs", f"{arguments.def_file}, {settings_file}")
    build_connectivity(design, macros)

    halo = [float(value) for value in settings.get("macro_halo", "0 0").split()]
    halo = halo * 2 if len(halo) == 1 else halo
    flow_files = sorted(glob.glob(f"{flow_folder}/*.tcl")) + sorted(glob.glob("flow/*.tcl"))
    abstracts = ["hhd_slice", "hhd_rollup"] if level == "hhd_top" else []
    if level == "hhd_top":
        check_top(report, design, macros, settings, chain_plan)
        if arguments.routed:
            check_within_die(report, arguments.routed, lefs[0])
        else:
            print("NOTE within die: not run, since no routed layout was given (--routed); placement only", flush=True)
    else:
        check_partition(report, level, design, macros, settings)
    check_keepouts(report, design, macros, halo)
    check_layers(report, level, design, macros, settings, flow_files, abstracts)
    chain_count = chain_plan["all"] if level == "hhd_top" else chain_plan[level]
    check_chains(report, level, design, macros, chain_count, chain_plan)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
