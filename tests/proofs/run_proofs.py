#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

HERE = pathlib.Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE))
import slice_miter  # noqa: E402

TOOLS = ["yosys", "yosys-abc", "sby", "yices-smt2", "patch"]
MAX_JOBS = 4

SLICE_FILES = ["hhd_pkg.sv", "hhd_clock_gate.sv", "fakeregfile_128x64.sv", "hhd_way_ram.sv",
               "hhd_slice_min_select.sv", "hhd_slice_way.sv", "hhd_slice_queue.sv", "hhd_slice.sv"]

# The latch of the gate holds its enable from the low phase before the edge, and every enable comes from
# registers of the same clock, so a register behind the gate loads exactly when this enable is high.
CLOCK_GATE_MODEL = """// Clock gate as a load enable
module hhd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = enable | test_enable;
endmodule
"""

CANDIDATE_PORT_HEADER = """// Candidate macro ports of the roll-up
module hhd_rollup_candidate_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        result_write,
  input  logic        result_macro,
  input  logic [7:0]  result_address,
  input  logic [63:0] result_data,
  input  logic        read_valid,
  input  logic        read_macro,
  input  logic [7:0]  read_address,
  input  logic        collect_write [2],
  input  logic [7:0]  collect_address [2],
  input  logic [63:0] collect_data [2],
  input  logic [63:0] candidate_read_data [2],
  output logic [1:0]  write_busy,
  output logic        candidate_enable [2],
  output logic        candidate_write [2],
  output logic [7:0]  candidate_address [2],
  output logic [63:0] candidate_write_data [2],
  output logic [63:0] candidate_word [2]
);

"""

SLICE_STEP_SCRIPT = """read_slang {files} --top hhd_slice
chformal -remove
proc
flatten
opt_clean
opt_clean -purge
expose -evert-dff
expose -evert t:fakeregfile_128x64
opt_clean
bwmuxmap
rename hhd_slice step_{side}
write_verilog -noattr step_{side}.v
write_json step_{side}.json
"""

SLICE_FULL_SCRIPT = """read_slang {files} --top hhd_slice
chformal -remove
proc
flatten
opt_clean
expose -evert t:fakeregfile_128x64
opt -fast
setundef -zero -init
opt_clean
bwmuxmap
rename hhd_slice slice_{side}
write_verilog -noattr slice_{side}.v
write_json slice_{side}.json
"""

AIGER_SCRIPT = """read_slang {files} --top {gold} --top {gate}
proc; opt -full; setundef -zero; opt_clean
miter -equiv -flatten {gold} {gate} miter
hierarchy -top miter
flatten; memory_map; opt -fast
techmap; opt -fast
setundef -init -zero; dffunmap; opt_clean
aigmap; opt_clean
stat
write_aiger -zinit -map miter.aig.map miter.aig
"""

# Changed copies, each from changes/slice_NAME.diff or changes/rollup_NAME.diff
SLICE_CHANGES = ["m26", "m103", "m97", "m28", "s98", "m105"]
ROLLUP_CHANGES = ["m5", "m5_control", "m19", "m19_control", "m96", "m96_control", "m98", "m98_control",
                  "m110", "m110_control"]

# Partition sources that the proofs read
MODEL_PREFIXES = ("hhd_pkg", "hhd_clock_gate", "hhd_slice", "hhd_way_ram", "hhd_rollup")

ROLLUP_BASE = ["hhd_pkg.sv"]
CELLS = ["hhd_clock_gate.sv", "hhd_rollup_cell.sv"]

# Outcome of a proof that holds, by kind or engine
PROVED = {"invariant": "holds in one cycle from every state", "lost_reset": "holds in one cycle from every state",
          "empty_stage": "holds in one cycle from every state",
          "whole": "proved by PDR", "aiger": "proved by PDR", "abc pdr": "proved by PDR",
          "smtbmc yices": "proved by k-induction"}


