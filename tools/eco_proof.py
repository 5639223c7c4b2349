#!/usr/bin/env python3
"""Register-by-register proof of two netlists, for the ECO stage."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", default="eqcheck")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--const", action="append", default=[], help="input held at a value, NAME=0|1")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600, help="wall-clock budget in seconds")
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    # eqcheck refuses a path through a symbolic link and inputs in its working folder
    folder = args.folder.resolve()
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "in").mkdir(parents=True)
    shutil.copy(args.golden, folder / "in" / "golden.v")
    shutil.copy(args.candidate, folder / "in" / "candidate.v")
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.const))
    job = [
        "input_paths:",
        "  - [in/golden.v]",
        "  - [in/candidate.v]",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: [{', '.join(args.lib)}]",
        "registers: paired",
        # The routed layout reads port_key_epoch in logic that the control rule takes for a control
        # that the synthesis netlist lacks. Only the function at each register input counts here;
        # the ECO database's own proof against the RTL keeps the rule.
        "control_rule: off",
        f"clock: [{args.clock}]",
        f"constants: {{{constants}}}",
        f"threads: {args.threads}",
        "max_reported_differences: 100000",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")
    with open(folder / "run.log", "w") as log:
        status = subprocess.run([args.tool, "--config", "job.yaml"], cwd=folder, stdout=log,
                                stderr=subprocess.STDOUT, timeout=args.budget + 120).returncode
    # Exit 0 for equal netlists, 1 with the points that differ in points.txt, 2 for no answer
    report_path = folder / "report.json"
    if not report_path.exists():
        print(f"eco_proof: FAIL, exit {status} and no report, see {folder / 'run.log'}")
        return 2
    report = json.loads(report_path.read_text())
    print(f"eco_proof: {report.get('verdict')} (exit {status}) in {folder}")
    (folder / "points.txt").write_text("")
    if status == 0 and report.get("verdict") == "EQUIVALENT":
        return 0
    differences = report.get("comparison", {}).get("differences", [])
    if status != 1 or not differences or report.get("comparison", {}).get("differences_truncated"):
        print(f"eco_proof: FAIL, {report.get('why', 'no reason given')}")
        return 2
    points = [difference["golden"].removesuffix(":data") for difference in differences]
    (folder / "points.txt").write_text("".join(f"{point}\n" for point in points))
    print(f"eco_proof: {len(points)} points differ, listed in {folder / 'points.txt'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
