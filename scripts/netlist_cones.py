#!/usr/bin/env python3
"""Register cones of a flat netlist"""

import argparse
import fnmatch
import re
import sys


def log(text):
    print(f"netlist-cones: {text}", flush=True)


def fail(text):
    log(f"FAIL {text}")
    sys.exit(1)


def read_liberty(path):
    cells = {}
    name = None
    pin = None
    depth = 0
    cell_depth = None
    with open(path) as handle:
        for line in handle:
            text = line.split("/*")[0]
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
            if match and cell_depth is None:
                name = match.group(1)
                cells[name] = {"inputs": set(), "outputs": set(), "sequential": False}
                cell_depth = depth
            elif name is not None:
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)", text)
                if match:
                    pin = match.group(1)
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", text)
                if match and pin:
                    cells[name]["inputs" if match.group(1) == "input" else "outputs"].add(pin)
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text):
                    cells[name]["sequential"] = True
            depth += text.count("{") - text.count("}")
            if cell_depth is not None and depth <= cell_depth:
                name = None
                pin = None
                cell_depth = None
    if not cells:
        fail(f"no cells in {path}")
    return cells


def bits(declaration):
    match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", declaration)
    if not match:
        return [declaration.strip()]
    high, low, name = int(match.group(1)), int(match.group(2)), match.group(3).strip()
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token.replace(" ", "")


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"no module {top} in {path}")
    body = match.group(1)
    header_end = body.find(";")
    body = body[header_end + 1:]

    # Split into statements, keeping escaped names whole
    statements = []
    current = []
    escaped = False
    for char in body:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
        elif char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)

    inputs = set()
    instances = []
    for statement in statements:
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] == "input":
            inputs.update(bits(words[1]))
        elif words[0] in ("output", "wire", "inout"):
            continue
        elif words[0] == "assign":
            fail(f"assign in the netlist is not handled: {statement[:80]}")
        else:
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"unparsed statement: {statement[:80]}")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", match.group(3)):
                if net.strip().startswith("{"):
                    parts = re.findall(r"\\\S+\s|[^\s,{}]+", net)
                    for index, part in enumerate(parts):
                        pins[f"{pin}:{index}"] = net_name(part)
                elif net.strip():
                    pins[pin] = net_name(net)
            instances.append((match.group(1), net_name(match.group(2)), pins))
    return inputs, instances


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+$", "", instance)


def escape(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="cell library")
    parser.add_argument("--box", action="append", default=[], help="library of macros and blocks")
    parser.add_argument("--register", action="append", required=True, help="register name pattern, * only")
    parser.add_argument("--module", required=True, help="name of the written module")
    parser.add_argument("--output", required=True)
    parser.add_argument("--leaves", required=True, help="file for the cone's inputs, one a line")
    parser.add_argument("--targets", required=True, help="file for the compared registers, one a line")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path))
    boxes = {}
    for path in args.box:
        boxes.update(read_liberty(path))
    for name in boxes:
        boxes[name]["sequential"] = False
        boxes[name]["box"] = True
    cells.update(boxes)
    inputs, instances = read_netlist(args.netlist, args.top)

    # Index every net by its driver
    driver = {}
    registers = {}
    for cell, name, pins in instances:
        if cell not in cells:
            fail(f"cell {cell} of {name} is in no library")
        for pin, net in pins.items():
            if pin.split(":")[0] in cells[cell]["outputs"]:
                if net in driver:
                    fail(f"net {net} has several drivers")
                driver[net] = (cell, name, pins)
        # Clock gates and other state cells end a cone as it reaches them
        if cells[cell]["sequential"] and "D" in pins and "Q" in pins:
            registers[register_name(name)] = (cell, name, pins)

    # Pick the registers to compare
    targets = sorted(name for name in registers
                     if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in args.register))
    for pattern in args.register:
        if not any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for name in targets):
            fail(f"no register matches {pattern}")
    log(f"{len(targets)} registers to compare")

    # Walk back from each D pin to registers and ports
    q_owner = {pins["Q"]: register for register, (_, _, pins) in registers.items()}
    leaves = {}
    kept = {}
    stack = [registers[name][2]["D"] for name in targets]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in q_owner:
            leaves[net] = q_owner[net] + ":q"
            continue
        if net in inputs:
            leaves[net] = net
            continue
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            continue
        if net not in driver:
            fail(f"net {net} in a cone has no driver")
        cell, name, pins = driver[net]
        if cells[cell]["sequential"]:
            fail(f"net {net} comes from {cell} {name} other than by its Q pin")
        if cells[cell].get("box"):
            fail(f"net {net} comes from the box {name}")
        kept[name] = (cell, pins)
        stack.extend(net for pin, net in pins.items() if pin in cells[cell]["inputs"])
    log(f"{len(kept)} cells and {len(leaves)} inputs in the cones")

    # Write the cones as one module
    ports = {}
    for net, port in leaves.items():
        ports[port] = net
    lines = [f"module {args.module} ("]
    names = sorted(set(ports)) + [name + ":d" for name in targets]
    lines.append(",\n".join("  " + escape(name) for name in names))
    lines.append(");")
    for name in sorted(set(ports)):
        lines.append(f"  input {escape(name)};")
    for name in targets:
        lines.append(f"  output {escape(name + ':d')};")
    internal = set()
    for cell, pins in kept.values():
        internal.update(pins.values())
    for net in sorted(internal - set(leaves) - {"1'b0", "1'b1", "1'h0", "1'h1"}):
        lines.append(f"  wire {escape('n:' + net)};")

    def wire(net):
        if net in leaves:
            return escape(leaves[net])
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return net
        return escape("n:" + net)

    for name, (cell, pins) in sorted(kept.items()):
        connections = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(pins.items())
                                if pin in cells[cell]["inputs"] or pin in cells[cell]["outputs"])
        lines.append(f"  {cell} {escape('c:' + name)} ({connections});")
    for name in targets:
        lines.append(f"  assign {escape(name + ':d')} = {wire(registers[name][2]['D'])};")
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.leaves, "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(ports)))
    with open(args.targets, "w") as handle:
        handle.write("".join(name + "\n" for name in targets))


if __name__ == "__main__":
    main()