def slice_proofs(revision):
    """Slice proofs of one revision, each with its expected verdict and time limit in seconds."""

    # Registers and stages by their names in the flattened slice
    way6 = "g_way[6].u_way.way_entry"
    way5 = "g_way[5].u_way.way_entry"
    way2 = [f"g_way[2].u_way.{field}" for field in ("compare_entry", "compare_stale", "compare_heavy", "compare_hit")]
    stage4 = ("g_way[0].u_way.stage4_valid", "g_way[0].u_way.stage3_valid")
    dropped = ("dropped_later", "stage5_valid")
    keys = {"stage4_key": stage4[0], "stage5_key": "stage5_valid"}
    return [
        dict(name="m26", revision=revision, kind="invariant", change="m26", tight=(), expect="PASS", limit=1500,
             what="way register gate of way 6 always enabled, one-cycle invariant"),
        dict(name="m26-control", revision=revision, kind="invariant", change="m26", tight=(way6,), expect="FAIL",
             limit=600, what="same invariant with the way register of way 6 equal in every cycle"),
        dict(name="s98", revision=revision, kind="invariant", change="s98", tight=(), expect="PASS", limit=1500,
             what="way register gate of way 5 always enabled, one-cycle invariant"),
        dict(name="s98-control", revision=revision, kind="invariant", change="s98", tight=(way5,), expect="FAIL",
             limit=600, what="same invariant with the way register of way 5 equal in every cycle"),
        dict(name="m103", revision=revision, kind="invariant", change="m103", tight=(), expect="PASS", limit=1500,
             what="compare register gate of way 2 always enabled, one-cycle invariant"),
        dict(name="m103-control", revision=revision, kind="invariant", change="m103", tight=tuple(way2),
             expect="FAIL", limit=600, what="same invariant with the compare registers of way 2 equal in every cycle"),
        dict(name="m97-step1", revision=revision, kind="lost_reset", change="m97", lemma=0, target=stage4,
             expect="PASS", limit=1500, what="stage4_valid loses its reset, first reset cycle"),
        dict(name="m97-step2", revision=revision, kind="lost_reset", change="m97", lemma=1, target=stage4,
             expect="PASS", limit=1500, what="stage4_valid loses its reset, second reset cycle with stage 3 empty"),
        dict(name="m97-control1", revision=revision, kind="lost_reset", change="m97", lemma=1, target=stage4,
             open=True, expect="FAIL", limit=600, what="second reset cycle without the empty stage 3"),
        dict(name="m97-control2", revision=revision, kind="whole", change="m97", reset_min=1, expect="FAIL",
             limit=900, what="whole slice with a reset of one cycle allowed"),
        dict(name="m28-step1", revision=revision, kind="lost_reset", change="m28", lemma=0, target=dropped,
             expect="PASS", limit=1500, what="dropped_later loses its reset, first reset cycle"),
        dict(name="m28-step2", revision=revision, kind="lost_reset", change="m28", lemma=1, target=dropped,
             expect="PASS", limit=1500, what="dropped_later loses its reset, second reset cycle with stage 5 empty"),
        dict(name="m28-control", revision=revision, kind="lost_reset", change="m28", lemma=1, target=dropped,
             open=True, expect="FAIL", limit=600, what="second reset cycle without the empty stage 5"),
        dict(name="m105", revision=revision, kind="empty_stage", change="m105", registers=keys, expect="PASS",
             limit=1500, what="stage4_key loses its reset, keys apart only in empty stages 4 and 5"),
        dict(name="m105-control1", revision=revision, kind="empty_stage", change="m105", registers=keys,
             tight=("stage4_key",), expect="FAIL", limit=600, what="same lemma with stage4_key equal in every cycle"),
        dict(name="m105-control2", revision=revision, kind="empty_stage", change="m105", registers=keys,
             free=tuple(keys), expect="FAIL", limit=600, what="same lemma with both keys apart also in valid stages"),
    ]


