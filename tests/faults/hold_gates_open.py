#!/usr/bin/env python3
# Memory clock gates held open

# Ties the test enable of every clock gate whose name matches the pattern high in a routed DEF,
# by turning the tie cell that holds it low into a tie-high cell. The wires stay as routed.

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: hold_gates_open.py DEF GATE_PATTERN")
    path, gate_pattern = sys.argv[1:]
    with open(path) as source:
        text = source.read()

    # Find the test enable net of each matching gate
    nets_start = text.index("\nNETS ")
    nets_end = text.index("\nEND NETS", nets_start)
    nets = text[nets_start:nets_end]
    ties = {}
    for match in re.finditer(r"\n\s*- (\S+)((?:\s+\( \S+ \S+ \))+)", nets):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        gates = [inst for inst, pin in pins if pin == "SE" and re.search(gate_pattern, inst)]
        if not gates:
            continue
        drivers = [inst for inst, pin in pins if pin == "L"]
        others = [(inst, pin) for inst, pin in pins if pin not in ("L", "SE")]
        if len(drivers) != 1 or others:
            sys.exit(f"hold_gates_open: FAIL, net {match.group(1)} of {gates[0]} is not a tie-low net")
        ties[drivers[0]] = (match.group(1), gates)
    if not ties:
        sys.exit(f"hold_gates_open: FAIL, no clock gate matching '{gate_pattern}' has a tied test enable")

    # Turn each tie-low cell into its tie-high twin, and its pin with it
    for tie, (net, gates) in ties.items():
        component = re.compile(r"(\n\s*- " + re.escape(tie) + r" )TIELO(x1_ASAP7_75t_[RLS]L?)\b")
        text, count = component.subn(r"\1TIEHI\2", text)
        if count != 1:
            sys.exit(f"hold_gates_open: FAIL, component {tie} is not one TIELO cell")
        pin = "( " + tie + " L )"
        if text.count(pin) != 1:
            sys.exit(f"hold_gates_open: FAIL, pin {pin} is not on one net")
        text = text.replace(pin, "( " + tie + " H )")
        print(f"hold_gates_open: {', '.join(gates)} held open through {tie}")

    with open(path, "w") as target:
        target.write(text)
    print(f"hold_gates_open: {len(ties)} gates held open in {path}")


if __name__ == "__main__":
    main()
