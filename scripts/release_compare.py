#!/usr/bin/env python3
"""Before-and-after tables of two release runs

Reads the sign-off report (signoff/RUN/report.json) of each level and revision in two build
folders, and counts the hold buffers in each routed netlist: instances named holdN, which the
hold repair names so, and instances of the kit's HB delay cells, which also counts delay cells
that the clock tree or the ECO stage placed. Prints reStructuredText tables of the sign-off's
power groups, timing, static drop, cells and hold buffers, old against new.

Exits with 1 when a report, a figure or a netlist is missing or cannot be read: a table is
never printed with a gap.
"""

import argparse
import json
import os
import re
import sys

RUNS = (
    ("hhd_slice", "hhd_slice/6_final.v"),
    ("hhd_rollup", "hhd_rollup/6_final.v"),
    ("hhd_top", "hhd_top/7_eco.v"),
    ("hhd_slice-eco", "eco/hhd_slice/8_eco.v"),
    ("hhd_top-eco", "eco/hhd_top/8_eco.v"),
)
POWER = (
    ("power_mw", "Total"),
    ("internal_power_mw", "Internal"),
    ("switching_power_mw", "Switching"),
    ("leakage_power_mw", "Leakage"),
    ("clock_power_mw", "Clock"),
    ("sequential_power_mw", "Sequential"),
    ("combinational_power_mw", "Combinational"),
    ("macro_power_mw", "Macro"),
)
TIMING = (
    ("setup_slack_func_SS_ns", "Setup, func, SS", "ps"),
    ("hold_slack_func_FF_ns", "Hold, func, FF", "ps"),
    ("setup_slack_shift_SS_ns", "Setup, shift, SS", "ps"),
    ("hold_slack_shift_FF_ns", "Hold, shift, FF", "ps"),
)
IR = (
    ("ir_drop_pct", "Static drop, % of supply", "pct"),
    ("ir_drop_mv", "Static drop, mV", "mv"),
)
CELLS = (
    ("synth_cells", "Cells at synthesis", "count"),
    ("placed_cells", "Cells placed", "count"),
    ("cell_area_um2", "Standard-cell area, um2", "area"),
    ("wire_length_um", "Wire length, um", "count"),
)
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\?\S+)\s*\(")


class Fail(Exception):
    pass


def figures(build, run):
    path = os.path.join(build, "signoff", run, "report.json")
    if not os.path.isfile(path):
        raise Fail(f"sign-off report is missing: {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Fail(f"sign-off report cannot be read: {path}: {error}")
    values = report.get("figures")
    if not isinstance(values, dict):
        raise Fail(f"sign-off report has no figures: {path}")
    return path, values


def figure(values, key, path):
    if key not in values or not isinstance(values[key], (int, float)):
        raise Fail(f"figure {key} is missing from {path}")
    return values[key]


def hold_buffers(build, netlist):
    path = os.path.join(build, netlist)
    if not os.path.isfile(path):
        raise Fail(f"netlist is missing: {path}")
    named = delay = instances = 0
    with open(path) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            instances += 1
            if re.fullmatch(r"hold\d+", match.group(2)):
                named += 1
            if match.group(1).startswith("HB"):
                delay += 1
    if instances == 0:
        raise Fail(f"netlist holds no instance: {path}")
    return named, delay


def show(value, kind):
    if kind == "ps":
        return f"{value * 1000:+.1f}"
    if kind == "pct":
        return f"{value:.2f}"
    if kind == "mv":
        return f"{value:.2f}"
    if kind == "area":
        return f"{value:,.1f}"
    if kind == "mw":
        return f"{value:.2f}"
    return f"{int(round(value)):,}"


def change(old, new, kind):
    delta = new - old
    if kind == "ps":
        return f"{delta * 1000:+.1f}"
    if kind in ("pct", "mv", "mw"):
        return f"{delta:+.2f}"
    if kind == "area":
        return f"{delta:+,.1f}"
    return f"{int(round(delta)):+,}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0], epilog=__doc__.split("\n", 2)[2],
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("old", metavar="OLD_BUILD", help="build folder of the earlier release run")
    parser.add_argument("new", metavar="NEW_BUILD", help="build folder of the new release run")
    parser.add_argument("--old-label", default="old")
    parser.add_argument("--new-label", default="new")
    args = parser.parse_args()
    try:
        data = {}
        for side, build in (("old", args.old), ("new", args.new)):
            for run, netlist in RUNS:
                path, values = figures(build, run)
                keys = [key for key, _ in POWER] + [key for key, _, _ in TIMING + IR + CELLS]
                data[side, run] = {key: figure(values, key, path) for key in keys}
                data[side, run]["hold_named"], data[side, run]["hold_delay"] = hold_buffers(build, netlist)
    except Fail as error:
        print(f"release_compare: FAIL {error}", file=sys.stderr)
        return 1

    old, new = args.old_label, args.new_label
    out = [f"Tables by ``scripts/release_compare.py``: {old} is ``{args.old}``, {new} is ``{args.new}``.", ""]
    for run, _ in RUNS:
        rows = []
        for key, name in POWER:
            a, b = data["old", run][key], data["new", run][key]
            rows.append([name, show(a, "mw"), show(b, "mw"), change(a, b, "mw")])
        out.append(table(f"{run}, sign-off power groups at TT, mW", ["Group", old, new, "Change"], rows))
    for title, items in (("Timing slack, ps", TIMING), ("Static IR drop", IR), ("Cells and wires", CELLS)):
        rows = []
        for key, name, kind in items:
            for run, _ in RUNS:
                a, b = data["old", run][key], data["new", run][key]
                rows.append([name, run, show(a, kind), show(b, kind), change(a, b, kind)])
        out.append(table(title, ["Figure", "Run", old, new, "Change"], rows))
    rows = []
    for key, name in (("hold_named", "Hold repair buffers (holdN)"), ("hold_delay", "HB delay cells")):
        for run, _ in RUNS:
            a, b = data["old", run][key], data["new", run][key]
            rows.append([name, run, f"{a:,}", f"{b:,}", f"{b - a:+,}"])
    out.append(table("Hold buffers in the routed netlists", ["Figure", "Run", old, new, "Change"], rows))
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
