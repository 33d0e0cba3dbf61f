#!/usr/bin/env python3
"""Clock insertion of a timing model"""

import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]+)\"?\s*;")
NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")
KINDS = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}


def read_insertion(path):
    """Each clock pin of the model, with {(sense, kind, edge): ns} at zero input transition

    The first entry of each table is taken, at 0 ns of input transition. The test die drives its
    clock pins with a few tens of ps, which adds about 0.01 ns.
    """
    pins = {}
    stack = []
    pin = None
    timing = None
    table = None
    for line in Path(path).read_text().splitlines():
        match = GROUP.match(line)
        if match:
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "pin" and len(stack) == 3:
                pin = {"name": name, "clock": False, "arcs": []}
            elif kind == "timing" and pin is not None:
                timing = {}
            elif kind in ("cell_rise", "cell_fall") and timing is not None:
                table = kind
            continue
        if line.strip().startswith("}"):
            kind = stack.pop() if stack else None
            if kind == "timing" and pin is not None and timing is not None:
                pin["arcs"].append(timing)
                timing = None
            elif kind == "pin" and len(stack) == 2 and pin is not None:
                if pin["clock"]:
                    pins[pin["name"]] = pin
                pin = None
            elif kind in ("cell_rise", "cell_fall"):
                table = None
            continue
        match = ATTRIBUTE.match(line)
        if match and pin is not None:
            key, text = match.group(1), match.group(2).strip()
            if key == "clock" and timing is None:
                pin["clock"] = text == "true"
            elif timing is not None and key in ("timing_type", "timing_sense"):
                timing[key] = text
            continue
        if table and timing is not None and "values" not in timing.get(table, {}) and "values" in line:
            numbers = NUMBER.findall(line.split("(", 1)[1])
            if numbers:
                timing[table] = {"values": float(numbers[0])}

    # Keep the clock tree path arcs of each clock pin
    insertion = {}
    for name, pin in pins.items():
        delays = {}
        for arc in pin["arcs"]:
            kind = KINDS.get(arc.get("timing_type"))
            if kind is None:
                continue
            sense = arc.get("timing_sense", "positive_unate")
            for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                if table in arc:
                    delays[(sense, kind, edge)] = arc[table]["values"]
        insertion[name] = delays
    return insertion


def missing(delays):
    """Positive-unate min and max arcs of both edges that the pin lacks"""
    needed = [("positive_unate", kind, edge) for kind in ("min", "max") for edge in ("rise", "fall")]
    return [key for key in needed if key not in delays]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, nargs="+")
    parser.add_argument("--table", help="tab-separated insertion of each clock pin, for the test die")
    args = parser.parse_args()

    # Read each clock pin's insertion
    misses = 0
    rows = []
    for path in args.lib:
        insertion = read_insertion(path)
        if not insertion:
            print(f"MISS  {Path(path).name}: no clock pin found")
            misses += 1
            continue
        for name, delays in sorted(insertion.items()):
            lacking = missing(delays)
            if lacking:
                print(f"MISS  {Path(path).name} {name}: no clock tree path for "
                      f"{', '.join(f'{kind} {edge}' for _, kind, edge in lacking)}")
                misses += 1
                continue
            for sense in ("positive_unate", "negative_unate"):
                found = {key[1:]: value for key, value in delays.items() if key[0] == sense}
                if found:
                    print(f"pass  {Path(path).name} {name} {sense}: "
                          + ", ".join(f"{kind} {edge} {value:.3f} ns" for (kind, edge), value in sorted(found.items())))
            rows.append((name, *(delays[("positive_unate", kind, edge)]
                                  for edge in ("rise", "fall") for kind in ("min", "max"))))

    # Write the table that the test die reads
    if args.table:
        lines = ["pin\trise_min\trise_max\tfall_min\tfall_max"]
        lines += ["\t".join([row[0]] + [f"{value:.5f}" for value in row[1:]]) for row in rows]
        Path(args.table).write_text("\n".join(lines) + "\n")
        print(f"view insertion: wrote {args.table}")
    print(f"view insertion: {len(rows)} clock pins with their insertion, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
