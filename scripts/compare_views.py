#!/usr/bin/env python3
"""Timing models against flat timing"""

import argparse
import csv
import statistics
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
CLOCKS = ("clk", "tck")
KINDS = ("setup", "hold", "clock-to-output", "min clock-to-output")


def read_table(path):
    rows = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            rows[(row["scope"], row["port"])] = row
    if not rows:
        raise ValueError(f"{path} has no rows")
    return rows


def value(row, field):
    text = row.get(field)
    return None if text in (None, "NA") else float(text)


def lane_input(scope, port, row, other, kind):
    """Setup or hold of a lane input, with flat timing's value shifted by the difference in slack inside"""
    if kind == "setup":
        slack, flat_slack = value(row, "inner_slack"), value(other, "inner_slack")
        allowed, clock, period = value(row, "pin_allowed"), value(row, "clock_pin_early"), value(row, "period")
        if None in (slack, flat_slack, allowed, clock, period):
            return scope, port, kind, None, None, "untimed"
        model_value = clock + period - allowed
    else:
        slack, flat_slack = value(row, "inner_hold_slack"), value(other, "inner_hold_slack")
        allowed, clock = value(row, "pin_allowed_early"), value(row, "clock_pin_late")
        if None in (slack, flat_slack, allowed, clock):
            return scope, port, kind, None, None, "untimed"
        model_value = allowed - clock
    return scope, port, kind, model_value, model_value - (flat_slack - slack), ""


def lane_output(scope, port, row, other, kind):
    """Latest or earliest clock-to-output of a lane output, measured at the top's loads"""
    late = kind == "clock-to-output"
    outer, edge, pin = ("outer_arrival", "late", "pin_arrival") if late else \
        ("outer_arrival_early", "early", "pin_arrival_early")
    arrival, reference = value(row, outer), value(row, f"reference_{edge}")
    flat_arrival, flat_reference = value(other, outer), value(other, f"reference_{edge}")
    pin_arrival, clock = value(row, pin), value(row, f"clock_pin_{edge}")
    if None in (arrival, reference, flat_arrival, flat_reference, pin_arrival, clock):
        return scope, port, kind, None, None, "untimed"
    model_value = pin_arrival - clock
    difference = (arrival - reference) - (flat_arrival - flat_reference)
    return scope, port, kind, model_value, model_value - difference, ""


def lane_rows(model, flat):
    """Lane ports in the top: setup and hold by slack at the lane, clock-to-output at the top's loads"""
    for key, row in sorted(model.items()):
        scope, port = key
        if scope == "ports":
            continue
        other = flat.get(key)
        if other is None:
            yield scope, port, row["direction"], None, None, "no flat row"
            continue
        if row["direction"] == "input":
            yield lane_input(scope, port, row, other, "setup")
            yield lane_input(scope, port, row, other, "hold")
        else:
            yield lane_output(scope, port, row, other, "clock-to-output")
            yield lane_output(scope, port, row, other, "min clock-to-output")


