"""Shapes of a routed DEF: wires, vias and pins, as boxes in the DEF's units

Regular wires reach half their width past each end point unless the point gives its own
extension; special wires end at their points. A via's shapes come from the DEF's VIAS
section (rule-generated or rectangles) or from the technology LEF. Anything that this
reader does not know stops it with DefError, so that a check built on it cannot pass on a
file that it did not read.
"""

import re

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "NEW"}


class DefError(Exception):
    pass


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def transform(shape_box, orient, dx, dy):
    if orient not in ORIENTATIONS:
        raise DefError(f"orientation {orient} is not known")
    x1, y1 = ORIENTATIONS[orient](shape_box[0], shape_box[1])
    x2, y2 = ORIENTATIONS[orient](shape_box[2], shape_box[3])
    return box(x1 + dx, y1 + dy, x2 + dx, y2 + dy)


# Technology LEF: routing layer widths and fixed vias, in microns
def read_tech_lef(path):
    widths, vias = {}, {}
    layer = via = via_layer = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer is not None and via is None and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via, via_layer = words[1], None
            vias[via] = []
        elif via is not None and words[0] == "LAYER":
            via_layer = words[1]
        elif via is not None and words[0] == "RECT":
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            vias[via].append((via_layer, (x1, y1, x2, y2)))
        elif via is not None and words[0] == "END" and len(words) == 2 and words[1] == via:
            via = None
        elif words[0] in ("VIARULE", "MACRO", "SITE"):
            layer = None
    return widths, vias


