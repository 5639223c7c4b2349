#!/usr/bin/env python3
"""Targets check"""

import argparse
import hashlib
import json
import os
import re
import sys

LEVELS = ("hhd_slice", "hhd_rollup", "hhd_top")
PARTITIONS = ("hhd_slice", "hhd_rollup")
STAGES = ("7_eco", "6_final", "5_route", "5_2_route", "4_groute", "3_cts", "2_place")

# Utilization is a floorplan target. The floorplan sizes each core for the scan flops, the hold
# buffers at the macros and the taps, so a placed or routed partition that lands more than two
# points away (about 4% of its cell area) was sized on a wrong estimate.
UTILIZATION = {"hhd_slice": 52.0, "hhd_rollup": 54.0}
UTILIZATION_TOLERANCE = 2.0

CHANNEL_MAX_UM = 12.0
OUTLINE_RATIO = 2.0
OUTLINE_TOLERANCE = 0.01
SLVT_MAX_PCT = 28.0
IR_TOTAL_MAX_PCT = 3.0
TOP_LAYER = {"hhd_slice": 6, "hhd_rollup": 6, "hhd_top": 7}

# Every partition input takes a hold budget of -40 ps against its own mean clock arrival, so the
# clocks at the two ends of a path across a boundary may differ by at most that much.
PORT_SKEW_MAX_PS = 40.0

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KIT_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeram_256x64.lef")


class NotMeasured(Exception):
    pass


class Report:
    def __init__(self, path):
        self.lines = []
        self.failed = 0
        self.path = path

    def item(self, ok, name, detail):
        line = f"{'PASS' if ok else 'FAIL'} {name}: {detail}"
        print(line, flush=True)
        self.lines.append(line)
        if not ok:
            self.failed += 1

    def missing(self, name, reason):
        self.item(False, name, f"not measured, {reason}")

    def write(self):
        with open(self.path, "w") as output:
            output.write("\n".join(self.lines) + "\n")


# Inputs
def latest_def(build, level):
    for stage in STAGES:
        path = os.path.join(build, level, f"{stage}.def")
        if os.path.isfile(path):
            return stage, path
    raise NotMeasured(f"{level} has no placed DEF in {os.path.join(build, level)}")


def read_lef_sizes(paths):
    """Sizes of the macros and sites, in um."""
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NotMeasured(f"no LEF {path}")
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    if not sizes:
        raise NotMeasured(f"no cell sizes in {paths}")
    return sizes


