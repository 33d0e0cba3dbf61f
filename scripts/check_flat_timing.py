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


def read_pending(path):
    rows = {}
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            key, _, reason = line.strip().partition(" ")
            if key and not key.startswith("#") and ":" not in key:
                rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summaries", nargs="+")
    parser.add_argument("--pending", default="signoff/pending")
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

    print(f"flat timing: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
