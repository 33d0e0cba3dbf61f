#!/usr/bin/env python3
"""Placed netlist equivalence check"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time


def log(text):
    print(f"eqcheck: {text}", flush=True)


def fail(text):
    log(f"FAIL {text}")
    sys.exit(1)


def run(command, cwd=None):
    if shutil.which(command[0]) is None:
        fail(f"missing tool {command[0]}")
    log("running " + " ".join(command[:2]))
    return subprocess.run(command, cwd=cwd).returncode


def read_design(path):
    with open(path) as handle:
        return json.load(handle)


def remove_port(text, module, port):
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no header of module {module} in the netlist")
    ports = [item.strip() for item in header.group(1).split(",")]
    if port not in ports:
        fail(f"the netlist has no port {port}")
    ports.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

    # Keep the former port as an inner wire of the same width
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        fail(f"no output declaration of {port} in the netlist")
    return text


def insert_fault(text, fault):
    kind, _, names = fault.partition(":")
    names = names.split(",")

    # Invert an output by moving its driver to a new net behind an inverter
    if kind == "invert" and len(names) == 1:
        driver = re.compile(r"\.([A-Z_]+)\(" + re.escape(names[0]) + r"\)")
        for match in driver.finditer(text):
            if match.group(1) in ("X", "Y", "Q"):
                text = text[:match.start()] + f".{match.group(1)}(fault_net)" + text[match.end():]
                header = text.find(");") + 2
                end = text.rfind("endmodule")
                return (text[:header] + "\n wire fault_net;" + text[header:end]
                        + f" sg13g2_inv_1 fault_inverter (.A(fault_net),\n    .Y({names[0]}));\n" + text[end:])
        fail(f"no cell output drives {names[0]}")

    # Swap two nets at every pin that reads them
    if kind == "swap" and len(names) == 2:
        first, second = names
        reader = re.compile(r"\.([A-Z_0-9]+)\((" + re.escape(first) + "|" + re.escape(second) + r")\)")
        swapped = 0

        def exchange(match):
            nonlocal swapped
            if match.group(1) in ("X", "Y", "Q", "Q_N"):
                return match.group(0)
            swapped += 1
            other = second if match.group(2) == first else first
            return f".{match.group(1)}({other})"

        text = reader.sub(exchange, text)
        if swapped == 0:
            fail(f"no pin reads {first} or {second}")
        log(f"fault: {swapped} pins swapped between {first} and {second}")
        return text

    fail(f"unknown fault {fault}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the level")
    parser.add_argument("--box", action="append", default=[], help="design description of a hardened block")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder of the check, outside the source tree")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1 held through the check")
    parser.add_argument("--remove-port", action="append", default=[], help="output that only the netlist drives")
    parser.add_argument("--fault", help="invert:PORT or swap:NET,NET; then only a difference passes")
    parser.add_argument("--synthesis", default="gatesyn", help="synthesis tool that writes the reference")
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    design = read_design(args.design)
    top = design["top"]
    boxes = [read_design(path) for path in args.box]
    root = os.getcwd()

    # Collect the RTL with the blocks' files first, which hold the packages
    sources = []
    for entry in boxes + [design]:
        for name in entry["files"]:
            path = os.path.join(root, name)
            if path not in sources:
                sources.append(path)
    clocks = [clock["port"] for clock in design["clocks"]]
    for path in [args.netlist] + args.lib + sources:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # Resolve links and put the inputs one folder below the job, as the checker requires
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    log(f"{top}: {os.path.realpath(args.netlist)} against {len(sources)} RTL files in {work}")

    # Write the reference
    reference = [
        args.synthesis, "ref", "--top", top, "-o", os.path.join(inputs, "ref.v"),
        "--findings", os.path.join(inputs, "ref.findings"), "--threads", str(args.threads),
    ]
    for lib in args.lib:
        reference += ["--lib", os.path.realpath(lib)]
    for entry in boxes:
        reference += ["--blackbox", entry["top"]]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    if run(reference + sources) != 0:
        fail("the reference could not be written")

    # Report findings that widen what the reference allows
    with open(os.path.join(inputs, "ref.findings")) as handle:
        findings = [(line.split(None, 1) + [""])[:2] for line in handle if line.strip() and not line.startswith("/*")]
    for kind, place in findings:
        if kind in ("x", "z", "undriven", "latch", "full_case", "parallel_case", "stop"):
            log(f"reference finding: {kind} {place.strip()}")
    if any(kind == "stop" for kind, _ in findings):
        fail("the reference was refused")

    # Copy the netlist without the ports that the reference lacks
    with open(args.netlist) as handle:
        netlist = handle.read()
    for port in args.remove_port:
        netlist = remove_port(netlist, top, port)
    if args.fault:
        netlist = insert_fault(netlist, args.fault)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)

    # Write the job
    constants = ", ".join(args.constant).replace("=", ": ")
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {top}",
        f"verilog_design2_top: {top}",
        "liberty_files: [" + ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(clocks) + "]",
    ]
    if len(clocks) > 1:
        job.append("control_rule: off")
    if constants:
        job.append("constants: {" + constants + "}")
    job += [
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Run the check in its own folder
    code = run([args.checker, "--config", "job.yaml"], cwd=work)
    seconds = time.time() - started
    verdict = ""
    try:
        with open(os.path.join(work, "report.json")) as handle:
            verdict = json.load(handle).get("verdict", "")
    except (OSError, ValueError):
        pass
    log(f"{top}: exit {code} {verdict} after {seconds:.0f} s")

    # Pass on exit 0 alone, or on exit 1 where a fault was planted
    if args.fault:
        if code != 1:
            fail(f"{top}: the fault {args.fault} was not found")
        log(f"{top}: the fault {args.fault} was found")
        return
    if code != 0:
        fail(f"{top}: the netlist is not proved equal to the RTL")
    log(f"{top}: the netlist is equal to the RTL")


if __name__ == "__main__":
    main()