def top_rows(model, flat):
    """Top ports: setup and hold by the times that the worst paths allow, clock-to-output by arrival, all from the clock port

    The model sits in a test top whose ports lead straight to its pins, so both sides are read at ports,
    ahead of the driving cell. A port's required time is the least over every check and exception that
    it reaches, which can come from a path other than the worst one, so the worst path's arrival plus
    its slack is used instead (less its slack for hold).
    """
    for key, other in sorted(flat.items()):
        scope, port = key
        if scope != "ports" or port in CLOCKS:
            continue
        row = model.get(key)
        kinds = ("setup", "hold") if other["direction"] == "input" else ("clock-to-output", "min clock-to-output")
        if row is None:
            for kind in kinds:
                yield "acq_top", port, kind, None, None, "no model row"
            continue
        period = value(other, "period")
        fields = {"setup": "pin_allowed", "hold": "pin_allowed_early", "clock-to-output": "pin_arrival",
                  "min clock-to-output": "pin_arrival_early"}
        for kind in kinds:
            model_value, flat_value = value(row, fields[kind]), value(other, fields[kind])
            if None in (model_value, flat_value) or (kind == "setup" and period is None):
                yield "acq_top", port, kind, None, None, "untimed"
                continue
            if kind == "setup":
                model_value, flat_value = period - model_value, period - flat_value
            yield "acq_top", port, kind, model_value, flat_value, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder of the port tables")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    folder = Path(args.folder)

    # Pair every port of both models with flat timing, corner by corner
    results = []
    for corner in args.corners:
        try:
            flat = read_table(folder / f"flat_{corner}.tsv")
            lane = read_table(folder / f"lane_{corner}.tsv")
            top = read_table(folder / f"top_{corner}.tsv")
        except (OSError, ValueError) as error:
            print(f"MISS  {corner}: {error}")
            return 1
        for level, rows in (("acq_lane", lane_rows(lane, flat)), ("acq_top", top_rows(top, flat))):
            count = 0
            for scope, port, kind, model_value, flat_value, note in rows:
                results.append((corner, level, scope, port, kind, model_value, flat_value, note))
                count += 1
            print(f"views compare: {corner} {level}: {count} arcs read")

    # Write every arc
    with open(args.table, "w") as stream:
        stream.write("corner\tlevel\tinstance\tport\tarc\tmodel_ns\tflat_ns\tdifference_ns\tnote\n")
        for corner, level, scope, port, kind, model_value, flat_value, note in results:
            if model_value is None:
                stream.write(f"{corner}\t{level}\t{scope}\t{port}\t{kind}\tNA\tNA\tNA\t{note}\n")
            else:
                stream.write(f"{corner}\t{level}\t{scope}\t{port}\t{kind}\t{model_value:.4f}\t{flat_value:.4f}\t"
                             f"{model_value - flat_value:.4f}\t{note}\n")

    # Sum up each corner, level and arc
    misses = 0
    summary = []
    for corner in args.corners:
        for level in ("acq_lane", "acq_top"):
            for kind in KINDS:
                group = [r for r in results if r[0] == corner and r[1] == level and r[4] == kind]
                timed = [r for r in group if r[5] is not None]
                untimed = len(group) - len(timed)
                if not timed:
                    print(f"MISS  {corner} {level} {kind}: no arc compared")
                    misses += 1
                    continue
                differences = [r[5] - r[6] for r in timed]
                worst = max(timed, key=lambda r: abs(r[5] - r[6]))
                over = sum(1 for d in differences if abs(d) > args.tolerance)
                where = worst[3] if level == "acq_top" else f"{worst[2]}/{worst[3]}"
                summary.append((corner, level, kind, len(timed), untimed, statistics.mean(differences),
                                min(differences), max(differences), where, over))
                verdict = "MISS" if over else "pass"
                print(f"{verdict}  {corner} {level} {kind}: {len(timed)} arcs, {untimed} untimed, difference "
                      f"{min(differences):+.3f} to {max(differences):+.3f} ns (mean {statistics.mean(differences):+.3f}), "
                      f"worst at {where}, {over} beyond {args.tolerance:.3f} ns")
                misses += over

    # Write the table for the integration notes
    header = ("Corner", "Level", "Arc", "Arcs", "Untimed", "Mean (ns)", "Least (ns)", "Most (ns)", "Worst port",
              "Beyond")
    cells = [header] + [(corner, level, kind, str(count), str(untimed), f"{mean:+.3f}", f"{low:+.3f}", f"{high:+.3f}",
                         f"``{where}``", str(over))
                        for corner, level, kind, count, untimed, mean, low, high, where, over in summary]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Written by scripts/compare_views.py: each difference is the model's value less flat timing's,",
             f"   in ns, and the tolerance is {args.tolerance:.3f} ns.", "",
             rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    Path(args.rst).write_text("\n".join(lines) + "\n")
    print(f"views compare: wrote {args.rst} and {args.table}")
    print(f"views compare: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
