#!/usr/bin/env python3
"""Flat timing summary check"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
MODES = ("func", "shift", "mbist")
LINE = re.compile(
    r"^(\S+) (\S+) setup (-?[\d.]+) ns \(total (-?[\d.]+)\) "
    r"hold (-?[\d.]+) ns \(total (-?[\d.]+)\) unannotated (\d+)$"
)
CLOCK_LINE = re.compile(
    r"^(?:(latency) (\S+) (\S+) (-?[\d.]+) (-?[\d.]+)"
    r"|(registers|boundary) (\S+) (\S+) (\d+) (-?[\d.]+) (-?[\d.]+)"
    r"|(missing) (\d+))$"
)
LANES = 4


def read_pending(path):
    rows = {}
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            key, _, reason = line.strip().partition(" ")
            if key and not key.startswith("#") and ":" not in key:
                rows[key] = reason.strip()
    return rows


def read_clock(path):
    """Rows of one clock report, and the problems found in it"""
    rows = {"latency": [], "registers": [], "boundary": []}
    problems = []
    missing = None
    for line in Path(path).read_text().splitlines():
        match = CLOCK_LINE.match(line.strip())
        if not match:
            problems.append(f"unparsed line '{line.strip()}'")
        elif match.group(1):
            rows["latency"].append((match.group(2), match.group(3), float(match.group(4)), float(match.group(5))))
        elif match.group(6):
            rows[match.group(6)].append((match.group(7), match.group(8), int(match.group(9)),
                                         float(match.group(10)), float(match.group(11))))
        else:
            missing = int(match.group(13))
    if missing is None:
        problems.append("no count of missing arrivals")
    elif missing:
        problems.append(f"{missing} arrivals or register groups missing")
    if len(rows["latency"]) != LANES:
        problems.append(f"{len(rows['latency'])} lane clock pins, not {LANES}")
    if len(rows["boundary"]) != LANES:
        problems.append(f"{len(rows['boundary'])} lanes with boundary registers, not {LANES}")
    if not any(owner == "top" and clock == "clk" for owner, clock, *_ in rows["registers"]):
        problems.append("no top registers on clk")
    return rows, problems


def print_clock(corner, rows, stream):
    """One corner's clock tree as two tables"""
    lines = [f"Clock tree at {corner} (func), arrivals midway between early and late, in ns", ""]
    lines.append(f"{'Lane clock pin':<28} {'early':>8} {'late':>8} {'latency':>8}")
    for path, pin, early, late in sorted(rows["latency"]):
        lines.append(f"{path + '/' + pin:<28} {early:8.3f} {late:8.3f} {(early + late) / 2:8.3f}")
    lines.append("")
    lines.append(f"{'Registers':<28} {'clock':<6} {'count':>6} {'min':>8} {'max':>8} {'skew':>8}")
    table = [(owner, clock, count, low, high) for owner, clock, count, low, high in rows["registers"]]
    table += [(f"{owner} boundary", clock, count, low, high) for owner, clock, count, low, high in rows["boundary"]]
    for owner, clock, count, low, high in sorted(table, key=lambda row: (row[0] != "top", row[0], row[1])):
        lines.append(f"{owner:<28} {clock:<6} {count:6d} {low:8.3f} {high:8.3f} {high - low:8.3f}")
    lines.append("")
    print("\n".join(lines), file=stream)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summaries", nargs="+")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--clock", nargs="*", default=None, help="clock reports, CORNER.func.clock")
    parser.add_argument("--clock-table", help="file for the clock tables")
    args = parser.parse_args()
    pending = read_pending(args.pending)

    # Read one line a corner and mode
    seen = {}
    misses = 0
    for path in args.summaries:
        text = Path(path).read_text().strip()
        match = LINE.match(text)
        if not match:
            print(f"MISS  {path}: unparsed line '{text}'")
            misses += 1
            continue
        corner, mode = match.group(1), match.group(2)
        setup, setup_total, hold, hold_total = map(float, match.group(3, 4, 5, 6))
        seen[(corner, mode)] = (setup, setup_total, hold, hold_total, int(match.group(7)))

    # Judge every corner and mode
    for corner in CORNERS:
        for mode in MODES:
            if (corner, mode) not in seen:
                print(f"MISS  {corner} {mode}: no result")
                misses += 1
                continue
            setup, setup_total, hold, hold_total, unannotated = seen[(corner, mode)]
            text = (f"{corner} {mode}: setup {setup:+.3f} ns (total {setup_total:.3f}), "
                    f"hold {hold:+.3f} ns (total {hold_total:.3f}), {unannotated} nets without parasitics")
            if unannotated:
                print(f"MISS  {text}")
                misses += 1
            elif setup < 0 or hold < 0:
                if "flat_timing" in pending:
                    print(f"open  {text} (listed as flat_timing: {pending['flat_timing']})")
                else:
                    print(f"MISS  {text}")
                    misses += 1
            else:
                print(f"pass  {text}")

    # Print the clock tree of each corner
    if args.clock is not None:
        reports = {Path(path).name.split(".")[0]: path for path in args.clock}
        tables = open(args.clock_table, "w") if args.clock_table else None
        for corner in CORNERS:
            if corner not in reports:
                print(f"MISS  {corner} clock tree: no report")
                misses += 1
                continue
            rows, problems = read_clock(reports[corner])
            for problem in problems:
                print(f"MISS  {corner} clock tree: {problem}")
                misses += 1
            print_clock(corner, rows, sys.stdout)
            if tables:
                print_clock(corner, rows, tables)
        if tables:
            tables.close()

    print(f"flat timing: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
