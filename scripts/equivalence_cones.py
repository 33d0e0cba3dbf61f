#!/usr/bin/env python3
"""Register cones of a level against its RTL"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def log(text):
    print(f"equivalence-cones: {text}", flush=True)


def fail(text):
    log(f"FAIL {text}")
    sys.exit(1)


def read_groups(path):
    groups = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) == 1:
                fail(f"group {words[0]} in {path} has no register pattern")
            if words:
                groups.append((words[0], words[1:]))
    if not groups:
        fail(f"no groups in {path}")
    return groups


def read_list(path, strip_module):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    return {name.split("/", 1)[1] if strip_module else name for name in names}


def add_inputs(path, names):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+cone\s*\(", text)
    end = text.find(");", header.end()) if header else -1
    if end < 0:
        fail(f"no header of module cone in {path}")
    ports = "".join(f",\n  \\{name} " for name in sorted(names))
    declarations = "".join(f"\n  input \\{name} ;" for name in sorted(names))
    with open(path, "w") as handle:
        handle.write(text[:end] + ports + ");" + declarations + text[end + 2:])


def extract(args, top, netlist, folder, patterns):
    command = [sys.executable, os.path.join(HERE, "netlist_cones.py"),
               "--netlist", netlist, "--top", top, "--liberty", args.liberty,
               "--module", "cone", "--output", os.path.join(folder, "in", "gate.v"),
               "--leaves", os.path.join(folder, "gate.leaves"),
               "--targets", os.path.join(folder, "gate.targets")]
    for path in args.box:
        command += ["--box", path]
    for pattern in patterns:
        command += ["--register", pattern]
    return subprocess.run(command).returncode


def plant_fault(args, top, folder, patterns):
    cell, _, new_cell = args.fault.partition("=")

    # Pick the middle gate of the cell type in the group's cones
    os.makedirs(os.path.join(folder, "in"))
    if extract(args, top, os.path.realpath(args.netlist), folder, patterns) != 0:
        fail("the cones of the good netlist could not be written")
    with open(os.path.join(folder, "in", "gate.v")) as handle:
        gates = sorted(re.findall(r"^\s*" + re.escape(cell) + r"\s+\\c:(\S+)", handle.read(), re.M))
    if not gates:
        fail(f"no {cell} in the cones")
    instance = gates[len(gates) // 2]

    # Change its type in a copy of the netlist
    with open(args.netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"^(\s*)" + re.escape(cell) + r"(\s+\\?" + re.escape(instance) + r"\s*\()", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + new_cell + match.group(2), text)
    if count != 1:
        fail(f"{count} instances named {instance} in {args.netlist}")
    path = os.path.join(folder, "fault.v")
    with open(path, "w") as handle:
        handle.write(text)
    shutil.rmtree(os.path.join(folder, "in"))
    log(f"fault: {instance} changed from {cell} to {new_cell}")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the level")
    parser.add_argument("--box-design", action="append", default=[], help="design description of a block")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="cell library")
    parser.add_argument("--box", action="append", default=[], help="library of a macro or block")
    parser.add_argument("--rtl-lib", action="append", default=[], help="library that the RTL instantiates")
    parser.add_argument("--groups", required=True)
    parser.add_argument("--only", help="run this group alone")
    parser.add_argument("--work", required=True)
    parser.add_argument("--check", required=True, help="command that proves one prepared group")
    parser.add_argument("--fault", help="CELL=CELL: one gate of the cones changed; then only a difference passes")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]
    files = []
    blocks = []
    for path in args.box_design + [args.design]:
        with open(path) as handle:
            entry = json.load(handle)
        if path != args.design:
            blocks.append(entry["top"])
        files += [os.path.abspath(name) for name in entry["files"] if os.path.abspath(name) not in files]
    for path in [args.netlist, args.liberty] + args.box + args.rtl_lib + files:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if shutil.which("yosys") is None:
        fail("missing tool yosys")

    groups = read_groups(args.groups)
    if args.only:
        groups = [group for group in groups if group[0] == args.only]
        if not groups:
            fail(f"no group {args.only} in {args.groups}")
    if args.fault and len(groups) != 1:
        fail("a fault needs one group")

    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    netlist = os.path.realpath(args.netlist)
    if args.fault:
        netlist = plant_fault(args, top, os.path.join(work, groups[0][0]), groups[0][1])
    log(f"{top}: {len(groups)} groups of {netlist}")

    results = []
    for name, patterns in groups:
        started = time.time()
        folder = os.path.join(work, name)
        os.makedirs(os.path.join(folder, "in"))

        # Cut the netlist's cones at its registers
        log(f"{top} {name}: extracting {' '.join(patterns)}")
        code = extract(args, top, netlist, folder, patterns)

        # Cut the RTL's cones at the same registers
        if code == 0:
            environment = dict(os.environ, CONE_TOP=top, CONE_WORK=folder, CONE_FILES=" ".join(files),
                               CONE_MACRO_LIBS=" ".join(os.path.realpath(path) for path in args.rtl_lib),
                               CONE_BOXES=" ".join(blocks))
            code = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, "rtl.log"), "-c",
                                   os.path.join(HERE, "rtl_cones.tcl")],
                                  env=environment, stdout=subprocess.DEVNULL).returncode
            if code != 0:
                log(f"{top} {name}: the RTL cones could not be written, see {folder}/rtl.log")

        # Give each side the inputs that only the other reads, so that the ports pair
        if code == 0:
            gate_inputs = read_list(os.path.join(folder, "gate.leaves"), False)
            gold_inputs = read_list(os.path.join(folder, "gold.inputs"), True)
            if gold_inputs - gate_inputs:
                log(f"{top} {name}: {len(gold_inputs - gate_inputs)} inputs that only the RTL reads")
                add_inputs(os.path.join(folder, "in", "gate.v"), gold_inputs - gate_inputs)
            if gate_inputs - gold_inputs:
                log(f"{top} {name}: {len(gate_inputs - gold_inputs)} inputs that only the netlist reads")
                add_inputs(os.path.join(folder, "in", "gold.v"), gate_inputs - gold_inputs)

        # Prove the group
        if code == 0:
            check = shlex.split(args.check) + ["--work", folder, "--group", f"{top} {name}"]
            if args.fault:
                check.append("--expect-difference")
            code = subprocess.run(check).returncode
        count = 0
        if os.path.isfile(os.path.join(folder, "gate.targets")):
            count = len(read_list(os.path.join(folder, "gate.targets"), False))
        if args.fault:
            result = "found" if code == 0 else "MISSED"
        else:
            result = "proved" if code == 0 else "FAIL"
        results.append((name, count, result, time.time() - started))

    # Summarize
    lines = [f"{'group':16} {'registers':>9} {'result':>7} {'seconds':>7}"]
    lines += [f"{name:16} {count:9d} {result:>7} {seconds:7.1f}" for name, count, result, seconds in results]
    with open(os.path.join(work, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        log(line)
    failed = [name for name, _, result, _ in results if result not in ("proved", "found")]
    if failed:
        fail(f"{top}: {len(failed)} of {len(results)} groups failed: {' '.join(failed)}")
    if args.fault:
        log(f"{top}: the changed gate was found in group {results[0][0]}")
    else:
        log(f"{top}: next states of {sum(count for _, count, _, _ in results)} registers "
            f"in {len(results)} groups proved")


if __name__ == "__main__":
    main()
