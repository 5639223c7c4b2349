#!/usr/bin/env python3
"""Changed registers of a functional ECO, and the cells and connections that bring their new
cones into the routed database."""

import argparse
import gzip
import hashlib
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from scan_bench import NetlistError, Parser

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
DELAY = re.compile(r"^HB")
TIE = {"TIEHI": "1", "TIELO": "0"}
DRIVE = re.compile(r"x\d+(p\d+)?f?_ASAP7_75t_(R|L|SL)$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")

# Random patterns, in eight blocks whose leaves are 1 with these odds, so that wide decodes and
# compares also see their rare values
BLOCK_BITS = 4096
BLOCK_ODDS = [(1, 2), (1, 2), (1, 2), (1, 2), (1, 8), (7, 8), (1, 32), (31, 32)]
WIDTH = BLOCK_BITS * len(BLOCK_ODDS)
ALL_ONES = (1 << WIDTH) - 1

# A match of an ECO net to a net of the layout is checked on every value of their leaves where
# they have this many or fewer. Matches on more leaves rest on the patterns and the proof.
EXHAUSTIVE_LEAVES = 22
ROUNDS = 10

# Cells that the stage adds besides the ECO netlist's
BUFFER_CELL = "BUFx2_ASAP7_75t_R"
INVERTER_CELL = "INVx1_ASAP7_75t_R"


def cell_class(master):
    """Function of a cell, without its drive and threshold."""
    return DRIVE.sub("", master)


