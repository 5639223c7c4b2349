#!/usr/bin/env python3
"""Scan chain tracer and shift bench generator."""

import argparse
import re
import sys
import time
from pathlib import Path

CHAIN_LIMIT = 400
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
CONSTANT = re.compile(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.masters = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def constant_bits(text):
    width, base, digits = CONSTANT.fullmatch(text).groups()
    digits = digits.replace("_", "").lower()
    if base.lower() == "b":
        value = digits
    elif base.lower() == "h":
        value = "".join("x" if d in "xz?" else format(int(d, 16), "04b") for d in digits)
    else:
        value = format(int(digits, 8 if base.lower() == "o" else 10), "b")
    value = value.rjust(int(width), "0")[-int(width):]
    return [f"const:{bit}" for bit in value]


class Parser:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("netlist ends early")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind != "wire":
                module.ports[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            raise NetlistError(f"{module.name}: parameters on {master} are not expected in a netlist")
        name = self.take()
        self.take("(")
        pins = []
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            pins.append((pin, bits))
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[name] = pins
        module.masters[name] = master

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = self.expression(module)
            while self.take() == ",":
                bits += self.expression(module)
            return bits
        if CONSTANT.fullmatch(token):
            return constant_bits(token)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{token}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return module.bits(token)


class Net:
    """Connectivity of one module, with assigned bits merged."""

    def __init__(self, module, library):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.driver = {}
        self.connection = {}
        for name, pins in module.instances.items():
            master = module.masters[name]
            sub = library.get(master)
            for pin, bits in pins:
                pin_bits = sub.bits(pin) if sub else [pin]
                if sub and len(pin_bits) != len(bits):
                    raise NetlistError(f"{name} ({master}) pin {pin}: {len(bits)} bits connected to {len(pin_bits)}")
                if not sub and len(bits) > 1:
                    pin_bits = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for pin_bit, bit in zip(pin_bits, bits):
                    net = self.find(bit)
                    self.connection[(name, pin_bit)] = net
                    if sub:
                        output = sub.ports.get(pin) == "output"
                    else:
                        output = pin in OUTPUT_PINS
                    if output:
                        self.add_driver(net, ("pin", name, pin_bit))
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                if direction == "input":
                    self.add_driver(self.find(bit), ("port", bit))
        for left, right in module.assigns:
            if right.startswith("const:"):
                self.add_driver(self.find(left), ("constant", right[6:]))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        if right.startswith("const:"):
            return
        left_root = self.find(left)
        right_root = self.find(right)
        if left_root != right_root:
            self.parent[left_root] = right_root

    def add_driver(self, net, driver):
        if net.startswith("const:"):
            return
        self.driver.setdefault(net, []).append(driver)

    def source(self, net):
        if net.startswith("const:"):
            return ("constant", net[6:])
        drivers = self.driver.get(net, [])
        if len(drivers) != 1:
            return ("none", net) if not drivers else ("many", net)
        return drivers[0]

    def pin_net(self, instance, pin):
        net = self.connection.get((instance, pin))
        if net is None:
            raise NetlistError(f"{instance} has no connection on {pin}")
        return net

    def root(self, net, through_gates):
        """Follow buffers, inverters and optionally clock gates back to a port."""
        inverted = 0
        for _ in range(256):
            kind, *rest = self.source(net)
            if kind != "pin":
                return kind, rest[0], inverted
            instance, pin = rest
            master = self.module.masters[instance]
            if BUFFER.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                net = self.pin_net(instance, "A")
            elif through_gates and CLOCK_GATE.match(master) and pin == "GCLK":
                net = self.pin_net(instance, "CLK")
            else:
                return "cell", f"{instance} ({master}) pin {pin}", inverted
        return "loop", net, inverted


class Chain:
    def __init__(self, index):
        self.index = index
        self.start = None
        self.length = 0
        self.inverts = 0
        self.clocks = set()
        self.buffers = 0
        self.first = None
        self.last = None


def trace_module(module, library, chain_tables, errors, rules):
    """Trace every chain of a module from scan_out back to scan_in."""
    net = Net(module, library)
    if "scan_out" not in module.ports or "scan_in" not in module.ports:
        raise NetlistError(f"{module.name} has no scan_in or scan_out port")
    outputs = module.bits("scan_out")
    inputs = module.bits("scan_in")
    seen = {}
    chains = []
    for output_bit in reversed(outputs):
        index = int(re.search(r"\[(\d+)\]$", output_bit).group(1)) if "[" in output_bit else 0
        chain = Chain(index)
        chains.append(chain)
        current = net.find(output_bit)
        for _ in range(100000):
            kind, *rest = net.source(current)
            if kind == "port":
                if rest[0] in inputs:
                    chain.start = int(re.search(r"\[(\d+)\]$", rest[0]).group(1)) if "[" in rest[0] else 0
                else:
                    errors.append(f"chain {index}: reaches input port {rest[0]}")
                break
            if kind != "pin":
                if chain.length == 0 and kind == "constant":
                    errors.append(f"chain {index}: scan_out tied to {rest[0]}, chain not stitched")
                else:
                    errors.append(f"chain {index}: net {rest[0]} has {kind} driver after {chain.length} flops")
                break
            instance, pin = rest
            master = module.masters[instance]
            if instance in seen and not (BUFFER.match(master) or INVERTER.match(master)):
                errors.append(f"chain {index}: {instance} already on chain {seen[instance]}")
                break
            if SCAN_FLOP.match(master) and pin == "QN":
                seen[instance] = index
                chain.length += 1
                chain.inverts ^= 1
                chain.first = instance.lstrip("\\")
                chain.last = chain.last or instance.lstrip("\\")
                clock = net.root(net.pin_net(instance, "CLK"), through_gates=True)
                chain.clocks.add(clock[1] if clock[0] == "port" and not clock[2] else f"{clock[0]} {clock[1]}")
                enable = net.root(net.pin_net(instance, "SE"), through_gates=False)
                if enable[:2] != ("port", "scan_en") or enable[2]:
                    rules.append(f"chain {index}: {instance} SE comes from {enable[0]} {enable[1]}")
                current = net.pin_net(instance, "SI")
            elif BUFFER.match(master) or INVERTER.match(master):
                seen[instance] = index
                chain.buffers += 1
                chain.inverts ^= bool(INVERTER.match(master))
                current = net.pin_net(instance, "A")
            elif master in chain_tables and pin.startswith("scan_out["):
                seen[(instance, pin)] = index
                part = int(re.search(r"\[(\d+)\]$", pin).group(1))
                inner = chain_tables[master][part]
                chain.length += inner.length
                chain.inverts ^= inner.inverts
                chain.buffers += inner.buffers
                chain.first = f"{instance}/{inner.first}"
                chain.last = chain.last or f"{instance}/{inner.last}"
                for inner_clock in inner.clocks:
                    if library[master].ports.get(inner_clock) != "input":
                        chain.clocks.add(f"{instance}/{inner_clock}")
                        continue
                    clock = net.root(net.pin_net(instance, inner_clock), through_gates=True)
                    chain.clocks.add(clock[1] if clock[0] == "port" and not clock[2] else f"{clock[0]} {clock[1]}")
                enable = net.root(net.pin_net(instance, "scan_en"), through_gates=False)
                if enable[:2] != ("port", "scan_en") or enable[2]:
                    rules.append(f"chain {index}: {instance} scan_en comes from {enable[0]} {enable[1]}")
                current = net.pin_net(instance, f"scan_in[{inner.start}]")
            elif chain.length == 0 and master.startswith("TIE"):
                errors.append(f"chain {index}: scan_out tied by {instance} ({master}), chain not stitched")
                break
            else:
                errors.append(f"chain {index}: meets {instance} ({master}) pin {pin}")
                break
        else:
            errors.append(f"chain {index}: no scan_in found")

    # Every scan flop and every partition chain must lie on exactly one chain
    for instance, master in module.masters.items():
        if SCAN_FLOP.match(master) and instance not in seen:
            rules.append(f"{instance} ({master}) is on no chain")
        if master in chain_tables:
            for part in chain_tables[master].values():
                if (instance, f"scan_out[{part.index}]") not in seen:
                    errors.append(f"{instance} chain {part.index} is on no chain of {module.name}")
    for chain in chains:
        if chain.start is not None and chain.start != chain.index:
            errors.append(f"chain {chain.index}: starts at scan_in[{chain.start}]")
        if chain.length > CHAIN_LIMIT:
            rules.append(f"chain {chain.index}: {chain.length} flops, more than {CHAIN_LIMIT}")
        if len(chain.clocks) > 1:
            rules.append(f"chain {chain.index}: mixes clocks {', '.join(sorted(chain.clocks))}")
    return sorted(chains, key=lambda chain: chain.index)


def write_bench(module, chains, netlist, output):
    """Write the chain table and the DUT instance that the shift bench includes."""
    output.mkdir(parents=True, exist_ok=True)
    clock_ports = [port for port in ("clk", "ring_clk") if port in module.ports]
    lengths = ", ".join(str(chain.length) for chain in chains)
    inverts = "".join(str(chain.inverts) for chain in chains[::-1])
    lines = [
        f"// Scan chains of {module.name}, traced from {netlist}",
        "",
        f"localparam string LEVEL = \"{module.name}\";",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int FLOPS = {sum(chain.length for chain in chains)};",
        f"localparam int LONGEST = {max(chain.length for chain in chains)};",
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit [CHAINS-1:0] INVERTS = {len(chains)}'b{inverts};",
    ]
    (output / "scan_chains.svh").write_text("\n".join(lines) + "\n")

    connections = []
    for port, direction in module.ports.items():
        if port in clock_ports:
            value = "clk"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif port in ("scan_en", "scan_mode") or port.endswith("rst_n"):
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"  .{port} ({value})")
    instance = ["// Device in shift mode, clocks joined, resets released", "",
                f"{module.name} dut (", ",\n".join(connections), ");"]
    (output / "scan_dut.svh").write_text("\n".join(instance) + "\n")


def package_value(path, name):
    """Evaluate an integer localparam of the package, with the ones before it."""
    values = {}
    for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", Path(path).read_text()):
        expression = re.sub(r"\b[A-Z_][A-Z0-9_]*\b", lambda word: str(values.get(word.group(0), "?")), match.group(2))
        if re.fullmatch(r"[0-9+\-*/() ]+", expression):
            values[match.group(1)] = int(eval(expression))
    if name not in values:
        raise NetlistError(f"{path} gives no integer value for {name}")
    return values[name]


def report(name, errors, kind, limit=20):
    for error in errors[:limit]:
        print(f"scan_bench: {kind} {name}: {error}")
    if len(errors) > limit:
        print(f"scan_bench: {kind} {name}: {len(errors) - limit} more")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist file, the partitions' before the level's own")
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--out", required=True, type=Path, help="folder for the bench files")
    parser.add_argument("--package", help="package that gives the number of chains")
    parser.add_argument("--chains", help="name of the package's chain count for this level")
    args = parser.parse_args()

    start = time.time()
    for stale in ("scan_chains.svh", "scan_dut.svh"):
        (args.out / stale).unlink(missing_ok=True)
    library = {}
    for netlist in args.netlist:
        library.update(Parser(Path(netlist).read_text()).modules())
        print(f"scan_bench: read {netlist}")
    if args.top not in library:
        raise NetlistError(f"no module {args.top} in the netlists")

    # Trace the partitions first, so that the level's chains can pass through them
    top = library[args.top]
    chain_tables = {}
    errors = []
    rules = []
    for name in sorted(set(top.masters.values())):
        if name in library and "scan_out" in library[name].ports:
            part_errors = []
            part_rules = []
            chains = trace_module(library[name], library, {}, part_errors, part_rules)
            chain_tables[name] = {chain.index: chain for chain in chains}
            print(f"scan_bench: {name}: {len(chains)} chains, {sum(chain.length for chain in chains)} flops, "
                  f"longest {max(chain.length for chain in chains)}")
            report(name, part_errors, "ERROR")
            report(name, part_rules, "RULE")
            errors += part_errors
            rules += part_rules
    top_errors = []
    top_rules = []
    chains = trace_module(top, library, chain_tables, top_errors, top_rules)

    # Report each chain
    print(f"scan_bench: {args.top}: {len(chains)} chains")
    print(f"{'chain':>5} {'flops':>5} {'buffers':>7} {'inverts':>7}  {'clock':<10}  first flop -> last flop")
    for chain in chains:
        clocks = ",".join(sorted(chain.clocks)) or "-"
        print(f"{chain.index:>5} {chain.length:>5} {chain.buffers:>7} {chain.inverts:>7}  {clocks:<10}  "
              f"{chain.first} -> {chain.last}")
    if args.package and args.chains:
        expected = package_value(args.package, args.chains)
        if expected != len(chains):
            top_rules.append(f"{len(chains)} chains, but {args.chains} in {args.package} is {expected}")
    report(args.top, top_errors, "ERROR")
    report(args.top, top_rules, "RULE")
    errors += top_errors
    rules += top_rules

    # Write the bench unless a chain is broken, and fail on any finding
    if errors:
        print(f"scan_bench: FAIL, {len(errors)} chain errors, no bench written")
        return 1
    write_bench(top, chains, args.netlist[-1], args.out)
    print(f"scan_bench: wrote {args.out}/scan_chains.svh and scan_dut.svh in {time.time() - start:.1f} s")
    if rules:
        print(f"scan_bench: FAIL, {len(rules)} chain rules broken, bench written all the same")
        return 2
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"scan_bench: FAIL, {error}")
        sys.exit(1)