class DefShapes:
    def __init__(self, path, tech_lef):
        self.path = path
        self.units = None
        self.die = None
        self.via_defs = {}
        self.ndr_widths = {}
        self.components = {}
        self.lef_widths, self.lef_vias = read_tech_lef(tech_lef)
        self.sections = {}
        self._read()

    # Statements of each section, split at ';' outside nothing more (DEF has no strings here)
    def _read(self):
        section, statement, statements = None, [], []
        with open(self.path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words or words[0] == "#":
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
                        if len(numbers) != 4:
                            raise DefError(f"{self.path}: DIEAREA is not a rectangle")
                        self.die = box(*numbers)
                    elif words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") \
                            and len(words) >= 2 and words[1].isdigit():
                        section, statement, statements = words[0], [], []
                    continue
                if words[0] == "END" and len(words) == 2 and words[1] == section and not statement:
                    self.sections[section] = statements
                    section = None
                    continue
                for word in words:
                    if word == ";":
                        if statement:
                            statements.append(statement)
                        statement = []
                    elif word.endswith(";") and word != ";":
                        statement.append(word[:-1])
                        statements.append(statement)
                        statement = []
                    else:
                        statement.append(word)
        if self.units is None or self.die is None:
            raise DefError(f"{self.path} has no UNITS or DIEAREA")
        if section is not None:
            raise DefError(f"{self.path}: section {section} has no END")
        for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            if name not in self.sections:
                raise DefError(f"{self.path} has no {name} section")
        for statement in self.sections.get("VIAS", []):
            self.via_defs[statement[1]] = self._via_definition(statement)
        for statement in self.sections.get("NONDEFAULTRULES", []):
            self.ndr_widths[statement[1]] = self._ndr(statement)
        for statement in self.sections["COMPONENTS"]:
            self.components[statement[1]] = self._component(statement)

    def _numbers(self, words, start, count):
        try:
            return [int(value) for value in words[start:start + count]]
        except ValueError:
            raise DefError(f"{self.path}: expected {count} numbers in {' '.join(words[:12])}")

    def _via_definition(self, words):
        name = words[1]
        if "VIARULE" in words:
            keys = {}
            index = 2
            while index < len(words):
                if words[index] == "+":
                    keys[words[index + 1]] = index + 2
                index += 1
            for key in keys:
                if key not in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN",
                               "OFFSET", "PATTERN"):
                    raise DefError(f"{self.path}: via {name} has + {key}, which this reader does not know")
            cut_w, cut_h = self._numbers(words, keys["CUTSIZE"], 2)
            bottom, cut, top = words[keys["LAYERS"]:keys["LAYERS"] + 3]
            space_x, space_y = self._numbers(words, keys["CUTSPACING"], 2)
            enc = self._numbers(words, keys["ENCLOSURE"], 4)
            rows, columns = self._numbers(words, keys["ROWCOL"], 2) if "ROWCOL" in keys else (1, 1)
            origin_x, origin_y = self._numbers(words, keys["ORIGIN"], 2) if "ORIGIN" in keys else (0, 0)
            offset = self._numbers(words, keys["OFFSET"], 4) if "OFFSET" in keys else [0, 0, 0, 0]
            width = columns * cut_w + (columns - 1) * space_x
            height = rows * cut_h + (rows - 1) * space_y
            cuts = (-width / 2, -height / 2, width / 2, height / 2)

            def grown(dx, dy, ox, oy):
                return (cuts[0] - dx + ox + origin_x, cuts[1] - dy + oy + origin_y,
                        cuts[2] + dx + ox + origin_x, cuts[3] + dy + oy + origin_y)

            return [(bottom, grown(enc[0], enc[1], offset[0], offset[1])), (cut, grown(0, 0, 0, 0)),
                    (top, grown(enc[2], enc[3], offset[2], offset[3]))]
        shapes = []
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                mask = 1 if words[index + 3] == "+" and words[index + 4] == "MASK" else 0
                start = index + 3 + 3 * mask
                x1, y1 = self._numbers(words, start + 1, 2)
                x2, y2 = self._numbers(words, start + 5, 2)
                shapes.append((layer, box(x1, y1, x2, y2)))
                index = start + 8
            elif words[index] == "+":
                raise DefError(f"{self.path}: via {name} has + {words[index + 1]}, which this reader does not know")
            else:
                index += 1
        if not shapes:
            raise DefError(f"{self.path}: via {name} has no shapes")
        return shapes

    def _ndr(self, words):
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        return widths

    def _component(self, words):
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                x, y = self._numbers(words, index + 2, 2)
                return {"master": words[2], "status": word, "xy": (x, y), "orient": words[index + 5]}
        return {"master": words[2], "status": "UNPLACED", "xy": None, "orient": None}

    def via_shapes(self, name, x, y, orient="N"):
        if name in self.via_defs:
            shapes = self.via_defs[name]
        elif name in self.lef_vias:
            shapes = [(layer, tuple(round(value * self.units) for value in rect)) for layer, rect in self.lef_vias[name]]
        else:
            raise DefError(f"{self.path}: via {name} is defined neither in the DEF nor in the technology LEF")
        return [(layer, transform(rect, orient, x, y)) for layer, rect in shapes]

    # Points of a path: "( x y [ext] )" with * for a repeated coordinate
    def _point(self, words, index, last):
        if words[index] != "(":
            raise DefError(f"{self.path}: expected a point at '{' '.join(words[index:index + 6])}'")
        end = words.index(")", index)
        values = words[index + 1:end]
        if len(values) not in (2, 3):
            raise DefError(f"{self.path}: point '{' '.join(words[index:end + 1])}' is not read")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        ext = int(values[2]) if len(values) == 3 else None
        return (x, y), ext, end + 1

    @staticmethod
    def _segment(start, end, half, ext_start, ext_end):
        (x1, y1), (x2, y2) = start, end
        if x1 != x2 and y1 != y2:
            raise DefError(f"diagonal wire from {start} to {end}")
        if y1 == y2 and x1 != x2:
            lo, hi = (ext_start, ext_end) if x1 < x2 else (ext_end, ext_start)
            return box(min(x1, x2) - lo, y1 - half, max(x1, x2) + hi, y1 + half)
        lo, hi = (ext_start, ext_end) if y1 <= y2 else (ext_end, ext_start)
        return box(x1 - half, min(y1, y2) - lo, x1 + half, max(y1, y2) + hi)

    # Wires and vias of one net's routing; kind is "net" or "special"
    def _routing(self, net, words, index, special, rule):
        shapes = []
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] in WIRE_KEYWORDS - {"NEW"}:
                index += 2
                if words[index - 1] == "SHIELD":
                    index += 1
            elif word == "NEW":
                index += 1
            elif word == "+":
                return shapes, index
            else:
                raise DefError(f"{self.path}: net {net}: '{' '.join(words[index:index + 6])}' is not read")
            layer = words[index]
            index += 1
            width = None
            taper = False
            if special:
                width = int(words[index])
                index += 1
                while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    if words[index + 1] == "STYLE":
                        raise DefError(f"{self.path}: net {net} has a wire STYLE, which this reader does not know")
                    index += 3
            while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if words[index] == "STYLE":
                    raise DefError(f"{self.path}: net {net} has a wire STYLE, which this reader does not know")
                taper = True
                index += 1 if words[index] == "TAPER" else 2
            if not special:
                widths = self.ndr_widths.get(rule, {}) if rule and not taper else {}
                if layer in widths:
                    width = widths[layer]
                elif layer in self.lef_widths:
                    width = round(self.lef_widths[layer] * self.units)
                else:
                    raise DefError(f"{self.path}: layer {layer} has no width in the technology LEF")
            half = width // 2 if width % 2 == 0 else width / 2
            last, last_ext = None, None
            while index < len(words) and words[index] not in ("NEW", "+"):
                word = words[index]
                if word == "(":
                    point, ext, index = self._point(words, index, last or (0, 0))
                    ext = (ext if ext is not None else (0 if special else half))
                    if last is not None:
                        shapes.append(("wire", net, layer, self._segment(last, point, half, last_ext, ext)))
                    last, last_ext = point, ext
                elif word == "MASK":
                    index += 2
                elif word == "RECT":
                    if last is None:
                        raise DefError(f"{self.path}: net {net} has a RECT before any point")
                    dx1, dy1, dx2, dy2 = self._numbers(words, index + 2, 4)
                    shapes.append(("wire", net, layer, box(last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                    index += 7
                elif word == "VIRTUAL":
                    point, _, index = self._point(words, index + 1, last or (0, 0))
                    last, last_ext = point, 0
                elif re.fullmatch(r"[A-Za-z_][\w\[\]./-]*", word):
                    if last is None:
                        raise DefError(f"{self.path}: net {net} has via {word} before any point")
                    index += 1
                    orient = "N"
                    if index < len(words) and words[index] in ORIENTATIONS:
                        orient = words[index]
                        index += 1
                    places = [last]
                    if index < len(words) and words[index] == "DO":
                        count_x, count_y, step_x, step_y = self._numbers(words, index + 1, 1) + \
                            self._numbers(words, index + 3, 1) + self._numbers(words, index + 5, 2)
                        places = [(last[0] + i * step_x, last[1] + j * step_y)
                                  for i in range(count_x) for j in range(count_y)]
                        index += 7
                    for place in places:
                        for via_layer, rect in self.via_shapes(word, place[0], place[1], orient):
                            shapes.append(("via", net, via_layer, rect, word))
                else:
                    raise DefError(f"{self.path}: net {net}: '{' '.join(words[index:index + 6])}' is not read")
        return shapes, index

    def net_shapes(self, section):
        special = section == "SPECIALNETS"
        for words in self.sections[section]:
            net = words[1]
            rule = None
            index = 2
            while index < len(words):
                if words[index] != "+":
                    index += 1
                    continue
                key = words[index + 1]
                if key in WIRE_KEYWORDS - {"NEW"}:
                    shapes, index = self._routing(net, words, index, special, rule)
                    yield from shapes
                elif key == "NONDEFAULTRULE":
                    rule = words[index + 2]
                    index += 3
                elif key == "RECT" and special:
                    layer = words[index + 2]
                    start = index + 3
                    if words[start] == "+" and words[start + 1] == "MASK":
                        start += 3
                    x1, y1 = self._numbers(words, start + 1, 2)
                    x2, y2 = self._numbers(words, start + 5, 2)
                    yield ("wire", net, layer, box(x1, y1, x2, y2))
                    index = start + 8
                elif key == "POLYGON" and special:
                    layer = words[index + 2]
                    end = index + 3
                    points = []
                    while end < len(words) and words[end] != "+":
                        if words[end] == "(":
                            points.append(tuple(int(value) for value in words[end + 1:end + 3]))
                            end += 4
                        else:
                            end += 1
                    xs, ys = [p[0] for p in points], [p[1] for p in points]
                    yield ("wire", net, layer, (min(xs), min(ys), max(xs), max(ys)))
                    index = end
                elif key == "VIA" and special:
                    raise DefError(f"{self.path}: net {net} has + VIA, which this reader does not know")
                else:
                    index += 2

    def pin_shapes(self):
        for words in self.sections["PINS"]:
            pin = words[1]
            ports, current = [], {"shapes": [], "place": None}
            index = 2
            while index < len(words):
                if words[index] != "+":
                    index += 1
                    continue
                key = words[index + 1]
                if key == "PORT":
                    if current["shapes"] or current["place"]:
                        ports.append(current)
                    current = {"shapes": [], "place": None}
                    index += 2
                elif key == "LAYER":
                    layer = words[index + 2]
                    start = index + 3
                    while words[start] != "(":
                        start += 2
                    x1, y1 = self._numbers(words, start + 1, 2)
                    x2, y2 = self._numbers(words, start + 5, 2)
                    current["shapes"].append(("pin", pin, layer, box(x1, y1, x2, y2)))
                    index = start + 8
                elif key == "POLYGON":
                    raise DefError(f"{self.path}: pin {pin} has a POLYGON, which this reader does not know")
                elif key == "VIA":
                    name = words[index + 2]
                    x, y = self._numbers(words, index + 4, 2)
                    current["shapes"].extend(("pin", pin, layer, rect) for layer, rect in self.via_shapes(name, x, y))
                    index += 7
                elif key in ("PLACED", "FIXED", "COVER"):
                    x, y = self._numbers(words, index + 3, 2)
                    current["place"] = (x, y, words[index + 6])
                    index += 7
                else:
                    index += 2
            ports.append(current)
            for port in ports:
                if port["shapes"] and port["place"] is None:
                    raise DefError(f"{self.path}: pin {pin} has shapes but no place")
                for kind, name, layer, rect in port["shapes"]:
                    x, y, orient = port["place"]
                    yield (kind, name, layer, transform(rect, orient, x, y))

    def all_shapes(self):
        yield from self.net_shapes("SPECIALNETS")
        yield from self.net_shapes("NETS")
        yield from self.pin_shapes()
