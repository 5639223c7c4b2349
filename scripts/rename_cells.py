#!/usr/bin/env python3
"""Rename cells of a flat Verilog netlist in place, from a file of old and new names"""

import re
import sys


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def main():
    if len(sys.argv) != 3:
        print("usage: rename_cells.py NAMES NETLIST")
        return 2
    names_path, netlist_path = sys.argv[1:]
    try:
        pairs = [line.split() for line in open(names_path) if line.strip()]
        text = open(netlist_path).read()
    except OSError as error:
        print(f"rename_cells: FAIL, {error}")
        return 1
    if not pairs or any(len(pair) != 2 for pair in pairs):
        print(f"rename_cells: FAIL, {names_path} must hold one old and one new name a line")
        return 1
    for old, new in pairs:
        pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(verilog_name(old)) + r"(\s*\()", re.M)
        found = len(pattern.findall(text))
        if found != 1:
            print(f"rename_cells: FAIL, cell {old} found {found} times in {netlist_path}")
            return 1
        if re.search(r"^\s*\S+\s+" + re.escape(verilog_name(new)) + r"\s*\(", text, re.M):
            print(f"rename_cells: FAIL, {netlist_path} already has a cell named {new}")
            return 1
        text = pattern.sub(lambda match: match.group(1) + verilog_name(new) + match.group(2), text)
        print(f"rename_cells: {old} -> {new}")
    open(netlist_path, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