def rollup_proofs():
    sequencer = ["hhd_rollup_collect.sv", "hhd_rollup_sequencer.sv"]
    m98_gold = ROLLUP_BASE + CELLS + ["hhd_rollup_sequencer.sv", "candidate_port.sv"]
    common = dict(revision="base", limit=600)
    return [
        dict(name="m5", kind="aiger", change="m5", module="hhd_rollup_result", expect="PASS",
             what="term clamp check with bit 26 stuck at 1, PDR from zeros", **common),
        dict(name="m5-control", kind="aiger", change="m5_control", module="hhd_rollup_result", expect="FAIL",
             what="bit 26 stuck at 0", **common),
        dict(name="m19", kind="sby", change="m19", wrapper="m19_baseline.sv", top="proof_m19",
             gold=ROLLUP_BASE + ["hhd_rollup_baseline.sv"], gate=["hhd_rollup_baseline.sv"],
             mode="prove", depth=2, engine="smtbmc yices", expect="PASS",
             what="reset row 8 in baseline stage 0, k-induction depth 2 from any common start", **common),
        dict(name="m19-control", kind="sby", change="m19_control", wrapper="m19_baseline.sv", top="proof_m19",
             gold=ROLLUP_BASE + ["hhd_rollup_baseline.sv"], gate=["hhd_rollup_baseline.sv"],
             mode="prove", depth=2, engine="smtbmc yices", expect="FAIL",
             what="baseline write address changed", **common),
        dict(name="m96", kind="sby", change="m96", wrapper="m96_sequencer.sv", top="proof_m96",
             gold=ROLLUP_BASE + sequencer, gate=["hhd_rollup_sequencer.sv"],
             mode="prove", depth=3, engine="smtbmc yices", expect="PASS",
             what="load level taken in every waiting cycle, k-induction depth 3 from reset", **common),
        dict(name="m96-control", kind="sby", change="m96_control", wrapper="m96_sequencer.sv", top="proof_m96",
             gold=ROLLUP_BASE + sequencer, gate=["hhd_rollup_sequencer.sv"],
             mode="prove", depth=8, engine="smtbmc yices", expect="FAIL",
             what="load level off by one", **common),
        dict(name="m98", kind="sby", change="m98", wrapper="m98_candidate_port.sv", top="proof_m98",
             gold=m98_gold, gate=["candidate_port.sv"],
             mode="prove", depth=3, engine="smtbmc yices", expect="PASS",
             what="CB0 left enabled in idle cycles, k-induction depth 3 from reset", **common),
        dict(name="m98-stream", kind="sby", change=None, wrapper="m98_stream_empty.sv", top="proof_stream_empty",
             gold=ROLLUP_BASE + CELLS + ["hhd_rollup_sequencer.sv"], gate=[],
             mode="prove", engine="abc pdr", expect="PASS",
             what="array stream empty at every shift, the assumption of m98, PDR", **common),
        dict(name="m98-control", kind="sby", change="m98_control", wrapper="m98_candidate_port.sv", top="proof_m98",
             gold=m98_gold, gate=["candidate_port.sv"], parameters={"CheckLemmas": 0},
             mode="bmc", depth=30, engine="smtbmc yices", expect="FAIL",
             what="CB0 not enabled on a read, outputs only", **common),
        dict(name="m98-stream-control", kind="sby", change=None, wrapper="m98_stream_empty.sv",
             top="proof_stream_empty", gold=ROLLUP_BASE + CELLS + ["hhd_rollup_sequencer.sv"], gate=[],
             # Bounded check with smtbmc, because the PDR engine's trace writer stops with an error here
             parameters={"FromReset": 0}, mode="bmc", depth=5, engine="smtbmc yices", expect="FAIL",
             what="stream-empty proof from any start instead of reset", **common),
        dict(name="m110", kind="sby", change="m110", wrapper="m110_cells.sv", top="proof_m110",
             gold=ROLLUP_BASE + CELLS, gate=["hhd_rollup_cell.sv"],
             mode="prove", depth=2, engine="smtbmc yices", expect="PASS",
             what="stream registers of cell 11 not reset while idle, k-induction depth 2 from reset", **common),
        dict(name="m110-control", kind="sby", change="m110_control", wrapper="m110_cells.sv", top="proof_m110",
             gold=ROLLUP_BASE + CELLS, gate=["hhd_rollup_cell.sv"], parameters={"CheckLemmas": 0},
             mode="bmc", depth=20, engine="smtbmc yices", expect="FAIL",
             what="ancestor of cell 11 not reset, outputs only", **common),
    ]


def say(text):
    print(text, flush=True)


class Slots:
    """Solver processes in use, so that a job that runs two at once takes two of the slots."""

    def __init__(self, size):
        self.size = size
        self.free = size
        self.condition = threading.Condition()

    def take(self, weight):
        weight = min(weight, self.size)
        with self.condition:
            self.condition.wait_for(lambda: self.free >= weight)
            self.free -= weight
        return weight

    def give(self, weight):
        with self.condition:
            self.free += weight
            self.condition.notify_all()


