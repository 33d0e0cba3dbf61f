#!/usr/bin/env python3
"""Static IR drop at 1.25 times peak power."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

from check_floorplan import Report, read_pending

PEAK_MARGIN = 1.25
TOTAL_DROP_PCT = 2.0
LEVELS = 2
WINDOW_TOLERANCE_NS = 10.0


def find_item(report, group, name):
    for item in report.get("checks", {}).get(group, {}).get("items", []):
        if item.get("name") == name:
            return item
    return None


def read_tcl_value(path, name):
    match = re.search(rf'^set ::so::{name} "([^"]*)"', path.read_text(), re.M)
    return match.group(1) if match else None


def worst_voltage(path, ground):
    """Return the worst voltage of a rail and the pin that sees it."""
    worst = None
    with path.open() as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or header[-1] != "Voltage":
            raise ValueError(f"{path} has no voltage column")
        for row in rows:
            volts = float(row[5])
            if worst is None or (volts > worst[0] if ground else volts < worst[0]):
                worst = (volts, row[0], float(row[3]), float(row[4]))
    if worst is None:
        raise ValueError(f"{path} holds no pin")
    return worst


def check_window(check, data, key):
    """The power must come from the workload's sustained part, which the bench marks."""
    figures = data.get("figures", {})
    start, end = figures.get("bench_peak_start_ns"), figures.get("bench_peak_end_ns")
    notes = data.get("checks", {}).get("power", {}).get("notes", [])
    counted = next((re.search(r"counted from (\S+) to (\S+) ns", n) for n in notes if "counted from" in n), None)
    if counted:
        window = (float(counted.group(1)), float(counted.group(2)))
        used = f"{window[0]:g} to {window[1]:g} ns"
    else:
        window = None
        used = "the whole workload run"
    if start is None or end is None:
        check(False, "the workload prints no peak window (bench_peak_start_ns, bench_peak_end_ns)", key)
        return
    ok = window is not None and abs(window[0] - start) <= WINDOW_TOLERANCE_NS \
        and abs(window[1] - end) <= WINDOW_TOLERANCE_NS
    check(ok, f"power taken over {used}, the peak window is {start:g} to {end:g} ns", key)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, one a level")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    report = Report(pending)
    share = TOTAL_DROP_PCT / LEVELS
    print(f"ir drop: each level may drop {share:.2f}% of its supply at {PEAK_MARGIN} x peak power")
    keys = []

    for folder in map(Path, args.runs):
        print(f"reading {folder}")
        path = folder / "report.json"
        try:
            data = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            report.check(False, f"{folder}: no readable report.json ({error})")
            continue
        name = data.get("name", folder.name)
        key = f"ir_drop_{name}"
        keys.append(key)

        def check(ok, text, key=key):
            report.check(ok, f"{name}: {text}", key)

        # Power and corner of the run
        power = data.get("figures", {}).get("power_mw")
        total = find_item(data, "power", "total")
        corner = re.search(r"mode (\S+), corner (\S+)", total["text"]) if total else None
        if power is None or not corner:
            check(False, "the run gives no power figure or no corner")
            continue
        print(f"{name}: {power:.1f} mW in mode {corner.group(1)} at corner {corner.group(2)}, "
              f"{PEAK_MARGIN * power:.1f} mW at {PEAK_MARGIN} x")
        check_window(check, data, key)

        # Worst pin of each rail
        rails = [item for item in data.get("checks", {}).get("ir", {}).get("items", [])
                 if item.get("name", "").startswith("drop/")]
        if not rails:
            check(False, "the run has no static drop results")
            continue
        for item in rails:
            net = item["name"].split("/", 1)[1]
            stem = folder / "ir" / net
            try:
                supply = float(read_tcl_value(stem.with_suffix(".tcl"), "volts"))
                log = stem.with_suffix(".log").read_text()
                level = re.search(r"^Supply voltage\s*:\s*(\S+) V", log, re.M)
                ground = float(level.group(1)) == 0.0
                volts, pin, x, y = worst_voltage(stem.with_suffix(".voltage.csv"), ground)
            except (OSError, TypeError, ValueError, AttributeError) as error:
                check(False, f"{net}: the voltages cannot be read ({error})")
                continue
            drop_mv = 1000.0 * (volts if ground else supply - volts)
            stated = re.search(r"([\d.]+) mV", item.get("text", ""))
            if stated and float(stated.group(1)) > drop_mv:
                drop_mv = float(stated.group(1))
            scaled_mv = PEAK_MARGIN * drop_mv
            limit_mv = 10.0 * share * supply
            check(scaled_mv <= limit_mv,
                  f"{net}: {drop_mv:.2f} mV at peak, {scaled_mv:.2f} mV ({100 * scaled_mv / 1000 / supply:.3f}%) "
                  f"at {PEAK_MARGIN} x against {limit_mv:.1f} mV ({share:.2f}% of {supply:g} V), "
                  f"worst at {pin} ({x:.1f}, {y:.1f})")

        # Level figure of the run's own report
        figures = data.get("figures", {})
        if "ir_drop_pct" not in figures or "ir_drop_mv" not in figures:
            check(False, "the run gives no ir_drop_pct or ir_drop_mv")
            continue
        scaled_pct = PEAK_MARGIN * figures["ir_drop_pct"]
        check(scaled_pct <= share, f"worst rail of the report {figures['ir_drop_mv']:.2f} mV "
              f"({figures['ir_drop_pct']:.3f}%) at peak, {scaled_pct:.3f}% at {PEAK_MARGIN} x against {share:.2f}%")

    for key in sorted(set(keys) & set(pending) - report.listed_misses):
        report.check(False, f"pending row {key} lists nothing that fails; remove it")
    print(f"ir drop: {report.misses} misses, {len(report.listed_misses)} listed as open")
    return 1 if report.misses or not keys else 0


if __name__ == "__main__":
    sys.exit(main())