def read_def(path):
    print(f"check_targets: reading {path}", flush=True)
    text = open(path, errors="replace").read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA ((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not die:
        raise NotMeasured(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    design = {"path": path, "die_points": points, "rows": [], "components": {}, "pin_layers": set(),
              "wire_layers": set(), "special_layers": set(), "signal_wires": 0}

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups()[1:])
        design["rows"].append((row.group(1), x / scale, y / scale, count_x, count_y, step_x / scale, step_y / scale))

    def section(name):
        match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise NotMeasured(f"{path} has no {name} section")
        entries = [entry.strip() for entry in match.group(2).split(";\n") if entry.strip()]
        if len(entries) != int(match.group(1)) or not all(entry.startswith("-") for entry in entries):
            raise NotMeasured(f"{path}: {len(entries)} entries read in {name}, which declares {match.group(1)}")
        return entries

    for entry in section("COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(words) < 3:
            raise NotMeasured(f"{path}: component line '{entry[:60]}' cannot be read")
        design["components"][words[1]] = {
            "master": words[2],
            "xy": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    for entry in section("PINS"):
        design["pin_layers"].update(re.findall(r"\+ LAYER (\S+)", entry))
    for entry in section("SPECIALNETS"):
        design["special_layers"].update(wire_layers(entry))
    for entry in section("NETS"):
        layers = wire_layers(entry)
        if layers:
            design["signal_wires"] += 1
            design["wire_layers"].update(layers)
    return design


def wire_layers(entry):
    layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", entry))
    for lower, upper in re.findall(r"\bVIA(\d)(\d)\b", entry):
        layers.update((f"M{lower}", f"M{upper}"))
    return layers


def die_box(design):
    xs = [point[0] for point in design["die_points"]]
    ys = [point[1] for point in design["die_points"]]
    return min(xs), min(ys), max(xs), max(ys)


def placed_box(component, size):
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["xy"]
    return x, y, x + width, y + height


# Utilization of a partition's core: cells, taps and macros over the span of its rows and macros
def check_utilization(report, level, design, sizes, stage):
    name = f"utilization {level}"
    if not design["rows"]:
        raise NotMeasured(f"{design['path']} has no rows")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sizes:
            raise NotMeasured(f"row site {site} has no size")
        boxes.append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y + sizes[site][1]))
    used = 0.0
    unknown = set()
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        used += sizes[master][0] * sizes[master][1]
        if component["xy"] is not None and "_ASAP7_75t_" not in master:
            boxes.append(placed_box(component, sizes[master]))
    if unknown:
        raise NotMeasured(f"no size for {sorted(unknown)[:4]}")
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    share = 100.0 * used / ((core[2] - core[0]) * (core[3] - core[1]))
    target = UTILIZATION[level]
    report.item(abs(share - target) <= UTILIZATION_TOLERANCE, name,
                f"{share:.1f}% of the {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core at {stage}, "
                f"target {target:.0f}% within {UTILIZATION_TOLERANCE:.0f} points")


# Channels of the top: from each partition to the next partition or die edge in each direction
def check_channels(report, top, partition_sizes, stage):
    boxes = {}
    for name, component in top["components"].items():
        if component["master"] in partition_sizes:
            if component["xy"] is None:
                raise NotMeasured(f"{name} is not placed in {top['path']}")
            boxes[name] = placed_box(component, partition_sizes[component["master"]])
    if len(boxes) != 5:
        raise NotMeasured(f"{top['path']} holds {len(boxes)} partitions, not 5")
    left, bottom, right, top_edge = die_box(top)
    channels = []
    for name, (x0, y0, x1, y1) in sorted(boxes.items()):
        others = [box for other, box in boxes.items() if other != name]
        west = [x0 - box[2] for box in others if box[1] < y1 and box[3] > y0 and box[2] <= x0 + 1e-6]
        east = [box[0] - x1 for box in others if box[1] < y1 and box[3] > y0 and box[0] >= x1 - 1e-6]
        south = [y0 - box[3] for box in others if box[0] < x1 and box[2] > x0 and box[3] <= y0 + 1e-6]
        north = [box[1] - y1 for box in others if box[0] < x1 and box[2] > x0 and box[1] >= y1 - 1e-6]
        channels += [(f"{name} west", min(west + [x0 - left])), (f"{name} east", min(east + [right - x1])),
                     (f"{name} south", min(south + [y0 - bottom])), (f"{name} north", min(north + [top_edge - y1]))]
    overlaps = [f"{first} and {second}" for first in boxes for second in boxes if first < second
                and boxes[first][0] < boxes[second][2] - 1e-6 and boxes[second][0] < boxes[first][2] - 1e-6
                and boxes[first][1] < boxes[second][3] - 1e-6 and boxes[second][1] < boxes[first][3] - 1e-6]
    widest = max(channels, key=lambda channel: channel[1])
    wide = [f"{name} {size:.2f}" for name, size in channels if size > CHANNEL_MAX_UM + 1e-6]
    outside = [f"{name} {size:.2f}" for name, size in channels if size < -1e-6]
    detail = f"widest {widest[0]} {widest[1]:.3f} um of {len(channels)} at {stage}, limit {CHANNEL_MAX_UM} um"
    if wide:
        detail += f"; too wide: {', '.join(wide)}"
    if outside:
        detail += f"; beyond the die edge: {', '.join(outside)}"
    if overlaps:
        detail += f"; overlapping: {', '.join(overlaps)}"
    report.item(not wide and not outside and not overlaps, "top channels", detail)


def check_outline(report, top, stage):
    points = top["die_points"]
    left, bottom, right, top_edge = die_box(top)
    rectangle = len(points) == 2 or (len(points) == 4 and {point[0] for point in points} == {left, right}
                                     and {point[1] for point in points} == {bottom, top_edge})
    width, height = right - left, top_edge - bottom
    ratio = width / height
    report.item(rectangle and abs(ratio / OUTLINE_RATIO - 1) <= OUTLINE_TOLERANCE and width > height, "top outline",
                f"{'rectangle' if rectangle else 'not a rectangle'} {width:.3f} x {height:.3f} um, "
                f"width over height {ratio:.4f} at {stage}, target {OUTLINE_RATIO} within 1%, wider than tall")


def slvt_counts(design):
    cells = [component["master"] for component in design["components"].values()
             if "_ASAP7_75t_" in component["master"] and not PHYSICAL_ONLY.match(component["master"])]
    return sum(master.endswith("_ASAP7_75t_SL") for master in cells), len(cells)


# Static drop of each level from the sign-off report of its current layout
def ir_drop(build, level, grade=""):
    path = os.path.join(build, "signoff", level + grade, "report.json")
    if not os.path.isfile(path):
        raise NotMeasured(f"no sign-off report {path}")
    data = json.load(open(path))
    if data.get("early") or "ir" in data.get("not_run", []):
        raise NotMeasured(f"{path} did not run the ir check")
    for input_path, digest in data.get("inputs", {}).items():
        if input_path.endswith(".def"):
            if not os.path.isfile(input_path):
                raise NotMeasured(f"{path} judged {input_path}, which no longer exists")
            if hashlib.sha256(open(input_path, "rb").read()).hexdigest() != digest:
                raise NotMeasured(f"{path} judged an older {input_path}")
    figure = data.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        figure = data.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        raise NotMeasured(f"{path} has no ir_drop_pct figure")
    return float(figure)


# Flat timing results of one corner in the functional mode
def read_flat_summary(flat, corner):
    path = os.path.join(flat, f"func_{corner}.summary")
    if not os.path.isfile(path):
        raise NotMeasured(f"no flat timing summary {path}; run make flat-timing")
    summary_time = os.path.getmtime(path)
    results = {"insertion": {}, "databases": {}}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "netlist" and len(words) == 4:
            results["databases"][words[1]] = words[3]
        elif words[0] == "clocks":
            results["clocks"] = " ".join(words[1:])
        elif words[0] == "insertion" and len(words) == 10 and words[1] != "not":
            results["insertion"][words[1]] = (int(words[2]), float(words[5]), float(words[7]), float(words[9]))
        elif words[0] == "port_skew" and len(words) == 2:
            results["skew"] = float(words[1])
        elif words[0] == "verdict":
            results["verdict"] = words[1]
    if "verdict" not in results:
        raise NotMeasured(f"{path} ends before its verdict: the flat timing session stopped")
    for level in LEVELS:
        database = results["databases"].get(level)
        if database is None:
            raise NotMeasured(f"{path} names no database of {level}")
        if not os.path.isfile(database) or os.path.getmtime(database) > summary_time:
            raise NotMeasured(f"{database} changed after the flat timing run; run make flat-timing")
    if not results["clocks"].startswith("propagated"):
        raise NotMeasured(f"clocks {results['clocks']}")
    if "skew" not in results or not results["insertion"]:
        raise NotMeasured(f"{path} has no insertion or skew figures")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--flat", default="build/checks/flat")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--report", default="build/checks/targets.txt")
    parser.add_argument("--grade", default="", help="suffix of the grade's sign-off runs, such as _1250")
    args = parser.parse_args()
    report = Report(args.report)

    # Layouts of every level
    designs, stages = {}, {}
    for level in LEVELS:
        try:
            stages[level], path = latest_def(args.build, level)
            designs[level] = read_def(path)
        except NotMeasured as error:
            report.missing(f"layout {level}", str(error))
    try:
        sizes = read_lef_sizes([os.path.join(args.lef_dir, name) for name in KIT_LEFS])
    except NotMeasured as error:
        sizes = None
        report.missing("cell sizes", str(error))

    # Utilization of the partitions
    for level in PARTITIONS:
        if level not in designs or sizes is None:
            report.missing(f"utilization {level}", "no layout or cell sizes")
            continue
        try:
            check_utilization(report, level, designs[level], sizes, stages[level])
        except NotMeasured as error:
            report.missing(f"utilization {level}", str(error))

    # Channels and outline of the top, with each partition at the size of its own layout
    if "hhd_top" in designs and all(level in designs for level in PARTITIONS):
        partition_sizes = {}
        for level in PARTITIONS:
            left, bottom, right, top_edge = die_box(designs[level])
            partition_sizes[level] = (right - left, top_edge - bottom)
        try:
            check_channels(report, designs["hhd_top"], partition_sizes, stages["hhd_top"])
        except NotMeasured as error:
            report.missing("top channels", str(error))
        check_outline(report, designs["hhd_top"], stages["hhd_top"])
    else:
        report.missing("top channels", "the top or a partition has no layout")
        if "hhd_top" in designs:
            check_outline(report, designs["hhd_top"], stages["hhd_top"])
        else:
            report.missing("top outline", "the top has no layout")

    # SLVT share at each level, and over the whole chip with four slices
    total_slvt = total_cells = 0
    for level in LEVELS:
        if level not in designs:
            report.missing(f"SLVT {level}", "no layout")
            continue
        slvt, cells = slvt_counts(designs[level])
        if cells == 0:
            report.missing(f"SLVT {level}", f"no cells in {designs[level]['path']}")
            continue
        copies = 4 if level == "hhd_slice" else 1
        total_slvt += copies * slvt
        total_cells += copies * cells
        share = 100.0 * slvt / cells
        report.item(share <= SLVT_MAX_PCT, f"SLVT {level}",
                    f"{slvt} of {cells} cells, {share:.1f}% at {stages[level]}, limit {SLVT_MAX_PCT:.0f}%")
    if total_cells and len(designs) == len(LEVELS):
        share = 100.0 * total_slvt / total_cells
        report.item(share <= SLVT_MAX_PCT, "SLVT chip",
                    f"{total_slvt} of {total_cells} cells with four slices, {share:.1f}%, limit {SLVT_MAX_PCT:.0f}%")

    # Static drop of each partition and the top together. The figure of a level is its worst
    # rail, so the sum bounds each rail's.
    drops = {}
    for level in LEVELS:
        try:
            drops[level] = ir_drop(args.build, level, args.grade)
        except NotMeasured as error:
            report.missing(f"static IR {level}", str(error))
    for level in PARTITIONS:
        if level in drops and "hhd_top" in drops:
            total = drops[level] + drops["hhd_top"]
            report.item(total <= IR_TOTAL_MAX_PCT, f"static IR {level} with top",
                        f"{drops[level]:.2f}% + {drops['hhd_top']:.2f}% = {total:.2f}% on the worst rail, "
                        f"limit {IR_TOTAL_MAX_PCT:.0f}%")
        else:
            report.missing(f"static IR {level} with top", "a level's drop is not measured")

    # Clock at the partition port registers, from flat timing
    for corner in ("slow", "fast"):
        try:
            results = read_flat_summary(args.flat, corner)
        except NotMeasured as error:
            report.missing(f"port clock skew {corner}", str(error))
            report.missing(f"port clock insertion {corner}", str(error))
            continue
        report.item(results["skew"] <= PORT_SKEW_MAX_PS, f"port clock skew {corner}",
                    f"{results['skew']:.1f} ps between the earliest and latest port register, "
                    f"limit {PORT_SKEW_MAX_PS:.0f} ps")
        means = {group: values[2] for group, values in results["insertion"].items()}
        spread = max(means.values()) - min(means.values())
        report.item(spread <= PORT_SKEW_MAX_PS, f"port clock insertion {corner}",
                    ", ".join(f"{group} {mean:.1f}" for group, mean in sorted(means.items()))
                    + f" ps mean; the levels differ by {spread:.1f} ps, limit {PORT_SKEW_MAX_PS:.0f} ps")

    # Routing layers: wires, vias, pins and supply straps
    for level in LEVELS:
        if level not in designs:
            report.missing(f"layers {level}", "no layout")
            continue
        design = designs[level]
        used = design["wire_layers"] | design["special_layers"] | {layer for layer in design["pin_layers"]
                                                                     if re.fullmatch(r"M\d+", layer)}
        highest = max((int(layer[1:]) for layer in used), default=0)
        limit = TOP_LAYER[level]
        if design["signal_wires"] == 0:
            report.missing(f"layers {level}", f"no signal routing yet at {stages[level]} "
                           f"(pins and supply reach M{highest}, limit M{limit})")
            continue
        report.item(highest <= limit, f"layers {level}",
                    f"{design['signal_wires']} routed nets, wires, pins and supply up to M{highest} "
                    f"at {stages[level]}, limit M{limit}")

    report.write()
    print(f"check_targets: {report.failed} of {len(report.lines)} items failed, see {args.report}", flush=True)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
