#!/usr/bin/env python3
"""Metal and via layers that a metal-only ECO changed, from the routed base DEF and the ECO's DEF"""

import argparse
import collections
import os
import sys

from def_shapes import DefError, DefShapes

ALLOWED_TOP = 6


def layer_level(layer):
    digits = "".join(character for character in layer if character.isdigit())
    if not digits:
        return -1
    return int(digits) + (0.5 if layer.startswith("V") else 0)


def shapes_by_net(path, tech_lef, section):
    layout = DefShapes(path, tech_lef)
    nets = collections.defaultdict(set)
    for shape in layout.net_shapes(section):
        nets[shape[1]].add((shape[2], shape[3]))
    return nets


def main():
    parser = argparse.ArgumentParser(description="List the layers that a metal-only ECO changed.")
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--out", help="report file")
    arguments = parser.parse_args()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    tech_lef = f"{platform}/asap7_tech_1x_201209.lef"
    lines = []
    failed = False
    try:
        print(f"metal_layers: reading {arguments.base_def} and {arguments.eco_def}", flush=True)
        base = shapes_by_net(arguments.base_def, tech_lef, "NETS")
        eco = shapes_by_net(arguments.eco_def, tech_lef, "NETS")
        base_supply = shapes_by_net(arguments.base_def, tech_lef, "SPECIALNETS")
        eco_supply = shapes_by_net(arguments.eco_def, tech_lef, "SPECIALNETS")
    except (DefError, OSError, ValueError, KeyError) as error:
        print(f"metal_layers: FAIL, {error}")
        return 1
    if not base or not eco:
        print("metal_layers: FAIL, a DEF holds no routed nets")
        return 1

    added = collections.Counter()
    removed = collections.Counter()
    nets_changed = collections.Counter()
    for net in set(base) | set(eco):
        before, after = base.get(net, set()), eco.get(net, set())
        layers = set()
        for layer, _ in after - before:
            added[layer] += 1
            layers.add(layer)
        for layer, _ in before - after:
            removed[layer] += 1
            layers.add(layer)
        for layer in layers:
            nets_changed[layer] += 1
    supply_changed = sorted(net for net in set(base_supply) | set(eco_supply)
                            if base_supply.get(net, set()) != eco_supply.get(net, set()))

    lines.append(f"{'layer':8} {'nets':>6} {'shapes added':>13} {'shapes removed':>15}")
    for layer in sorted(set(added) | set(removed), key=lambda name: (layer_level(name), name)):
        lines.append(f"{layer:8} {nets_changed[layer]:6d} {added[layer]:13d} {removed[layer]:15d}")
    above = sorted(layer for layer in set(added) | set(removed) if layer_level(layer) > ALLOWED_TOP)
    lines.append("")
    lines.append(f"signal nets changed: {len({net for net in set(base) | set(eco) if base.get(net) != eco.get(net)})}")
    lines.append(f"supply nets changed: {', '.join(supply_changed) if supply_changed else 'none'}")
    lines.append(f"layers above M{ALLOWED_TOP} or V{ALLOWED_TOP - 1} changed: {', '.join(above) if above else 'none'}")
    if supply_changed or above:
        failed = True
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as report:
            report.write(text + "\n")
    print(f"metal_layers: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
