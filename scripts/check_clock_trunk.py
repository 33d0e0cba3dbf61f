#!/usr/bin/env python3
"""Clock trunk width check from the clock port to each lane's clock port."""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "GCLK"}
TRUNK_CELLS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_slgcp", "sg13g2_lgcp")


def read_min_widths(lef_path):
    """Return the minimum width of every routing layer in um."""
    widths = {}
    layer = None
    routing = False
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) >= 2:
            layer, routing = words[1], False
        elif words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif words[:1] == ["WIDTH"] and layer and routing and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"] and len(words) >= 2 and words[1] == layer:
            layer = None
    return widths


def read_def(path):
    """Return the database unit, masters, nets and non-default rules of a DEF."""
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    masters = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)", section.group(1) if section else ""):
        masters[match.group(1)] = match.group(2)
    rules = {}
    section = re.search(r"\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES", text, re.S)
    for block in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", block)
        if name:
            rules[name.group(1)] = {layer: int(width) / dbu for layer, width in
                                    re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", block)}
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    for statement in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        pins = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", statement)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
        nets[name.group(1)] = {"pins": pins, "rule": rule.group(1) if rule else None, "layers": layers}
    return dbu, masters, rules, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--block-pattern", default=r"u_lane$", help="instances whose clock pins end the trunk")
    parser.add_argument("--block-pin", default="clk")
    args = parser.parse_args()

    min_widths = read_min_widths(args.tech_lef)
    dbu, masters, rules, nets = read_def(args.def_file)
    print(f"clock trunk: {len(nets)} nets, {len(rules)} non-default rules read")
    by_pin = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            by_pin[(inst, pin)] = name

    # Follow the tree from the port through buffers and gates to the blocks
    start = by_pin.get(("PIN", args.clock_port))
    if start is None:
        print(f"MISS  no net on the port {args.clock_port}")
        return 1
    parent = {start: None}
    queue = [start]
    ends = {}
    while queue:
        name = queue.pop(0)
        for inst, pin in nets[name]["pins"]:
            if inst == "PIN":
                continue
            plain = inst.replace("\\", "")
            if pin == args.block_pin and re.search(args.block_pattern, plain):
                ends[plain] = name
                continue
            if not masters.get(inst, "").startswith(TRUNK_CELLS) or pin in OUTPUT_PINS:
                continue
            for output in OUTPUT_PINS:
                nxt = by_pin.get((inst, output))
                if nxt and nxt not in parent:
                    parent[nxt] = name
                    queue.append(nxt)
    misses = 0
    if not ends:
        print(f"MISS  no block clock pin matching {args.block_pattern} reached from {args.clock_port}")
        return 1

    # Check every net of each path against twice the minimum width
    for block, name in sorted(ends.items()):
        path = []
        while name is not None:
            path.append(name)
            name = parent[name]
        bad = []
        for net_name in path:
            net = nets[net_name]
            rule = rules.get(net["rule"] or "", {})
            for layer in sorted(net["layers"]):
                width = rule.get(layer, min_widths.get(layer, 0.0))
                if layer not in min_widths or width < 2 * min_widths[layer] - 1e-6:
                    bad.append(f"{net_name} on {layer} at {width:.3f} um")
            if not net["layers"]:
                bad.append(f"{net_name} has no routed wire")
        status = "pass" if not bad else "MISS"
        print(f"{status}  {args.clock_port} to {block}/{args.block_pin}: {len(path)} nets"
              + ("" if not bad else ": " + "; ".join(bad[:4])))
        misses += bool(bad)
    print(f"clock trunk: {misses} misses of {len(ends)} block clock pins")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