def read_lef_pins(paths):
    """Pin directions and class of every LEF macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def read_liberty_functions(paths):
    """Function of each output pin of each cell, as Liberty gives it."""
    functions = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as text:
            for line in text:
                if "(" in line and "{" in line:
                    match = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                    if match and match.group(1) == "cell":
                        cell, pin = match.group(2), None
                    elif match:
                        pin = match.group(2)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


class Expression:
    """A Liberty function, compiled to whole-word operations on pattern integers."""

    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"cannot read the function '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0
        code = self.disjunction()
        if self.position != len(self.tokens):
            raise NetlistError(f"cannot read the function '{text}'")
        self.run = eval(f"lambda v, ones: {code}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.conjunction())
        return "(" + " | ".join(terms) + ")"

    def conjunction(self):
        terms = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.exclusive())
        return "(" + " & ".join(terms) + ")"

    def exclusive(self):
        terms = [self.unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.unary())
        return "(" + " ^ ".join(terms) + ")"

    def unary(self):
        token = self.take()
        if token == "!":
            code = f"(ones ^ {self.unary()})"
        elif token == "(":
            code = self.disjunction()
            if self.take() != ")":
                raise NetlistError("unbalanced function")
        elif token == "0":
            code = "0"
        elif token == "1":
            code = "ones"
        else:
            code = f"v['{token}']"
        while self.peek() == "'":
            self.take()
            code = f"(ones ^ {code})"
        return code


COMPILED = {}


def compile_function(functions, master, pin):
    if (master, pin) not in COMPILED:
        COMPILED[(master, pin)] = Expression(functions[master][pin])
    return COMPILED[(master, pin)]


def leaf_pattern(key):
    """Patterns of a leaf, the same in every netlist for the same key."""
    generator = random.Random(hashlib.sha256(repr(key).encode()).digest())
    value = 0
    for block, (ones, out_of) in enumerate(BLOCK_ODDS):
        bits = generator.getrandbits(BLOCK_BITS)
        for _ in range(out_of.bit_length() - 2):
            if ones * 2 < out_of:
                bits &= generator.getrandbits(BLOCK_BITS)
            elif ones * 2 > out_of:
                bits |= generator.getrandbits(BLOCK_BITS)
        value |= bits << (block * BLOCK_BITS)
    return value


def variable(index, count):
    """Exhaustive patterns of leaf index among count leaves."""
    half = 1 << index
    value = ((1 << half) - 1) << half
    width = 2 * half
    while width < 1 << count:
        value |= value << width
        width *= 2
    return value


class Netlist:
    """One flat netlist: ports, cells, drivers and loads."""

    def __init__(self, path, masters, functions, leave_out=None):
        self.path = path
        self.lef = masters
        self.functions = functions
        self.masters = {}
        self.kinds = {}
        self.pins = {}
        if path is None:
            return
        modules = Parser(Path(path).read_text()).modules()
        if len(modules) != 1:
            raise NetlistError(f"{path}: {len(modules)} modules, a flat netlist has one")
        module = next(iter(modules.values()))
        self.top = module.name
        self.ports = dict(module.ports)
        self.ranges = {port: module.ranges[port] for port in module.ports if port in module.ranges}
        self.port_bits = {port: module.bits(port) for port in module.ports}
        left_out = set()
        for raw_name, connections in module.instances.items():
            name = raw_name[1:] if raw_name.startswith("\\") else raw_name
            master = module.masters[raw_name]
            if leave_out and name.startswith(leave_out):
                for pin, bits in connections:
                    if masters.get(master, {}).get("pins", {}).get(pin) == "output":
                        left_out.update(net[1:] if net.startswith("\\") else net for net in bits)
                continue
            if master not in masters:
                raise NetlistError(f"{path}: {name} is a {master}, which no LEF gives")
            directions = masters[master]["pins"]
            cell = {}
            for pin, bits in connections:
                if len(bits) == 1 and pin in directions:
                    pin_bits = [pin]
                else:
                    width = sum(1 for lef_pin in directions if re.fullmatch(re.escape(pin) + r"\[\d+\]", lef_pin))
                    if width != len(bits):
                        raise NetlistError(f"{path}: {name} pin {pin} has {len(bits)} bits, {master} has {width}")
                    pin_bits = [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
                for pin_bit, net in zip(pin_bits, bits):
                    cell[pin_bit] = net[1:] if net.startswith("\\") else net
            self.add(name, master, cell)

        # A net that only a left-out cell drove (a spare flop's link in its chain) reads 0
        for key, net in self.pins.items():
            if net in left_out:
                self.pins[key] = "const:0"

    def add(self, name, master, cell):
        if name in self.masters:
            raise NetlistError(f"{self.path}: two cells named {name}")
        self.masters[name] = master
        self.kinds[name] = self.kind(master, self.lef[master]["class"])
        for pin, net in cell.items():
            self.pins[(name, pin)] = net
        if self.kinds[name] == "logic":
            for pin in self.outputs(name):
                if pin not in self.functions.get(master, {}):
                    raise NetlistError(f"{self.path}: no Liberty function for {master} pin {pin}")

    def pins_of(self, name):
        directions = self.lef[self.masters[name]]["pins"]
        return [pin for pin in directions if (name, pin) in self.pins]

    def inputs(self, name):
        directions = self.lef[self.masters[name]]["pins"]
        return [pin for pin in self.pins_of(name) if directions[pin] == "input"]

    def outputs(self, name):
        directions = self.lef[self.masters[name]]["pins"]
        return [pin for pin in self.pins_of(name) if directions[pin] == "output"]

    def connect(self):
        """Drivers and loads of every net, after any edit."""
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                for bit in self.port_bits[port]:
                    self.driver[bit] = ("port", bit)
        directions = {name: self.lef[master]["pins"] for name, master in self.masters.items()}
        for (name, pin), net in self.pins.items():
            if directions[name][pin] == "output":
                if net in self.driver:
                    raise NetlistError(f"{self.path}: net {net} has two drivers")
                self.driver[net] = ("pin", name, pin)
            elif directions[name][pin] == "input":
                self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def kind(master, lef_class):
        if lef_class == "BLOCK":
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        if cell_class(master) in TIE:
            return "tie"
        if lef_class == "CORE":
            return "logic"
        return "physical"

    def source(self, net):
        """Leaf or gate that drives a net."""
        if net.startswith("const:"):
            return ("constant", net[6:])
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return driver
        name, pin = driver[1:]
        kind = self.kinds[name]
        if kind == "tie":
            return ("constant", TIE[cell_class(self.masters[name])])
        if kind in ("register", "macro"):
            return (kind, name, pin)
        return ("gate", name, pin)

    def simulate(self, leaf_names):
        """Patterns of every net. Registers and macros are leaves, keyed by leaf_names()."""
        self.connect()
        self.values = {}
        for start in list(self.driver) + [net for net in self.loads if net not in self.driver]:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in self.values:
                    stack.pop()
                    continue
                source = self.source(net)
                if source[0] == "gate":
                    name, pin = source[1:]
                    missing = [self.pins[(name, input_pin)] for input_pin in self.inputs(name)
                               if self.pins[(name, input_pin)] not in self.values]
                    if missing:
                        if len(stack) > len(self.driver) + 1:
                            raise NetlistError(f"{self.path}: combinational loop through {name}")
                        stack.extend(missing)
                        continue
                    inputs = {input_pin: self.values[self.pins[(name, input_pin)]] for input_pin in self.inputs(name)}
                    self.values[net] = compile_function(self.functions, self.masters[name], pin).run(inputs, ALL_ONES)
                elif source[0] == "constant":
                    self.values[net] = ALL_ONES if source[1] == "1" else 0
                elif source[0] == "port":
                    self.values[net] = leaf_pattern(("port", source[1]))
                elif source[0] in ("register", "macro"):
                    self.values[net] = leaf_pattern((source[0], leaf_names(source[1]), source[2]))
                else:
                    self.values[net] = leaf_pattern(("undriven", net))
                stack.pop()

    def support(self, net, leaf_names, limit):
        """Leaves of a net's cone, or None when there are more than limit."""
        leaves = set()
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.source(current)
            if source[0] == "gate":
                queue.extend(self.pins[(source[1], pin)] for pin in self.inputs(source[1]))
            elif source[0] == "port":
                leaves.add(("port", source[1]))
            elif source[0] in ("register", "macro"):
                leaves.add((source[0], leaf_names(source[1]), source[2]))
            elif source[0] == "undriven":
                leaves.add(("undriven", current))
            if len(leaves) > limit:
                return None
        return leaves

    def evaluate(self, net, leaf_names, variables, ones):
        """Value of a net for the given leaf values."""
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = self.source(current)
            if source[0] == "gate":
                name, pin = source[1:]
                missing = [self.pins[(name, input_pin)] for input_pin in self.inputs(name)
                           if self.pins[(name, input_pin)] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {input_pin: values[self.pins[(name, input_pin)]] for input_pin in self.inputs(name)}
                values[current] = compile_function(self.functions, self.masters[name], pin).run(inputs, ones)
            elif source[0] == "constant":
                values[current] = ones if source[1] == "1" else 0
            elif source[0] == "port":
                values[current] = variables[("port", source[1])]
            elif source[0] in ("register", "macro"):
                values[current] = variables[(source[0], leaf_names(source[1]), source[2])]
            else:
                values[current] = variables[("undriven", current)]
            stack.pop()
        return values[net]

    def cone(self, top, outputs, leaf_names, leaf_ports, drivers):
        """Netlist of the cones of some nets alone, each driving an output port through a buffer or
        inverter (drivers), with the cones' leaves as input ports named by leaf_ports."""
        part = Netlist(None, self.lef, self.functions)
        part.top = top
        part.ports = {"clk": "input", **{port: "input" for port in leaf_ports.values()},
                      **{port: "output" for port in outputs}}
        part.ranges = {}
        part.port_bits = {port: [port] for port in part.ports}
        leaves = {}
        queue = list(outputs.values())
        while queue:
            net = queue.pop()
            source = self.source(net)
            if source[0] in ("gate", "constant") and net in self.driver:
                name = self.driver[net][1]
                if name not in part.masters:
                    part.add(name, self.masters[name], {pin: self.pins[(name, pin)] for pin in self.pins_of(name)})
                    queue.extend(self.pins[(name, pin)] for pin in self.inputs(name))
            elif source[0] == "port":
                leaves[net] = leaf_ports[("port", source[1])]
            elif source[0] in ("register", "macro"):
                leaves[net] = leaf_ports[(source[0], leaf_names(source[1]), source[2])]
            elif source[0] == "undriven":
                leaves[net] = leaf_ports[("undriven", net)]
        for key, net in part.pins.items():
            part.pins[key] = leaves.get(net, net)
        for port, net in outputs.items():
            part.add(f"cone_{port}", drivers[port], {"A": leaves.get(net, net), "Y": port})
        return part

    def write(self, path, drop_ports=()):
        """Write the netlist as flat Verilog, with the named ports turned into wires."""
        ports = [port for port in self.ports if port not in drop_ports]
        port_bits = {bit for port in ports for bit in self.port_bits[port]}

        def expression(net):
            if net.startswith("const:"):
                return f"1'b{net[6:]}"
            if net in port_bits or SIMPLE_NAME.match(net):
                return net
            return f"\\{net} "

        def name_of(name):
            return name if SIMPLE_NAME.match(name) else f"\\{name} "

        lines = [f"module {self.top} ({', '.join(ports)});"]
        for port in ports:
            bounds = f" [{self.ranges[port][0]}:{self.ranges[port][1]}]" if port in self.ranges else ""
            lines.append(f"  {self.ports[port]}{bounds} {port};")
        wires = sorted({net for net in self.pins.values() if net not in port_bits and not net.startswith("const:")})
        lines.extend(f"  wire {expression(net)};" for net in wires)
        for name, master in self.masters.items():
            if self.kinds[name] == "physical":
                continue
            groups = {}
            for pin in self.pins_of(name):
                match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
                if match:
                    groups.setdefault(match.group(1), []).append((int(match.group(2)), self.pins[(name, pin)]))
                else:
                    groups[pin] = self.pins[(name, pin)]
            connections = []
            for pin, nets in groups.items():
                if isinstance(nets, list):
                    bits = [net for _, net in sorted(nets, reverse=True)]
                    connections.append(f".{pin}({{{', '.join(expression(net) for net in bits)}}})")
                else:
                    connections.append(f".{pin}({expression(nets)})")
            lines.append(f"  {master} {name_of(name)} ({', '.join(connections)});")
        lines.append("endmodule")
        Path(path).write_text("\n".join(lines) + "\n")


def register_stem(name):
    """Register name without the cell kind that synthesis appends ($_SDFFE_PP0P_ and the like)."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def tcl_word(text):
    if re.search(r"[{}\\\s\"]", text):
        raise NetlistError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def prove(command, top, holds, golden, candidate, folder):
    """Run the register-by-register proof. Returns the points that differ."""
    print(f"eco_cones: proving {candidate} against {golden}")
    arguments = ["--top", top] + [word for hold in holds for word in ("--const", hold)]
    status = subprocess.run(shlex.split(command) + arguments + [str(golden), str(candidate), str(folder)]).returncode
    if status == 0:
        return []
    if status != 1:
        raise NetlistError(f"the proof gave no answer (exit {status}), see {folder}")
    return (folder / "points.txt").read_text().split()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesis netlist of the base revision")
    parser.add_argument("--eco", required=True, help="synthesis netlist of the ECO revision")
    parser.add_argument("--layout", required=True, help="netlist of the routed base database")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--liberty", action="append", required=True, help="cell Liberty files")
    parser.add_argument("--prove", required=True,
                        help="command that proves two netlists register by register: CMD --top TOP [--const NAME=VALUE].. "
                        "GOLDEN CANDIDATE FOLDER")
    parser.add_argument("--hold", action="append", default=[], help="input held in the proofs, NAME=VALUE")
    parser.add_argument("--out", required=True, type=Path, help="folder for the list, the patch and the proofs")
    parser.add_argument("--drop-port", action="append", default=["scan_out"],
                        help="output that only the layout drives, left out of the proofs")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cells and nets")
    parser.add_argument("--spares", default="spare_",
                        help="prefix of the layout's spare cells, which are left out of its netlist here")
    args = parser.parse_args()

    start = time.time()
    args.out.mkdir(parents=True, exist_ok=True)
    masters = read_lef_pins(args.lef)
    functions = read_liberty_functions(args.liberty)
    base = Netlist(args.base, masters, functions)
    eco = Netlist(args.eco, masters, functions)
    layout = Netlist(args.layout, masters, functions, leave_out=args.spares)
    for netlist in (base, eco, layout):
        netlist.connect()
    print(f"eco_cones: {len(base.masters)} cells in {args.base}, {len(eco.masters)} in {args.eco}, "
          f"{len(layout.masters)} in {args.layout}")
    if len({base.top, eco.top, layout.top}) != 1:
        raise NetlistError(f"the netlists' tops differ: {base.top}, {eco.top} and {layout.top}")

    # Pair registers and macros by name, allowing for the cell kind at the end of a register's name
    base_stems = {}
    for name, kind in base.kinds.items():
        if kind in ("register", "macro"):
            base_stems.setdefault(register_stem(name), []).append(name)
    pairs = {}
    for name, kind in eco.kinds.items():
        if kind not in ("register", "macro"):
            continue
        if name in base.kinds:
            pairs[name] = name
        elif len(base_stems.get(register_stem(name), [])) == 1:
            pairs[name] = base_stems[register_stem(name)][0]
    removed = sorted(set(name for name, kind in base.kinds.items() if kind in ("register", "macro"))
                     - set(pairs.values()))
    if removed:
        raise NetlistError(f"registers of the base revision missing from the ECO netlist, which this "
                           f"stage does not remove: {', '.join(removed[:10])}")
    missing = [name for name in pairs.values() if name not in layout.kinds]
    if missing:
        raise NetlistError(f"registers of the base netlist missing from the layout: {', '.join(missing[:10])}")
    renamed = sorted(name for name in pairs if pairs[name] != name)
    if renamed:
        raise NetlistError(f"registers renamed in the ECO netlist, which this stage does not handle: "
                           f"{', '.join(renamed[:10])}")
    new_registers = sorted(name for name, kind in eco.kinds.items() if kind == "register" and name not in pairs)
    for name in new_registers:
        if set(eco.pins_of(name)) != {"D", "CLK", "QN"}:
            raise NetlistError(f"new register {name} is a {eco.masters[name]}; only D, CLK and QN are handled")

    # Changed registers, by a proof of the base netlist against the ECO one. The base netlist gets
    # a stand-in for each new register, so that the registers pair one to one.
    golden = args.out / "eco_golden.v"
    eco.write(golden, args.drop_port)
    stand_in = Netlist(args.base, masters, functions)
    for name in new_registers:
        stand_in.add(name, eco.masters[name], {"D": f"stand_in_{name}", "QN": f"stand_in_{name}", "CLK": "clk"})
    stand_in.write(args.out / "base_stand_in.v", args.drop_port)
    points = prove(args.prove, eco.top, args.hold, golden, args.out / "base_stand_in.v", args.out / "proof_registers")
    changes = []
    for point in sorted(points):
        if point in new_registers:
            changes.append((point, "new register"))
        elif eco.kinds.get(point) == "register":
            changes.append((point, "next state differs (proved)"))
        else:
            raise NetlistError(f"{point} differs, which is no register's data; this stage handles registers only")
    for name in new_registers:
        if name not in points:
            changes.append((name, "new register"))
    changed = [name for name, reason in changes if name not in new_registers]
    print(f"eco_cones: {len(new_registers)} new registers, {len(changed)} with a new next state")

    # Rank the layout's nets: logic first, then registers and macros, then buffers, delay cells
    # and ports, so that a new cone hangs on the source of a signal
    def rank(net):
        source = layout.source(net)
        if source[0] == "gate":
            master = layout.masters[source[1]]
            return 3 if DELAY.match(master) else 2 if BUFFER.match(master) else 0
        return {"register": 1, "macro": 1, "port": 4}.get(source[0], 5)

    # Simulate the layout and the ECO netlist on the same leaves, and the base netlist to see that
    # the layout computes what it computes
    eco.simulate(lambda name: pairs.get(name, "new:" + name))
    layout.simulate(lambda name: name)
    base.simulate(lambda name: name)
    unlike = [f"{name}/D" for name, kind in base.kinds.items() if kind == "register" and (name, "D") in layout.pins
              and base.values[base.pins[(name, "D")]] != layout.values[layout.pins[(name, "D")]]]
    if unlike:
        raise NetlistError(f"{len(unlike)} register inputs of the layout differ from the base netlist "
                           f"in simulation, first {', '.join(unlike[:5])}")
    print(f"eco_cones: {WIDTH} patterns a net simulated in {time.time() - start:.0f} s")

    # Nets of the layout by their patterns, in order of rank
    existing = {}
    for net in sorted(layout.values, key=lambda net: (rank(net), net)):
        if rank(net) < 5 and layout.values[net] not in (0, ALL_ONES):
            existing.setdefault(layout.values[net], []).append(net)

    # A match is proved on every value of the leaves where they are few
    eco_leaf = lambda name: pairs.get(name, "new:" + name)
    verdicts = {}

    def verdict(match):
        eco_net, layout_net, inverted = match
        if match not in verdicts:
            eco_leaves = eco.support(eco_net, eco_leaf, EXHAUSTIVE_LEAVES)
            layout_leaves = layout.support(layout_net, lambda name: name, EXHAUSTIVE_LEAVES)
            if eco_leaves is None or layout_leaves is None or len(eco_leaves | layout_leaves) > EXHAUSTIVE_LEAVES:
                verdicts[match] = "open"
            else:
                leaves = sorted(eco_leaves | layout_leaves)
                variables = {leaf: variable(index, len(leaves)) for index, leaf in enumerate(leaves)}
                ones = (1 << (1 << len(leaves))) - 1
                difference = eco.evaluate(eco_net, eco_leaf, variables, ones) ^ \
                    layout.evaluate(layout_net, lambda name: name, variables, ones)
                verdicts[match] = "equal" if difference == (ones if inverted else 0) else "differs"
        return verdicts[match]

    # Match ECO nets to the layout's, walking each cone from its register. A net that the layout
    # has only as a complement gets an inverter. Matches that rest on the patterns alone are
    # proved together, as the cones of two small netlists, and the walk is made again until it
    # takes no match that is not proved. The layout so patched is proved against the ECO netlist,
    # and a difference there refutes the matches that feed it and starts the walk again.
    sinks = new_registers + changed
    for attempt in range(1, ROUNDS + 1):
        for round_number in range(1, ROUNDS + 1):
            copied = {}
            reused = {}
            inverted = {}
            open_pairs = []
            for sink in sinks:
                queue = [eco.pins[(sink, "D")]]
                while queue:
                    net = queue.pop()
                    source = eco.source(net)
                    if net in reused or net in inverted or (source[0] == "gate" and source[1] in copied):
                        continue
                    if source[0] == "register" and source[1] in new_registers:
                        continue
                    if source[0] in ("register", "macro"):
                        reused[net] = layout.pins[(pairs[source[1]], source[2])]
                        continue
                    candidates = [(net, candidate, False) for candidate in existing.get(eco.values[net], [])] + \
                        [(net, candidate, True) for candidate in existing.get(ALL_ONES ^ eco.values[net], [])]
                    for match in candidates:
                        result = verdict(match)
                        if result in ("equal", "open"):
                            (inverted if match[2] else reused)[net] = match[1]
                            if result == "open":
                                open_pairs.append(match)
                            break
                    if net in reused or net in inverted:
                        continue
                    if source[0] == "port":
                        reused[net] = net
                        continue
                    if source[0] in ("gate", "constant") and net in eco.driver:
                        name = eco.driver[net][1]
                        copied[name] = eco.masters[name]
                        queue.extend(eco.pins[(name, pin)] for pin in eco.inputs(name))
                        continue
                    raise NetlistError(f"net {net} of the ECO netlist ({source[0]}) has no counterpart in the layout")
            logic = [net for net in reused if eco.source(net)[0] == "gate"]
            print(f"eco_cones: walk {round_number}, {len(copied) + len(inverted)} cells to add, {len(logic)} nets of "
                  f"the layout's logic taken as they are and {len(inverted)} inverted, {len(open_pairs)} matches not yet proved")
            if not open_pairs:
                break
            if round_number == ROUNDS:
                raise NetlistError(f"matches still unproved after {ROUNDS} walks")

            leaves = set()
            for eco_net, layout_net, _ in open_pairs:
                leaves |= eco.support(eco_net, eco_leaf, float("inf"))
                leaves |= layout.support(layout_net, lambda name: name, float("inf"))
            leaf_ports = {leaf: f"leaf_{index}" for index, leaf in enumerate(sorted(leaves))}
            outputs = [f"match_{index}" for index in range(len(open_pairs))]
            eco.cone("cones", {output: pair[0] for output, pair in zip(outputs, open_pairs)}, eco_leaf, leaf_ports,
                     {output: BUFFER_CELL for output in outputs}).write(args.out / "match_golden.v")
            layout.cone("cones", {output: pair[1] for output, pair in zip(outputs, open_pairs)}, lambda name: name,
                        leaf_ports, {output: INVERTER_CELL if pair[2] else BUFFER_CELL
                                     for output, pair in zip(outputs, open_pairs)}).write(args.out / "match_candidate.v")
            points = prove(args.prove, "cones", [], args.out / "match_golden.v", args.out / "match_candidate.v",
                           args.out / f"proof_matches_{round_number}")
            for output, pair in zip(outputs, open_pairs):
                verdicts[pair] = "differs" if output in points else "equal"
            print(f"eco_cones: {len(points)} of {len(open_pairs)} matches refuted")

        def net_for(net):
            return reused[net] if net in reused else args.prefix + net

        # The layout as patched, proved against the ECO netlist
        patched = Netlist(args.layout, masters, functions, leave_out=args.spares)
        for name in sorted(copied):
            patched.add(args.prefix + name, copied[name], {pin: net_for(eco.pins[(name, pin)]) for pin in eco.pins_of(name)})
        for net in sorted(inverted):
            patched.add(f"{args.prefix}inverter{net}", INVERTER_CELL, {"A": inverted[net], "Y": args.prefix + net})
        clocks = {}
        for name in new_registers:
            clock = eco.source(eco.pins[(name, "CLK")])
            if clock[0] == "port":
                clocks[name] = ("port", clock[1])
                clock_net = clock[1]
            elif clock[0] == "register" and CLOCK_GATE.match(eco.masters[clock[1]]):
                clocks[name] = ("gate", pairs[clock[1]])
                clock_net = layout.pins[(pairs[clock[1]], clock[2])]
            else:
                raise NetlistError(f"new register {name} is clocked by {clock}")
            patched.add(name, eco.masters[name], {"D": net_for(eco.pins[(name, "D")]), "CLK": clock_net,
                                                  "QN": args.prefix + eco.pins[(name, "QN")]})
        for name in changed:
            patched.pins[(pairs[name], "D")] = net_for(eco.pins[(name, "D")])
        patched.write(args.out / "layout_patched.v", args.drop_port)
        (args.out / "matches.txt").write_text("".join(f"{net} {reused[net]}\n" for net in sorted(reused)))
        points = prove(args.prove, eco.top, args.hold, golden, args.out / "layout_patched.v", args.out / "proof_patch")
        if not points:
            break
        if attempt == ROUNDS:
            raise NetlistError(f"the patched layout differs at {', '.join(sorted(points)[:5])}")

        # Refute the matches that feed each register that the proof of the patch found different:
        # the match of its data net, or where that net was copied, every match in its cone. Pattern
        # and cone proofs can both take a match that holds on every leaf value but one.
        def matches_of(net):
            if net in reused and eco.source(net)[0] == "gate":
                return [(net, reused[net], False)]
            return [(net, inverted[net], True)] if net in inverted else []

        refuted = 0
        for point in sorted(points):
            if (point, "D") not in eco.pins:
                raise NetlistError(f"{point} differs in the patched layout and is no register of the ECO netlist")
            data = eco.pins[(point, "D")]
            found = matches_of(data)
            queue = [] if found else [data]
            seen = set()
            while queue:
                net = queue.pop()
                if net in seen:
                    continue
                seen.add(net)
                found += matches_of(net)
                source = eco.source(net)
                if not matches_of(net) and source[0] == "gate" and source[1] in copied:
                    queue.extend(eco.pins[(source[1], pin)] for pin in eco.inputs(source[1]))
            for match in found:
                if verdicts.get(match) != "differs":
                    verdicts[match] = "differs"
                    refuted += 1
        if not refuted:
            raise NetlistError(f"the patched layout differs at {', '.join(sorted(points)[:5])}, "
                               f"and no match feeds them")
        print(f"eco_cones: the patched layout differs at {len(points)} registers, {refuted} matches refuted, "
              f"walking again")
    print("eco_cones: the patched layout equals the ECO netlist at every register")

    # The list, as a table
    lines = [f"{'register':<48} {'cell':<24} reason"]
    for name, reason in changes:
        lines.append(f"{name:<48} {eco.masters[name]:<24} {reason}")
    (args.out / "changed_registers.txt").write_text("\n".join(lines) + "\n")

    # The patch, one Tcl list a line: new cells, new registers and their clocks, then the changed inputs
    def reference(net):
        return f"net {tcl_word(reused[net])}" if net in reused else f"new {tcl_word(args.prefix + net)}"

    records = []
    for net in sorted(inverted):
        records.append(f"cell {tcl_word(args.prefix + 'inverter' + net)} {INVERTER_CELL}")
        records.append(f"connect {tcl_word(args.prefix + 'inverter' + net)} A net {tcl_word(inverted[net])}")
        records.append(f"connect {tcl_word(args.prefix + 'inverter' + net)} Y new {tcl_word(args.prefix + net)}")
    for name in sorted(copied):
        records.append(f"cell {tcl_word(args.prefix + name)} {copied[name]}")
        for pin in eco.pins_of(name):
            records.append(f"connect {tcl_word(args.prefix + name)} {pin} {reference(eco.pins[(name, pin)])}")
    for name in new_registers:
        records.append(f"register {tcl_word(name)} {eco.masters[name]} {clocks[name][0]} {tcl_word(clocks[name][1])}")
        records.append(f"connect {tcl_word(name)} D {reference(eco.pins[(name, 'D')])}")
        records.append(f"connect {tcl_word(name)} QN new {tcl_word(args.prefix + eco.pins[(name, 'QN')])}")
    for name in changed:
        records.append(f"reconnect {tcl_word(pairs[name])} D {reference(eco.pins[(name, 'D')])}")
    (args.out / "eco_patch.txt").write_text("\n".join(records) + "\n")

    kinds = {}
    for master in list(copied.values()) + [INVERTER_CELL] * len(inverted):
        kinds[cell_class(master)] = kinds.get(cell_class(master), 0) + 1
    print(f"eco_cones: {len(copied) + len(inverted)} cells to add: " + ", ".join(
        f"{count} {kind}" for kind, count in sorted(kinds.items(), key=lambda item: (-item[1], item[0]))))
    print(f"eco_cones: wrote {args.out / 'changed_registers.txt'} and {args.out / 'eco_patch.txt'} "
          f"in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"eco_cones: FAIL, {error}")
        sys.exit(1)
