#!/usr/bin/env python3
"""Frozen check of an ECO layout against its base: macros and power grid

The ECO revision may add, remove, resize and move standard cells, so the sign-off's frozen
keys for placement and base layers cannot hold it. This check holds what must not change:
every macro's place and orientation, and every special-net wire, via and pin shape of the
supplies. With --bad it first spoils a copy of the ECO layout (one macro moved, or one strap
removed) and then expects the check to fail on it.
"""

import argparse
import collections
import os
import re
import sys
import tempfile

from def_shapes import DefError, DefShapes

SUPPLIES = ("VDD", "VSS")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def macros_of(layout):
    return {name: (component["master"], component["status"], component["xy"], component["orient"])
            for name, component in layout.components.items() if not STANDARD_CELL.search(component["master"])}


def grid_of(layout):
    shapes = collections.Counter()
    for shape in layout.net_shapes("SPECIALNETS"):
        if shape[1] in SUPPLIES:
            shapes[(shape[0], shape[1], shape[2], shape[3]) + tuple(shape[4:])] += 1
    for shape in layout.pin_shapes():
        if shape[1] in SUPPLIES:
            shapes[shape] += 1
    return shapes


def compare(base_path, eco_path, tech_lef):
    failed = 0

    def item(ok, name, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        failed += 0 if ok else 1

    try:
        base = DefShapes(base_path, tech_lef)
        eco = DefShapes(eco_path, tech_lef)
        base_macros, eco_macros = macros_of(base), macros_of(eco)
        base_grid, eco_grid = grid_of(base), grid_of(eco)
    except (DefError, OSError, ValueError, IndexError) as error:
        item(False, "inputs", str(error))
        return 1
    item(base.die == eco.die, "outline", f"die {base.die} and {eco.die}")

    moved = [name for name in base_macros if eco_macros.get(name) != base_macros[name]]
    added = [name for name in eco_macros if name not in base_macros]
    details = [f"{name}: {base_macros[name][2:]} -> {eco_macros[name][2:] if name in eco_macros else 'removed'}"
               for name in moved[:4]] + [f"{name}: added" for name in added[:4]]
    item(bool(base_macros) and not moved and not added, "macros",
         f"{len(base_macros)} macros in the base, {len(eco_macros)} in the ECO; "
         + ("; ".join(details) if details else "every place and orientation unchanged"))

    missing = base_grid - eco_grid
    extra = eco_grid - base_grid
    kinds = collections.Counter(key[0] for key in base_grid.elements())
    sample = [f"missing {key[:4]}" for key in list(missing)[:3]] + [f"new {key[:4]}" for key in list(extra)[:3]]
    item(bool(base_grid) and not missing and not extra, "power grid",
         f"{sum(base_grid.values())} shapes of {', '.join(SUPPLIES)} in the base "
         f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
         f"{sum(eco_grid.values())} in the ECO; "
         + ("; ".join(sample) + f" ({sum(missing.values())} missing, {sum(extra.values())} new)" if sample
            else "every shape unchanged"))
    print(f"check_frozen_eco: {'FAIL' if failed else 'PASS'}, {failed} of 3 items failed", flush=True)
    return 1 if failed else 0


# Spoiled copies of the ECO layout
def spoil(eco_path, how, out_path):
    text = open(eco_path).read()
    if how == "macro":
        components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
        for line in components.splitlines():
            words = line.split()
            if len(words) > 2 and words[0] == "-" and not STANDARD_CELL.search(words[2]):
                spoiled = re.sub(r"(\+ (?:PLACED|FIXED) \( )(-?\d+)",
                                 lambda found: found.group(1) + str(int(found.group(2)) + 1080), line, count=1)
                if spoiled == line:
                    continue
                text = text.replace(line, spoiled, 1)
                print(f"spoil: moved {words[1]} by 1,080 units east")
                break
        else:
            raise SystemExit("spoil: no placed macro to move")
    elif how == "strap":
        special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
        straps = [line for line in re.finditer(r"^\s*NEW (\S+) (\d+) \+ SHAPE STRIPE \( [^)]*\) \( [^)]*\)\s*$",
                                               special.group(0), re.M) if int(line.group(2)) > 100]
        if not straps:
            raise SystemExit("spoil: no strap to remove")
        strap = straps[len(straps) // 2]
        start = special.start() + strap.start()
        text = text[:start] + text[start + len(strap.group(0)) + 1:]
        print(f"spoil: removed strap '{strap.group(0).strip()}'")
    open(out_path, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description="Hold an ECO layout's macros and power grid to its base layout.")
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--bad", choices=["macro", "strap"], action="append", default=[],
                        help="also spoil a copy of the ECO layout this way and expect a failure")
    arguments = parser.parse_args()
    tech_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/asap7_tech_1x_201209.lef")
    status = compare(arguments.base_def, arguments.eco_def, tech_lef)
    for how in arguments.bad:
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, f"spoiled_{how}.def")
            spoil(arguments.eco_def, how, path)
            print(f"check_frozen_eco: on a copy with one {how} spoiled, a failure is expected", flush=True)
            if compare(arguments.base_def, path, tech_lef) == 0:
                print(f"check_frozen_eco: FAIL, the copy with one {how} spoiled passed", flush=True)
                status = 1
            else:
                print(f"check_frozen_eco: the copy with one {how} spoiled failed, as it must", flush=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
