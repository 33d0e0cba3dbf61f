#!/usr/bin/env python3
"""Test top around a level's views"""

import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
FLOP = "sg13g2_dfrbpq_1"


def read_ports(netlist, module):
    ports = []
    inside = False
    with open(netlist) as stream:
        for line in stream:
            if line.startswith(f"module {module} "):
                inside = True
                continue
            if not inside:
                continue
            if line.strip().startswith("endmodule"):
                break
            match = DECLARATION.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = None if high is None else (int(high), int(low))
                ports.append((direction, name, width))
            elif ports and line.strip() and not line.strip().startswith(("input", "output", "inout")):
                break
    return ports


def declare(direction, name, width):
    if width is None:
        return f"  {direction} {name};"
    return f"  {direction} [{width[0]}:{width[1]}] {name};"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--registered", nargs="*", default=[], metavar="PORT[:CLOCK]",
                        help="single-bit ports that pass through a register of the test top, on --clock unless named")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the level's ports from its netlist
    ports = read_ports(args.netlist, args.module)
    if not ports:
        print(f"view wrapper: no ports of {args.module} found in {args.netlist}")
        return 1
    names = {name: (direction, width) for direction, name, width in ports}
    registered = {}
    for entry in args.registered:
        name, _, clock = entry.partition(":")
        registered[name] = clock or args.clock
    for name, clock in registered.items():
        if name not in names or names[name][1] is not None or names[name][0] == "inout":
            print(f"view wrapper: {name} is no single-bit port of {args.module}")
            return 1
        if clock not in names or names[clock][0] != "input":
            print(f"view wrapper: {clock} is no input of {args.module} to clock {name} by")
            return 1
    print(f"view wrapper: {len(ports)} ports of {args.module}, {len(args.registered)} through registers")

    # Write the test top: every port passes straight through, or through one register
    lines = [f"module views_test_{args.module} ({', '.join(name for _, name, _ in ports)});"]
    lines += [declare(*port) for port in ports]
    connections = []
    cells = []
    for direction, name, width in ports:
        if name not in registered:
            connections.append(f"    .{name}({name})")
            continue
        inner = f"{name}_registered"
        lines.append(f"  wire {inner};")
        connections.append(f"    .{name}({inner})")
        source, target = (name, inner) if direction == "input" else (inner, name)
        cells.append(f"  {FLOP} {name}_register (.CLK({registered[name]}), .RESET_B({args.reset}), "
                     f".D({source}), .Q({target}));")
    lines.append(f"  {args.module} {args.instance} (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines += cells
    lines.append("endmodule")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"view wrapper: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