def weight(proof):
    """SBY runs the base case and the induction step of a k-induction proof side by side."""
    return 2 if proof.get("mode") == "prove" and proof.get("engine", "").startswith("smtbmc") else 1


def run(command, cwd, limit, log):
    """Run a command in its own process group; return (return code or None on time-out, seconds)."""
    start = time.monotonic()

    # Keep TMPDIR short, because abc can hang on a long one
    env = dict(os.environ, TMPDIR="/tmp")
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, env=env,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=20)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            code = None
    return code, time.monotonic() - start


def model_text(name, text):
    """Source as the proofs read it: clock gates as load enables, no assertions."""
    if name == "hhd_clock_gate.sv":
        return CLOCK_GATE_MODEL
    if "  // Assertions" in text:
        text = text[:text.index("  // Assertions")] + "endmodule\n"
    text = re.sub(r"always_ff @\(posedge (\w+_clk)\) begin", r"always_ff @(posedge clk) if (\1) begin", text)
    other = re.findall(r"always_ff @\(posedge (?!clk\))[^)]*\)", text)
    if other:
        raise SystemExit(f"run_proofs: {name} has registers on another clock: {other}")
    return text


def blackbox(text):
    """Port list of a macro model as a black box, so that its pins become miter ports."""
    end = text.index(");", text.index("module fakeregfile_128x64")) + 2
    return "(* blackbox *)\n" + text[text.index("module fakeregfile_128x64"):end] + "\nendmodule\n"


def candidate_port(rollup_text):
    """The candidate port block of hhd_rollup as a module of its own."""
    start = rollup_text.index("  for (genvar m = 0; m < 2; m++) begin : gen_candidate_port")
    end = rollup_text.index("  hhd_sp_ram u_cb0 (")
    return CANDIDATE_PORT_HEADER + rollup_text[start:end].rstrip() + "\n\nendmodule\n"


def rename_modules(files):
    """Give every module of a changed copy the suffix _gate, so that both copies can be read together."""
    texts = {name: text for name, text in files.items()}
    modules = set()
    for text in texts.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
    modules.discard("hhd_clock_gate")
    for name in texts:
        for module in modules:
            texts[name] = re.sub(rf"\b{module}\b", f"{module}_gate", texts[name])
    return texts


