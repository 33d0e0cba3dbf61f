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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lef-out", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--lib-out", required=True)
    parser.add_argument("--shift", type=float, required=True, help="ns added to every clock-to-output table")
    args = parser.parse_args()

    # Write the abstract without pins
    text, removed = strip_pins(Path(args.lef).read_text())
    Path(args.lef_out).write_text(text)
    print(f"view faults: {removed} pins taken out of {args.lef}, wrote {args.lef_out}")

    # Write the model with late clock-to-output arcs
    text, shifted = shift_delays(Path(args.lib).read_text(), args.shift)
    Path(args.lib_out).write_text(text)
    print(f"view faults: {shifted} delay tables of {args.lib} {args.shift:+.3f} ns, wrote {args.lib_out}")
    return 0 if removed and shifted else 1


if __name__ == "__main__":
    sys.exit(main())
