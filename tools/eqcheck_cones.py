#!/usr/bin/env python3
"""Register cone equivalence check"""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time


def log(text):
    print(f"eqcheck-cones: {text}", flush=True)


def fail(text):
    log(f"FAIL {text}")
    sys.exit(1)


def read_names(path, strip_module):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if strip_module:
        names = [name.split("/", 1)[1] for name in names]
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder with in/gold.v, in/gate.v and the name lists")
    parser.add_argument("--group", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--wall", type=int, default=300)
    parser.add_argument("--expect-difference", action="store_true", help="pass only on a difference")
    args = parser.parse_args()
    started = time.time()
    work = os.path.realpath(args.work)

    # Pair the compared registers and the cone inputs by name
    targets = read_names(os.path.join(work, "gate.targets"), False)
    gold_outputs = [name[:-2] for name in read_names(os.path.join(work, "gold.outputs"), True)]
    if sorted(gold_outputs) != sorted(targets):
        missing = sorted(set(targets) - set(gold_outputs))[:5]
        fail(f"{args.group}: {len(gold_outputs)} RTL registers for {len(targets)} netlist registers, "
             f"such as {missing}")
    leaves = set(read_names(os.path.join(work, "gate.leaves"), False))
    gold_inputs = set(read_names(os.path.join(work, "gold.inputs"), True))
    for name in sorted(leaves - gold_inputs):
        log(f"{args.group}: only the netlist reads {name}")
    for name in sorted(gold_inputs - leaves):
        log(f"{args.group}: only the RTL reads {name}")
    for path in ("in/gold.v", "in/gate.v"):
        if not os.path.isfile(os.path.join(work, path)):
            fail(f"missing input {path}")

    # Compare the next states register by register, with no clock
    job = [
        "input_paths: ['in/gold.v', 'in/gate.v']",
        "verilog_design1_top: cone",
        "verilog_design2_top: cone",
        "liberty_files: [" + ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib) + "]",
        "registers: paired",
        "golden_x: free",
        "coarse_cells: true",
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    for name in ("report.json", "eqcheck.log"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    if shutil.which(args.checker) is None:
        fail(f"missing tool {args.checker}")
    with open(os.path.join(work, "run.log"), "w") as output:
        code = subprocess.run([args.checker, "--config", "job.yaml"], cwd=work,
                              stdout=output, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - started

    # Read the report
    try:
        with open(os.path.join(work, "report.json")) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        compared = report["comparison"]["compare_points_compared"]
        differences = report["comparison"]["differences"]
        counts = [design["compare_points"] for design in report["designs"]]
        left = sum(count["open"] + count["agreed_open"] + count["broken"] for count in counts)
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{args.group}: exit {code} and no readable report ({error})")
    log(f"{args.group}: exit {code} {verdict}, {compared} of {len(targets)} next states compared, "
        f"{left} open, {len(leaves)} inputs, {seconds:.1f} s")

    if args.expect_difference:
        if code != 1 or verdict != "NOT-EQUIVALENT":
            fail(f"{args.group}: the planted fault was not found")
        names = ", ".join(str(item.get("golden")) for item in differences[:3])
        log(f"{args.group}: the planted fault was found at {names}")
        return
    if code != 0 or verdict != "EQUIVALENT" or compared != len(targets) or left != 0:
        fail(f"{args.group}: the next states are not proved equal to the RTL")
    log(f"{args.group}: {compared} next states proved equal to the RTL")


if __name__ == "__main__":
    main()