class Runner:
    def __init__(self, arguments):
        self.rtl = pathlib.Path(arguments.rtl).resolve()
        self.out = pathlib.Path(arguments.out).resolve()
        self.jobs = arguments.jobs
        self.only = re.compile(arguments.only) if arguments.only else None
        self.eco_rtl = pathlib.Path(arguments.eco_rtl).resolve() if arguments.eco_rtl else None
        self.slots = Slots(self.jobs)

    # Copies

    def copy(self, source, folder, change):
        """Copy an RTL folder, apply one change with no fuzz and write the model sources."""
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(source, folder / "rtl")
        if change:
            diff = HERE / "changes" / f"{change}.diff"
            result = subprocess.run(["patch", "-p1", "-d", str(folder), "--forward", "--batch", "--fuzz=0",
                                     "--no-backup-if-mismatch", "-i", str(diff)], capture_output=True, text=True)
            (folder / "patch.log").write_text(result.stdout + result.stderr)
            if result.returncode != 0:
                raise SystemExit(f"run_proofs: {diff.name} does not apply to {source}:\n{result.stdout}")
        model = folder / "model"
        model.mkdir()
        for path in sorted((folder / "rtl").glob("*.sv")):
            if path.name.startswith(MODEL_PREFIXES):
                (model / path.name).write_text(model_text(path.name, path.read_text()))
        macro = folder / "rtl" / "macros" / "fakeregfile_128x64.sv"
        (model / "fakeregfile_128x64.sv").write_text(blackbox(macro.read_text()))
        (model / "candidate_port.sv").write_text(candidate_port((model / "hhd_rollup.sv").read_text()))

    def prepare(self, revisions):
        for revision in ("base", "eco"):
            shutil.rmtree(self.out / revision, ignore_errors=True)
        for revision, source in revisions.items():
            say(f"mutant-proofs: copying {source} to {self.out / revision}")
            self.copy(source, self.out / revision / "gold", None)
            changes = [f"slice_{change}" for change in SLICE_CHANGES]
            if revision == "base":
                changes += [f"rollup_{change}" for change in ROLLUP_CHANGES]
            for change in changes:
                self.copy(source, self.out / revision / change.split("_", 1)[1], change)
            say(f"mutant-proofs: {revision}: {len(changes)} changes applied")

    # Slice netlists

    def build(self, revision, variant, kind):
        folder = self.out / revision / variant
        side = "gold" if variant == "gold" else "gate"
        files = " ".join(f"model/{name}" for name in SLICE_FILES)
        template = SLICE_STEP_SCRIPT if kind == "step" else SLICE_FULL_SCRIPT
        script = folder / f"{kind}.ys"
        script.write_text(template.format(files=files, side=side))
        code, seconds = run(["yosys", "-q", "-l", f"{kind}.log", "-s", script.name], folder, 600,
                            folder / f"{kind}.out")
        if code != 0:
            raise RuntimeError(f"yosys {kind} netlist of {revision}/{variant} failed (see {folder / kind}.log)")
        return f"{revision}/{variant} {kind} netlist in {seconds:.0f} s"

    def netlist(self, revision, variant, kind):
        side = "gold" if variant == "gold" else "gate"
        prefix = "step" if kind == "step" else "slice"
        folder = self.out / revision / variant
        return folder / f"{prefix}_{side}.v", folder / f"{prefix}_{side}.json"

    # Jobs

    def sby(self, folder, name, mode, engine, script, files, limit, depth=None):
        options = [f"mode {mode}"] + ([f"depth {depth}"] if depth else []) + [f"timeout {limit}"]
        text = "[options]\n" + "\n".join(options) + f"\n\n[engines]\n{engine}\n\n[script]\n{script}\n\n[files]\n"
        text += "\n".join(f"{dest} {source}" for dest, source in files) + "\n"
        (folder / f"{name}.sby").write_text(text)
        code, seconds = run(["sby", "-f", f"{name}.sby"], folder, limit + 120, folder / f"{name}.out")
        log = (folder / f"{name}.out").read_text()
        done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
        if code is None:
            return "TIMEOUT", f"no answer within {limit} s", seconds
        if not done:
            return "ERROR", f"no verdict in {name}.out (sby exit {code})", seconds
        status, rc = done[-1][0], int(done[-1][1])
        if (status, rc, code) not in (("PASS", 0, 0), ("FAIL", 2, 2)):
            return status, f"sby ended {status}, rc {rc}", seconds
        if status == "PASS":
            return status, "", seconds
        where = re.findall(r"failed assertion \S+ at (\S+?)(?:\.\d+-\d+\.\d+)?(?: step (\d+))?$", log, re.MULTILINE)
        if not where:
            return "ERROR", f"FAIL without a failed assertion in {name}.out", seconds
        step = where[0][1]
        return status, f"assertion {where[0][0]}" + (f" at step {step}" if step else ""), seconds

    def job_folder(self, proof):
        folder = self.out / proof["revision"] / "jobs" / proof["name"]
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        return folder

    def run_slice(self, proof):
        folder = self.job_folder(proof)
        revision, change = proof["revision"], proof["change"]
        if proof["kind"] == "whole":
            gold_v, gold_json = self.netlist(revision, "gold", "full")
            gate_v, gate_json = self.netlist(revision, change, "full")
            (folder / "miter.sv").write_text(slice_miter.full_miter(gold_json, gate_json, proof["reset_min"]))
            script = "read_verilog -sv slice_gold.v\nread_verilog -sv slice_gate.v\n" \
                     "read_verilog -formal miter.sv\nprep -top miter"
            files = [("slice_gold.v", gold_v), ("slice_gate.v", gate_v), ("miter.sv", folder / "miter.sv")]
            return self.sby(folder, "miter", "prove", "abc pdr", script, files, proof["limit"])

        gold_v, gold_json = self.netlist(revision, "gold", "step")
        gate_v, gate_json = self.netlist(revision, change, "step")
        for netlist in (gold_v, gate_v):
            if "posedge" in netlist.read_text():
                raise RuntimeError(f"{netlist} still holds a register, so one cycle is not every state")
        step = slice_miter.Step(gold_json, gate_json)
        if proof["kind"] == "invariant":
            text, checked = slice_miter.invariant(step, proof["tight"])
        elif proof["kind"] == "empty_stage":
            text, checked = slice_miter.empty_stage(step, proof["registers"], proof.get("tight", ()),
                                                    proof.get("free", ()))
        else:
            register, stage = proof["target"]
            lemmas = slice_miter.lost_reset(step, register, stage, open_second=proof.get("open", False))
            text, checked = lemmas[proof["lemma"]]
        (folder / "lemma.sv").write_text(text)
        script = "read_verilog -sv step_gold.v\nread_verilog -sv step_gate.v\n" \
                 "read_verilog -formal lemma.sv\nprep -top lemma"
        files = [("step_gold.v", gold_v), ("step_gate.v", gate_v), ("lemma.sv", folder / "lemma.sv")]
        # With every register cut open the model has no state, so a bounded check of one step covers every
        # present state and input
        status, detail, seconds = self.sby(folder, "lemma", "bmc", "smtbmc yices", script, files, proof["limit"],
                                           depth=1)
        return status, ", ".join(filter(None, [detail, f"{checked} values compared"])), seconds

    def run_rollup(self, proof):
        folder = self.job_folder(proof)
        gold_model = self.out / "base" / "gold" / "model"
        gate_model = self.out / "base" / proof["change"] / "model" if proof["change"] else None
        if proof["kind"] == "aiger":
            gate = rename_modules({f"{proof['module']}.sv": (gate_model / f"{proof['module']}.sv").read_text()})
            for name, text in gate.items():
                (folder / name.replace(".sv", "_gate.sv")).write_text(text)
            files = [str(gold_model / "hhd_pkg.sv"), str(gold_model / f"{proof['module']}.sv"),
                     f"{proof['module']}_gate.sv"]
            (folder / "miter.ys").write_text(AIGER_SCRIPT.format(files=" ".join(files), gold=proof["module"],
                                                                 gate=proof["module"] + "_gate"))
            code, build_seconds = run(["yosys", "-q", "-l", "miter.log", "-s", "miter.ys"], folder, 300,
                                      folder / "miter.out")
            if code != 0:
                return "ERROR", "yosys could not build the AIGER miter", build_seconds
            code, seconds = run(["yosys-abc", "-c", "read_aiger miter.aig; print_stats; pdr"], folder,
                                proof["limit"], folder / "pdr.out")
            seconds += build_seconds
            log = (folder / "pdr.out").read_text()
            if code is None:
                return "TIMEOUT", f"no answer within {proof['limit']} s", seconds
            if code == 0 and "Property proved." in log:
                return "PASS", "", seconds
            asserted = re.search(r"was asserted in frame (\d+)", log)
            if code == 0 and asserted:
                return "FAIL", f"output asserted in frame {asserted.group(1)}", seconds
            return "ERROR", "no PDR verdict in pdr.out", seconds

        files = [(f"gold/{name}", gold_model / name) for name in proof["gold"]]
        if proof["gate"]:
            texts = rename_modules({name: (gate_model / name).read_text() for name in proof["gate"]})
            (folder / "gate").mkdir()
            for name, text in texts.items():
                (folder / "gate" / name).write_text(text)
                files.append((f"gate/{name}", folder / "gate" / name))
        files.append((proof["wrapper"], HERE / "rollup" / proof["wrapper"]))
        overrides = "".join(f" -G {key}={value}" for key, value in proof.get("parameters", {}).items())
        sources = " ".join(dest for dest, _ in files)
        script = f"read_slang {sources} --top {proof['top']}{overrides}\nprep -top {proof['top']}"
        return self.sby(folder, "proof", proof["mode"], proof["engine"], script, files, proof["limit"],
                        depth=proof.get("depth"))

    def execute(self, proof):
        taken = self.slots.take(weight(proof))
        try:
            if proof["kind"] in ("invariant", "lost_reset", "empty_stage", "whole"):
                status, detail, seconds = self.run_slice(proof)
            else:
                status, detail, seconds = self.run_rollup(proof)
        except (Exception, SystemExit) as error:
            status, detail, seconds = "ERROR", str(error).splitlines()[0], 0.0
        finally:
            self.slots.give(taken)
        verdict = "PASS" if status == proof["expect"] else "FAIL"
        if proof["expect"] == "FAIL" and status == "FAIL":
            detail = f"fails as it must, {detail}"
        elif proof["expect"] == "FAIL" and status == "PASS":
            detail = "control proved, so the check would miss a real difference"
        elif status == "PASS":
            detail = ", ".join(filter(None, [PROVED[proof.get("engine", proof["kind"])], detail]))
        line = f"{verdict}  {proof['revision']:<4}  {proof['name']:<19} {seconds:6.0f} s  {proof['what']}: {detail}"
        say(line)
        return verdict, line, seconds

    def main(self, revisions):
        started = time.monotonic()
        self.prepare(revisions)

        # Slice netlists of every revision
        builds = []
        for revision in revisions:
            builds += [(revision, "gold", "step"), (revision, "gold", "full"), (revision, "m97", "full")]
            builds += [(revision, change, "step") for change in SLICE_CHANGES]
        say(f"mutant-proofs: building {len(builds)} slice netlists, {self.jobs} at a time")
        with concurrent.futures.ThreadPoolExecutor(self.jobs) as pool:
            for future in [pool.submit(self.build, *build) for build in builds]:
                try:
                    say(f"mutant-proofs: {future.result()}")
                except RuntimeError as error:
                    say(f"mutant-proofs: {error}")

        proofs = []
        for revision in revisions:
            proofs += slice_proofs(revision)
        proofs += rollup_proofs()
        if self.only:
            proofs = [proof for proof in proofs if self.only.search(f"{proof['revision']}/{proof['name']}")]

        # Longest first, so that four jobs finish close together
        order = sorted(proofs, key=lambda proof: -proof["limit"])
        say(f"mutant-proofs: running {len(proofs)} proofs and controls, {self.jobs} at a time")
        with concurrent.futures.ThreadPoolExecutor(self.jobs) as pool:
            outcomes = dict(zip((id(proof) for proof in order), pool.map(self.execute, order)))
        results = [outcomes[id(proof)] for proof in proofs]

        passed = sum(1 for verdict, _, _ in results if verdict == "PASS")
        failed = len(results) - passed
        summary = self.out / "summary.txt"
        summary.write_text("\n".join(line for _, line, _ in results) + "\n")
        say(f"mutant-proofs: {passed} of {len(results)} passed, {failed} failed, "
            f"{time.monotonic() - started:.0f} s in all (lines in {summary})")
        return failed


