#!/usr/bin/env python3
"""Roll-up testbench program of resets in full-rate bursts"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_rollup_cases  # noqa: E402
from gen_rollup_cases import OP_IDLE, OUTPUT, REPORT_FLOW, ROLLUP_REGISTERS, Program, attack_window, start  # noqa: E402
from model.hhd_model import candidate_word  # noqa: E402

GENERATOR = "tests/cases/gen_rollup_reset_cases.py"

# Words that each slice sends in a burst, and the cycles from the burst's window end to the reset.
# Eight offsets in a row cover the six-cycle credit loop on both slices of each macro pair.
BURST_WORDS = 24
RESET_OFFSETS = range(4, 12)

OCTETS = list(range(1, 224))


def run_burst_resets(seed):
    rng = random.Random(seed)
    program = Program("burst_resets", 100000)
    program.report_mode(REPORT_FLOW, 100)
    program.send_mode(100, garbage=True)
    start(program, thresholds=[1, 1, 1, 1], new_limit=0)

    # Fill baselines and cycle the buffers once
    program.step(1)
    program.window(attack_window(rng, 8, OCTETS))
    program.settle()

    # Reset while all four slices send at full rate. Both macro pairs take a word in nearly every cycle, so
    # each reset falls right after buffers popped, with the credits for those words not yet returned.
    program.step(2)
    for offset in RESET_OFFSETS:
        program.win_end()
        for level, found in enumerate(attack_window(rng, BURST_WORDS, OCTETS)):
            for prefix, count, error in found:
                program.send(level, candidate_word(prefix, count, error), expect=False)
        program.line(OP_IDLE, value=offset)
        program.discard()
        program.reset()
        program.wait_clear()

    # A full-rate window after the last reset, each credit returned once
    program.step(3)
    program.thresholds([1, 1, 1, 1])
    program.settings(new_limit=0)
    program.window(attack_window(rng, BURST_WORDS, OCTETS))
    program.settle()
    for addr in ROLLUP_REGISTERS:
        program.read(addr)
    program.finish()
    return program, ["run burst_resets: resets in full-rate bursts, right after the roll-up took words"]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the roll-up testbench program of resets in bursts")
    parser.add_argument("--seed", type=int, default=1, help="seed of the choices")
    parser.add_argument("--out", type=pathlib.Path, default=OUTPUT, help="folder for the program file")
    arguments = parser.parse_args(argv)

    # Name this script in the file's first line
    gen_rollup_cases.GENERATOR = GENERATOR
    print("gen_rollup_reset_cases: burst_resets", flush=True)
    program, notes = run_burst_resets(arguments.seed)
    attacks = sum(len(window.words) - 1 for window in program.windows)
    print(f"gen_rollup_reset_cases:   {len(program.lines)} lines, {len(program.windows)} windows, "
          f"{attacks} attack words")
    program.write_file(arguments.out, notes)
    print("gen_rollup_reset_cases: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
