#!/usr/bin/env python3
"""Pin order table"""

import argparse
import re
import sys

EDGES = ("N", "E", "S", "W")
EDGE_NAMES = {"N": "north", "E": "east", "S": "south", "W": "west"}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
SUPPLY_USES = ("POWER", "GROUND")
PLACEMENTS = ("FIXED", "PLACED", "COVER")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
TOKEN = re.compile(r'"[^"]*"|[()]|[^\s()]+')


class InputError(Exception):
    pass


# Orientation of a pin's shapes about its placement point
def orient(x, y, orientation):
    transforms = {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orientation not in transforms:
        raise InputError(f"unknown orientation {orientation}")
    return transforms[orientation]


# Header statements and the PINS section, read up to END PINS
def read_def(path):
    try:
        source = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    header = {}
    pins_text = None
    with source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                header["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                header["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    raise InputError(f"DIEAREA is not a rectangle: {line.strip()}")
                header["die"] = points
            elif words[0] == "PINS":
                pins_text = [line]
                for pin_line in source:
                    if pin_line.split()[:2] == ["END", "PINS"]:
                        break
                    pins_text.append(pin_line)
                else:
                    raise InputError("PINS section has no END PINS")
                break
    for key, statement in (("design", "DESIGN"), ("dbu", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA")):
        if key not in header:
            raise InputError(f"no {statement} statement in {path}")
    if pins_text is None:
        raise InputError(f"no PINS section in {path}")
    return header, "".join(pins_text)


def expect_point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise InputError(f"expected a point at '{' '.join(tokens[index:index + 4])}'")
    return int(tokens[index + 1]), int(tokens[index + 2]), index + 4


# One pin statement: name, net, direction, use and its ports' shapes
def parse_pin(statement):
    tokens = TOKEN.findall(statement)
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError(f"unparsed pin statement '{statement.strip()[:80]}'")
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "special": False, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise InputError(f"pin {pin['name']}: unparsed '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            value = tokens[index]
            index += 1
            if keyword == "DIRECTION":
                pin["direction"] = value
            elif keyword == "USE":
                pin["use"] = value
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            name = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points = []
            while index < len(tokens) and tokens[index] == "(":
                x, y, index = expect_point(tokens, index)
                points.append((x, y))
            if not points or (keyword == "LAYER" and len(points) != 2):
                raise InputError(f"pin {pin['name']}: {keyword} {name} has no shape")
            port["shapes"].append((name if keyword != "VIA" else f"via {name}", points))
        elif keyword in PLACEMENTS:
            if port is None:
                raise InputError(f"pin {pin['name']}: {keyword} before any shape")
            x, y, index = expect_point(tokens, index)
            port["placement"] = (x, y, tokens[index])
            index += 1
        elif keyword.startswith("ANTENNA"):
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise InputError(f"pin {pin['name']}: unknown keyword {keyword}")
    return pin


def parse_pins(text):
    statements = [statement for statement in text.split(";") if statement.strip()]
    count = re.match(r"\s*PINS\s+(\d+)\s*$", statements[0])
    if not count:
        raise InputError(f"unparsed PINS line '{statements[0].strip()}'")
    pins = [parse_pin(statement) for statement in statements[1:]]
    if len(pins) != int(count.group(1)):
        raise InputError(f"PINS gives {count.group(1)} pins, the section holds {len(pins)}")
    if not pins:
        raise InputError("the PINS section holds no pin")
    return pins


# Shapes of a pin in die coordinates, each as (layer, x1, y1, x2, y2)
def placed_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        if port["placement"] is None:
            raise InputError(f"pin {pin['name']} is not placed")
        origin_x, origin_y, orientation = port["placement"]
        for layer, points in port["shapes"]:
            moved = [orient(x, y, orientation) for x, y in points]
            xs = [origin_x + x for x, _ in moved]
            ys = [origin_y + y for _, y in moved]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not shapes:
        raise InputError(f"pin {pin['name']} has no shape")
    return shapes


def microns(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


# Edge, layer and centre of every signal pin
def signal_rows(pins, die, dbu):
    rows = []
    for pin in pins:
        if pin["special"] or pin["use"] in SUPPLY_USES:
            continue
        shapes = placed_shapes(pin)
        x1 = min(shape[1] for shape in shapes)
        y1 = min(shape[2] for shape in shapes)
        x2 = max(shape[3] for shape in shapes)
        y2 = max(shape[4] for shape in shapes)
        gaps = {"W": x1 - die[0], "S": y1 - die[1], "E": die[2] - x2, "N": die[3] - y2}
        edge = min(gaps, key=gaps.get)
        if gaps[edge] != 0:
            raise InputError(f"pin {pin['name']} does not meet the die edge ({gaps[edge] / dbu:.3f} um inside)")
        bus = BUS_BIT.match(pin["name"])
        rows.append({
            "name": pin["name"],
            "bus": bus.group(1) if bus else None,
            "bit": int(bus.group(2)) if bus else None,
            "direction": DIRECTIONS.get(pin["direction"], pin["direction"].lower() or "-"),
            "edge": edge,
            "layer": "/".join(sorted({shape[0] for shape in shapes})),
            "x": (x1 + x2) / 2,
            "y": (y1 + y2) / 2,
        })
    for edge in EDGES:
        along = [row for row in rows if row["edge"] == edge]
        along.sort(key=lambda row: (row["x"], row["y"]) if edge in "NS" else (row["y"], row["x"]))
        for order, row in enumerate(along, 1):
            row["order"] = order
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["order"]))
    return rows


# Bits of one bus that follow each other on one edge and layer, by index step +1 or -1
def group_buses(rows):
    groups = []
    for row in rows:
        last = groups[-1] if groups else None
        if last and row["bus"] is not None and last[-1]["bus"] == row["bus"] \
                and all(last[-1][key] == row[key] for key in ("edge", "layer", "direction")) \
                and row["order"] == last[-1]["order"] + 1:
            step = row["bit"] - last[-1]["bit"]
            if abs(step) == 1 and (len(last) == 1 or step == last[1]["bit"] - last[0]["bit"]):
                last.append(row)
                continue
        groups.append([row])
    return groups


def signal_table(groups, dbu):
    table = []
    for group in groups:
        first, last = group[0], group[-1]
        point = f"({microns(first['x'], dbu)}, {microns(first['y'], dbu)})"
        if len(group) == 1:
            table.append([first["name"], first["direction"], first["edge"], str(first["order"]), first["layer"], point])
        else:
            name = f"{first['bus']}[{first['bit']}:{last['bit']}]"
            order = f"{first['order']} to {last['order']}"
            span = f"{point} to ({microns(last['x'], dbu)}, {microns(last['y'], dbu)})"
            table.append([name, first["direction"], first["edge"], order, first["layer"], span])
    return table


# Shapes of each supply pin by layer: count, size, pitch, and where they lie
def supply_table(pins, die, dbu):
    table = []
    for pin in pins:
        if not (pin["special"] or pin["use"] in SUPPLY_USES):
            continue
        shapes = placed_shapes(pin)
        for layer in sorted({shape[0] for shape in shapes}):
            on_layer = [shape for shape in shapes if shape[0] == layer]
            sizes = {(shape[3] - shape[1], shape[4] - shape[2]) for shape in on_layer}
            size = "mixed"
            if len(sizes) == 1:
                width, height = sizes.pop()
                size = f"{microns(width, dbu)} x {microns(height, dbu)}"
            # Pitch across the axis along which the shapes repeat: rows for wide shapes, columns
            # for tall ones, and for squares whichever axis holds more distinct centres
            rows = sorted({shape[2] + shape[4] for shape in on_layer})
            columns = sorted({shape[1] + shape[3] for shape in on_layer})
            if all(shape[3] - shape[1] > shape[4] - shape[2] for shape in on_layer):
                centres = rows
            elif all(shape[3] - shape[1] < shape[4] - shape[2] for shape in on_layer):
                centres = columns
            else:
                centres = rows if len(rows) >= len(columns) else columns
            steps = {later - earlier for earlier, later in zip(centres, centres[1:])}
            pitch = microns(steps.pop() / 2, dbu) if len(steps) == 1 else "-"
            touched = set()
            for shape in on_layer:
                gaps = {"W": shape[1] - die[0], "S": shape[2] - die[1], "E": die[2] - shape[3], "N": die[3] - shape[4]}
                touched.add(tuple(edge for edge in EDGES if gaps[edge] == 0))
            if all(edges for edges in touched):
                where = "on the " + " and ".join(sorted({edge for edges in touched for edge in edges})) + " edges"
            else:
                x1 = min(shape[1] for shape in on_layer)
                y1 = min(shape[2] for shape in on_layer)
                x2 = max(shape[3] for shape in on_layer)
                y2 = max(shape[4] for shape in on_layer)
                where = f"({microns(x1, dbu)}, {microns(y1, dbu)}) to ({microns(x2, dbu)}, {microns(y2, dbu)})"
            table.append([pin["name"], pin["use"].lower(), layer, str(len(on_layer)), size, pitch, where])
    return table


def simple_table(headings, rows):
    widths = [max(len(cell) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_rst(path, def_path, header, signals, supplies, counts):
    dbu = header["dbu"]
    die = header["die"]
    design = header["design"]
    title = f"{design} pins"
    width = microns(die[2] - die[0], dbu)
    height = microns(die[3] - die[1], dbu)
    by_edge = ", ".join(f"{counts[edge]} {EDGE_NAMES[edge]}" for edge in EDGES if counts[edge])
    lines = [
        f".. Generated by scripts/pin_order.py from {def_path}. Do not edit: run make pin-tables.",
        "",
        title,
        "=" * len(title),
        "",
        f"The die of ``{design}`` is {width} x {height} um, with its lower left corner at the",
        f"origin. It has {sum(counts.values())} signal pins ({by_edge})",
        f"and {len({row[0] for row in supplies})} supply pins.",
        "",
        "Signal pins",
        "-----------",
        "",
        "Each edge is read from its lower coordinate: the north and south edges from west",
        "to east, the east and west edges from south to north, and the order counts from 1",
        "on each edge. Bits of one bus that follow each other on one edge and layer share a",
        "row, named with their first and last index in that order, and the row gives the",
        "position of the first and the last bit. Positions are the centres of the pin",
        "shapes in um.",
        "",
    ]
    lines += simple_table(["Pin or bus", "Dir", "Edge", "Order", "Layer", "Position (um)"], signals)
    lines += [
        "",
        "Supply pins",
        "-----------",
        "",
        "Each row gives one supply pin's shapes on one layer. The size is width by height,",
        "the pitch is that between neighbouring shapes of the same pin where it is regular,",
        "and the extent is the box round all of them, or the die edges that they touch.",
        "",
    ]
    lines += simple_table(["Pin", "Use", "Layer", "Shapes", "Size (um)", "Pitch (um)", "Extent (um)"], supplies)
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write a level's pin order table from its routed DEF.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("output", help="reStructuredText file to write")
    arguments = parser.parse_args()
    try:
        header, text = read_def(arguments.def_file)
        pins = parse_pins(text)
        print(f"pin_order: {len(pins)} pins of {header['design']} in {arguments.def_file}", flush=True)
        rows = signal_rows(pins, header["die"], header["dbu"])
        groups = group_buses(rows)
        signals = signal_table(groups, header["dbu"])
        supplies = supply_table(pins, header["die"], header["dbu"])
        if not supplies:
            raise InputError(f"{header['design']} has no supply pin")
        counts = {edge: sum(1 for row in rows if row["edge"] == edge) for edge in EDGES}
        write_rst(arguments.output, arguments.def_file, header, signals, supplies, counts)
    except InputError as error:
        print(f"pin_order: error: {error}", file=sys.stderr)
        return 1
    print(f"pin_order: wrote {arguments.output}, {len(rows)} signal pins in {len(signals)} rows, "
          f"{len(supplies)} supply rows", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