def main():
    parser = argparse.ArgumentParser(description="Run the mutant equivalence proofs")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--eco-rtl", default="build/eco/rtl", help="ECO revision RTL, used when present")
    parser.add_argument("--out", default="build/proofs")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--only", help="run only the proofs whose revision/name matches this expression")
    arguments = parser.parse_args()
    if not 1 <= arguments.jobs <= MAX_JOBS:
        parser.error(f"--jobs must be 1 to {MAX_JOBS}")

    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        say(f"FAIL  mutant-proofs: missing tools {', '.join(missing)}, no proof run")
        return 1

    versions = [subprocess.run(command, capture_output=True, text=True).stdout.split("(")[0].strip()
                for command in (["yosys", "-V"], ["sby", "--version"])]
    say(f"mutant-proofs: {versions[0]}, {versions[1]}")

    runner = Runner(arguments)
    revisions = {"base": runner.rtl}
    eco = runner.eco_rtl
    if eco and eco.is_dir():
        newest_source = max(path.stat().st_mtime for path in runner.rtl.rglob("*.sv"))
        oldest_copy = min(path.stat().st_mtime for path in eco.rglob("*.sv"))
        if newest_source > oldest_copy:
            say(f"FAIL  mutant-proofs: {eco} is older than {runner.rtl}, run make eco-rtl again")
            return 1
        revisions["eco"] = eco
    else:
        say(f"mutant-proofs: {eco} not found, so the slice proofs run on the base revision only "
            "(make eco-rtl adds the ECO revision)")
    return 1 if runner.main(revisions) else 0


if __name__ == "__main__":
    sys.exit(main())
