#!/usr/bin/env python3
"""Faulty views for the read-back's own test"""

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


def strip_pins(text):
    """Every PIN block of the abstract left out"""
    lines = []
    inside = None
    removed = 0
    for line in text.splitlines():
        words = line.split()
        if inside is None and words[:1] == ["PIN"]:
            inside = words[1]
            removed += 1
            continue
        if inside is not None:
            if words[:2] == ["END", inside]:
                inside = None
            continue
        lines.append(line)
    return "\n".join(lines) + "\n", removed


def shift_delays(text, shift):
    """Every clock-to-output table of the model made later by shift ns"""
    lines = []
    inside = False
    shifted = 0
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith(("cell_rise", "cell_fall")):
            inside = True
            shifted += 1
        elif inside and stripped.startswith("}"):
            inside = False
        elif inside and (stripped.startswith("values") or stripped.startswith('"')):
            head, _, rest = line.partition('"')
            body, quote, tail = rest.rpartition('"')
            body = NUMBER.sub(lambda match: f"{float(match.group(0)) + shift:.5f}", body)
            line = f'{head}"{body}{quote}{tail}'
        lines.append(line)
    return "\n".join(lines) + "\n", shifted


def timing_groups(text):
    """Each timing group as (first line, last line, timing type), counted from 0"""
    lines = text.splitlines()
    groups = []
    start = None
    depth = 0
    kind = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if start is None and stripped.startswith("timing()"):
            start, depth, kind = number, 0, None
        if start is None:
            continue
        if stripped.startswith("timing_type"):
            kind = kind or stripped.split(":")[1].strip(" ;")
        depth += line.count("{") - line.count("}")
        if depth == 0:
            groups.append((start, number, kind))
            start = None
    return lines, groups


def shift_holds(text, shift):
    """Every hold constraint of the model made smaller by shift ns"""
    lines, groups = timing_groups(text)
    shifted = 0
    for start, end, kind in groups:
        if not (kind or "").startswith("hold_"):
            continue
        shifted += 1
        inside = False
        for number in range(start, end + 1):
            stripped = lines[number].strip()
            if stripped.startswith(("rise_constraint", "fall_constraint")):
                inside = True
            elif inside and stripped.startswith("}"):
                inside = False
            elif inside and (stripped.startswith("values") or stripped.startswith('"')):
                head, _, rest = lines[number].partition('"')
                body, quote, tail = rest.rpartition('"')
                body = NUMBER.sub(lambda match: f"{float(match.group(0)) - shift:.5f}", body)
                lines[number] = f'{head}"{body}{quote}{tail}'
    return "\n".join(lines) + "\n", shifted


def strip_tree_paths(text):
    """Every clock tree path arc of the model left out"""
    lines, groups = timing_groups(text)
    dropped = set()
    for start, end, kind in groups:
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            dropped.update(range(start, end + 1))
    kept = [line for number, line in enumerate(lines) if number not in dropped]
    return "\n".join(kept) + "\n", sum(1 for group in groups if group[2] in ("min_clock_tree_path", "max_clock_tree_path"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lef-out", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--lib-out", required=True)
    parser.add_argument("--shift", type=float, required=True, help="ns added to every clock-to-output table")
    parser.add_argument("--hold-lib", help="model whose hold tables are made smaller")
    parser.add_argument("--hold-lib-out")
    parser.add_argument("--hold-shift", type=float, default=0.0, help="ns taken off every hold table")
    parser.add_argument("--tree-lib", help="model whose clock tree path arcs are left out")
    parser.add_argument("--tree-lib-out")
    args = parser.parse_args()

    # Write the abstract without pins
    text, removed = strip_pins(Path(args.lef).read_text())
    Path(args.lef_out).write_text(text)
    print(f"view faults: {removed} pins taken out of {args.lef}, wrote {args.lef_out}")

    # Write the model with late clock-to-output arcs
    text, shifted = shift_delays(Path(args.lib).read_text(), args.shift)
    Path(args.lib_out).write_text(text)
    print(f"view faults: {shifted} delay tables of {args.lib} {args.shift:+.3f} ns, wrote {args.lib_out}")
    faults = [removed, shifted]

    # Write the model with smaller hold constraints
    if args.hold_lib:
        text, held = shift_holds(Path(args.hold_lib).read_text(), args.hold_shift)
        Path(args.hold_lib_out).write_text(text)
        print(f"view faults: {held} hold arcs of {args.hold_lib} {-args.hold_shift:+.3f} ns, wrote {args.hold_lib_out}")
        faults.append(held)

    # Write the model without its clock insertion
    if args.tree_lib:
        text, dropped = strip_tree_paths(Path(args.tree_lib).read_text())
        Path(args.tree_lib_out).write_text(text)
        print(f"view faults: {dropped} clock tree path arcs taken out of {args.tree_lib}, wrote {args.tree_lib_out}")
        faults.append(dropped)
    return 0 if all(faults) else 1


if __name__ == "__main__":
    sys.exit(main())
