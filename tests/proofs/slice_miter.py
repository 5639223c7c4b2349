# Slice miters and one-cycle lemmas

import json
import re

# Outputs of hhd_slice, which the netlist ports list among exposed wires and register pins
SLICE_OUTPUTS = {"scan_out", "cand_valid", "cand_data", "cfg_ack", "cfg_rdata"}
WAYS = 8
WAY = "g_way[{}].u_way."


def ports(json_path, module):
    design = json.loads(json_path.read_text())["modules"]
    if module not in design:
        raise SystemExit(f"slice_miter: {module} missing in {json_path}")
    return [(name, item["direction"], len(item["bits"])) for name, item in design[module]["ports"].items()]


def escaped(name):
    return name if name.isidentifier() else f"\\{name} "


def enable_of(name, index):
    """Enable that qualifies a macro address or data pin, or None for a pin compared in every cycle."""
    if name.endswith(".raddr_in") and ".u_macro." in name:
        return index[name.replace(".raddr_in", ".ren_in")]
    if name.endswith(".waddr_in") or name.endswith(".wdata_in"):
        return index[name.rsplit(".", 1)[0] + ".wen_in"]
    return None


def check_outputs(port_list):
    outputs = {name for name, direction, _ in port_list if direction == "output"}
    missing = SLICE_OUTPUTS - outputs
    if missing:
        raise SystemExit(f"slice_miter: slice outputs {sorted(missing)} not found")


def full_miter(gold_json, gate_json, reset_min):
    """Miter of the whole slice from a start of zeros, the reset held at least reset_min cycles."""
    gold_ports = ports(gold_json, "slice_gold")
    if gold_ports != ports(gate_json, "slice_gate"):
        raise SystemExit("slice_miter: port lists of the two slices differ")
    check_outputs(gold_ports)

    # Every output must be a slice output or a macro pin, so that nothing goes unchecked
    for name, direction, _ in gold_ports:
        if direction == "output" and name not in SLICE_OUTPUTS and ".u_macro." not in name:
            raise SystemExit(f"slice_miter: unexpected output {name}")
    index = {name: i for i, (name, _, _) in enumerate(gold_ports)}

    lines = ["module miter (input clk);"]
    for i, (name, direction, width) in enumerate(gold_ports):
        if name == "clk":
            continue
        if direction == "input":
            lines.append(f"  (* anyseq *) wire [{width - 1}:0] p{i};")
        else:
            lines.append(f"  wire [{width - 1}:0] g{i}, m{i};")
    for module, prefix in (("slice_gold", "g"), ("slice_gate", "m")):
        connections = []
        for i, (name, direction, _) in enumerate(gold_ports):
            signal = "clk" if name == "clk" else (f"p{i}" if direction == "input" else f"{prefix}{i}")
            connections.append(f"    .{escaped(name)}({signal})")
        lines.append(f"  {module} u_{prefix} (")
        lines.append(",\n".join(connections))
        lines.append("  );")

    # Function mode
    lines.append("  always @* begin")
    lines.append(f"    assume (p{index['scan_en']} == 1'b0);")
    lines.append(f"    assume (p{index['scan_mode']} == 1'b0);")
    lines.append("  end")

    # Hold the reset low for at least reset_min cycles
    if reset_min > 1:
        reset = f"p{index['rst_n']}"
        lines.append("  reg [3:0] low_count = 4'd0;")
        lines.append("  always @(posedge clk)")
        lines.append(f"    low_count <= {reset} ? 4'd0 : (low_count == 4'd15 ? low_count : low_count + 4'd1);")
        lines.append(f"  always @* if (low_count != 4'd0 && low_count < 4'd{reset_min}) assume (!{reset});")

    # Compare outputs, macro address and data only while their port is enabled
    lines.append("  always @* begin")
    for name, direction, _ in gold_ports:
        if direction != "output":
            continue
        i = index[name]
        enable = enable_of(name, index)
        guard = f"if (g{enable}) " if enable is not None else ""
        lines.append(f"    {guard}assert (g{i} == m{i});")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


