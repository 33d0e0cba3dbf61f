#!/usr/bin/env python3
"""Static IR drop at 1.25 times peak power."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

from check_floorplan import Report, read_pending
from power_run import (PEAK_MARGIN, check_solver_power, conditions, drop_share, load_report, read_tcl_value,
                       supply_nets)

TOTAL_DROP_PCT = 2.0
WINDOW_TOLERANCE_NS = 10.0


def worst_voltage(path, ground):
    """Return the worst voltage of a rail, the pin that sees it and its place."""
    worst = None
    with path.open() as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or header[-1] != "Voltage":
            raise ValueError(f"{path} has no voltage column")
        for row in rows:
            volts = float(row[5])
            if worst is None or (volts > worst[0] if ground else volts < worst[0]):
                worst = (volts, row[0].replace("\\", ""), row[1], row[2], float(row[3]), float(row[4]))
    if worst is None:
        raise ValueError(f"{path} holds no pin")
    return worst


def check_window(check, run):
    """The power must come from the workload's sustained part, which the bench marks."""
    start, end = run["peak_ns"]
    window = run["window_ns"]
    used = f"{window[0]:g} to {window[1]:g} ns" if window else "the whole workload run"
    if start is None or end is None:
        check(False, "the workload prints no peak window (bench_peak_start_ns, bench_peak_end_ns)")
        return
    ok = window is not None and abs(window[0] - start) <= WINDOW_TOLERANCE_NS \
        and abs(window[1] - end) <= WINDOW_TOLERANCE_NS
    check(ok, f"power taken over {used}, the peak window is {start:g} to {end:g} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, one a level")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--config-dir", default="signoff", help="sign-off configurations, one a level")
    parser.add_argument("--summary", help="JSON file for the power reports")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    report = Report(pending)
    print(f"ir drop: each level's share at peak comes from its limits file, and is held at {PEAK_MARGIN} x peak")
    keys = []
    shares = {}
    summary = {"peak_margin": PEAK_MARGIN, "total_drop_pct": TOTAL_DROP_PCT, "levels": []}

    # Read every run first, so that a top can be held to its lanes' own power
    runs = []
    for folder in map(Path, args.runs):
        print(f"reading {folder}")
        try:
            runs.append((folder, load_report(folder)))
        except (OSError, ValueError) as error:
            report.check(False, f"{folder}: no readable report.json ({error})")
    block_runs = {data.get("name", folder.name): data.get("figures", {}).get("power_mw") for folder, data in runs}

    for folder, data in runs:
        name = data.get("name", folder.name)
        key = f"ir_drop_{name}"
        keys.append(key)
        level = {"name": name, "run": str(folder), "rails": [], "misses": []}
        summary["levels"].append(level)

        def check(ok, text, key=key, level=level):
            report.check(ok, f"{name}: {text}", key)
            if not ok:
                level["misses"].append(text)

        # Share of the level
        try:
            share, source = drop_share(name, args.config_dir)
        except (OSError, ValueError) as error:
            check(False, f"no drop share ({error})")
            continue
        shares[name] = share
        scaled_share = PEAK_MARGIN * share
        level.update(share_pct=share, limits=str(source))
        print(f"{name}: share {share:g}% at peak from {source}, {scaled_share:g}% at {PEAK_MARGIN} x")

        # Power and corner of the run
        run = conditions(data)
        level.update(run)
        if run["power_mw"] is None or not run["corner"]:
            check(False, "the run gives no power figure or no corner")
            continue
        print(f"{name}: {run['power_mw']:.1f} mW in mode {run['mode']} at corner {run['corner']}, "
              f"{PEAK_MARGIN * run['power_mw']:.1f} mW at {PEAK_MARGIN} x")
        check_window(check, run)
        check_solver_power(check, data, folder, args.config_dir, block_runs)

        # Worst pin of each rail
        nets = supply_nets(data)
        if not nets:
            check(False, "the run has no static drop results")
            continue
        for net in nets:
            stem = folder / "ir" / net
            try:
                supply = float(read_tcl_value(stem.with_suffix(".tcl"), "volts"))
                log = stem.with_suffix(".log").read_text()
                ground = float(re.search(r"^Supply voltage\s*:\s*(\S+) V", log, re.M).group(1)) == 0.0
                volts, instance, terminal, layer, x, y = worst_voltage(stem.with_suffix(".voltage.csv"), ground)
            except (OSError, TypeError, ValueError, AttributeError) as error:
                check(False, f"{net}: the voltages cannot be read ({error})")
                continue
            drop_mv = 1000.0 * (volts if ground else supply - volts)
            stated = re.search(r"([\d.]+) mV", next((item.get("text", "") for item in data["checks"]["ir"]["items"]
                                                     if item.get("name") == f"drop/{net}"), ""))
            if stated and float(stated.group(1)) > drop_mv:
                drop_mv = float(stated.group(1))
            scaled_mv = PEAK_MARGIN * drop_mv
            scaled_pct = 100 * scaled_mv / 1000 / supply
            limit_mv = 10.0 * scaled_share * supply
            check(scaled_mv <= limit_mv,
                  f"{net}: {drop_mv:.2f} mV at peak, {scaled_mv:.2f} mV ({scaled_pct:.3f}%) "
                  f"at {PEAK_MARGIN} x against {limit_mv:.2f} mV ({scaled_share:g}% of {supply:g} V), "
                  f"worst at {instance} ({x:.1f}, {y:.1f})")
            level["rails"].append({"net": net, "supply_v": supply, "drop_mv": drop_mv, "scaled_mv": scaled_mv,
                                   "scaled_pct": scaled_pct, "limit_mv": limit_mv, "instance": instance,
                                   "terminal": terminal, "layer": layer, "x": x, "y": y})

        # Level figure of the run's own report
        figures = data.get("figures", {})
        if "ir_drop_pct" not in figures or "ir_drop_mv" not in figures:
            check(False, "the run gives no ir_drop_pct or ir_drop_mv")
            continue
        scaled_pct = PEAK_MARGIN * figures["ir_drop_pct"]
        check(scaled_pct <= scaled_share, f"worst rail of the report {figures['ir_drop_mv']:.2f} mV "
              f"({figures['ir_drop_pct']:.3f}%) at peak, {scaled_pct:.3f}% at {PEAK_MARGIN} x "
              f"against {scaled_share:g}%")

    # Shares of all levels together
    if len(shares) > 1:
        total = PEAK_MARGIN * sum(shares.values())
        report.check(total <= TOTAL_DROP_PCT + 1e-9, f"the levels' shares add up to {total:g}% at {PEAK_MARGIN} x "
                     f"peak ({' + '.join(f'{name} {PEAK_MARGIN * share:g}%' for name, share in shares.items())}) "
                     f"against {TOTAL_DROP_PCT:g}% in all")

    for key in sorted(set(keys) & set(pending) - report.listed_misses):
        report.check(False, f"pending row {key} lists nothing that fails; remove it")
    print(f"ir drop: {report.misses} misses, {len(report.listed_misses)} listed as open")
    if args.summary:
        summary.update(misses=report.misses, open=sorted(report.listed_misses))
        Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    return 1 if report.misses or not keys else 0


if __name__ == "__main__":
    sys.exit(main())