class Step:
    """Both slices with every register cut into a present-state input (.q) and a next-state output (.d)."""

    def __init__(self, gold_json, gate_json):
        self.ports = ports(gold_json, "step_gold")
        gate_ports = ports(gate_json, "step_gate")
        check_outputs(self.ports)

        # A register or compared output present in one slice only would go unchecked
        gold_names = {name for name, _, _ in self.ports}
        gate_names = {name for name, _, _ in gate_ports}
        for name, direction, _ in self.ports + gate_ports:
            needed = direction == "input" or name.endswith(".d") or name in SLICE_OUTPUTS or ".u_macro." in name
            if needed and not (name in gold_names and name in gate_names):
                raise SystemExit(f"slice_miter: {name} is missing in one of the slices")
        self.gate_names = gate_names
        self.index = {name: i for i, (name, _, _) in enumerate(self.ports)}

    def ref(self, text):
        """Replace {port} by the shared input, or by the gold slice's output."""
        def one(match):
            name = match.group(1)
            if name not in self.index:
                raise SystemExit(f"slice_miter: no port {name}")
            i = self.index[name]
            return f"p{i}" if self.ports[i][1] == "input" else f"g{i}"
        return re.sub(r"\{([^{}]+)\}", one, text)

    def lemma(self, own_state=(), assumptions=(), loose=None, extra=(), macro_enables=False):
        """One-cycle check: every next state and output equal, except loose ones under their condition.

        own_state: present-state inputs that each slice takes on its own, equal when their condition holds.
        macro_enables: compare macro address and data pins only while their port is enabled.
        """
        loose = loose or {}
        own_state = dict(own_state)
        lines = ["module lemma (input clk);"]
        for i, (name, direction, width) in enumerate(self.ports):
            if direction == "input":
                second = f", q{i}" if name in own_state else ""
                lines.append(f"  (* anyseq *) wire [{width - 1}:0] p{i}{second};")
            else:
                lines.append(f"  wire [{width - 1}:0] g{i}, m{i};")
        for module, prefix, own in (("step_gold", "g", "p"), ("step_gate", "m", "q")):
            connections = []
            for i, (name, direction, _) in enumerate(self.ports):
                if module == "step_gate" and name not in self.gate_names:
                    continue
                if direction == "input":
                    signal = f"{own}{i}" if name in own_state else f"p{i}"
                else:
                    signal = f"{prefix}{i}"
                connections.append(f"    .{escaped(name)}({signal})")
            lines.append(f"  {module} u_{prefix} (")
            lines.append(",\n".join(connections))
            lines.append("  );")

        lines.append("  always @* begin")
        lines.append(f"    assume (p{self.index['scan_en']} == 1'b0);")
        lines.append(f"    assume (p{self.index['scan_mode']} == 1'b0);")
        for text in assumptions:
            lines.append(f"    assume ({self.ref(text)});")
        for name, condition in own_state.items():
            i = self.index[name]
            if condition is not None:
                lines.append(f"    if ({self.ref(condition)}) assume (p{i} == q{i});")

        checked = 0
        for name, direction, _ in self.ports:
            if direction != "output" or name.endswith(".c"):
                continue
            if not (name.endswith(".d") or name in SLICE_OUTPUTS or ".u_macro." in name):
                continue
            i = self.index[name]
            enable = enable_of(name, self.index) if macro_enables else None
            if name in loose:
                lines.append(f"    if ({self.ref(loose[name])}) assert (g{i} == m{i});")
            elif enable is not None:
                lines.append(f"    if (g{enable}) assert (g{i} == m{i});")
            else:
                lines.append(f"    assert (g{i} == m{i});")
            checked += 1
        for text in extra:
            lines.append(f"    {self.ref(text)}")
        lines.append("  end")
        lines.append("endmodule")
        return "\n".join(lines) + "\n", checked


def loose_registers(at):
    """Registers that a clock gate loading too often can change, with the condition under which each is read.

    at(register) names the present (.q) or next (.d) state of a register.
    """
    stage4 = WAY.format(0) + "stage4_valid"

    def any_way(field):
        return "(" + " | ".join(at(WAY.format(w) + field) for w in range(WAYS)) + ")"

    loose = {}
    valid4 = at(stage4)
    valid5 = at("stage5_valid")
    for w in range(WAYS):
        loose[WAY.format(w) + "way_entry"] = valid4
        for field in ("compare_entry", "compare_stale", "compare_heavy", "compare_hit"):
            loose[WAY.format(w) + field] = valid5
    loose["stage5_least"] = valid5
    loose[WAY.format(0) + "u_ram.write_entry"] = f"({at('write_mask')} != 0) | ({valid4} & {any_way('forward_write')})"
    loose["history1_entry"] = f"({at('history1_mask')} != 0) | ({valid4} & {any_way('forward_history1')})"
    loose[WAY.format(0) + "history2_entry"] = f"({valid4} & {any_way('forward_history2')})"
    return loose


def invariant(step, tight=()):
    """Invariant for mutants 26 and 103. Registers in tight are required equal in every cycle."""
    present = {reg: cond for reg, cond in loose_registers(lambda reg: "{" + reg + ".q}").items() if reg not in tight}
    following = {reg: cond for reg, cond in loose_registers(lambda reg: "{" + reg + ".d}").items() if reg not in tight}
    for reg in tight:
        if reg + ".q" not in step.index:
            raise SystemExit(f"slice_miter: no register {reg}")
    return step.lemma(own_state={reg + ".q": cond for reg, cond in present.items()},
                      loose={reg + ".d": cond for reg, cond in following.items()}, macro_enables=True)


def lost_reset(step, register, stage, open_second=False):
    """Two lemmas for a register that loads instead of clearing in reset (mutants 97 and 28).

    The first shows that from equal states only the register can part, only in a reset cycle that finds
    the stage valid, and that a reset cycle empties the stage. The second shows that in the next cycle,
    still in reset with the stage empty, the two values change no output and no next state.
    """
    reset = "{" + WAY.format(0) + "rst_n.q}"
    valid = "{" + stage + ".q}"
    first, checked_first = step.lemma(
        loose={register + ".d": f"!(!{reset} && {valid})"},
        extra=[f"if (!{reset}) assert ({{{stage}.d}} == 1'b0);"])
    assumptions = [f"{reset} == 1'b0"] + ([] if open_second else [f"{valid} == 1'b0"])
    second, checked_second = step.lemma(own_state={register + ".q": None}, assumptions=assumptions)
    return (first, checked_first), (second, checked_second)


def empty_stage(step, registers, tight=(), free=()):
    """Lemma for registers that the two slices may hold apart while their stage is empty (mutant 105).

    registers maps each register to the valid register of its stage. A register in tight is required equal
    in every cycle, and one in free may differ in every cycle, also while its stage is valid.
    """
    for reg in list(registers.values()) + list(registers) + list(tight) + list(free):
        if reg + ".q" not in step.index:
            raise SystemExit(f"slice_miter: no register {reg}")
    own_state, loose = {}, {}
    for reg, valid in registers.items():
        if reg in tight:
            continue
        own_state[reg + ".q"] = None if reg in free else "{" + valid + ".q}"
        loose[reg + ".d"] = "1'b0" if reg in free else "{" + valid + ".d}"
    return step.lemma(own_state=own_state, loose=loose)
