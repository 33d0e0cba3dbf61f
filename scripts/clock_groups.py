#!/usr/bin/env python3
"""Clock arrival by sink group"""

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

ARRIVAL = re.compile(r"^(register|memory|lane|gate) (\S+) (rise|fall) (\S+) (-?\d+\.\d+) (-?\d+\.\d+)$")
MISSING = re.compile(r"^missing (\d+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
LANES = 4
REGIONS = ("south-west pocket", "west spine", "middle spine", "east spine", "north-east pocket")


def read_sizes(lefs):
    """Width and height of each macro in the LEF files"""
    sizes = {}
    for path in lefs:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_placement(path):
    """Lower-left corner, master and orientation of every placed component, in um"""
    units = None
    places = {}
    inside = False
    for line in Path(path).open():
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (match.group(2), float(match.group(3)) / units, float(match.group(4)) / units)
    if units is None or not places:
        raise ValueError(f"{path}: no units or no placed components")
    return places


def floorplan(places, sizes):
    """Region bounds from the lanes and the SRAM banks"""
    def boxes(test):
        found = []
        for name, (master, x, y) in places.items():
            if test(name, master):
                width, height = sizes[master]
                found.append((x, y, x + width, y + height))
        return found

    lanes = boxes(lambda name, master: master == "acq_lane")
    capture = boxes(lambda name, master: name.startswith("u_capture.") and master.startswith("RM_IHPSG13"))
    accumulate = boxes(lambda name, master: name.startswith("u_accumulate.") and master.startswith("RM_IHPSG13"))
    if len(lanes) != LANES or not capture or not accumulate:
        raise ValueError(f"{len(lanes)} lanes, {len(capture)} capture and {len(accumulate)} accumulation banks placed")
    spine_low = max(box[3] for box in lanes if box[1] < min(other[3] for other in lanes))
    spine_high = min(box[1] for box in lanes if box[1] >= spine_low)
    south_west = min(box[0] for box in lanes if box[3] <= spine_low)
    north_east = max(box[2] for box in lanes if box[1] >= spine_high)
    return {
        "spine": (spine_low, spine_high),
        "south_west": south_west,
        "north_east": north_east,
        "capture_east": max(box[2] for box in capture),
        "accumulate_west": min(box[0] for box in accumulate),
    }


def region(bounds, x, y):
    """Region of the die that holds a point, or None"""
    low, high = bounds["spine"]
    if y < low:
        return "south-west pocket" if x < bounds["south_west"] else None
    if y >= high:
        return "north-east pocket" if x >= bounds["north_east"] else None
    if x < bounds["capture_east"]:
        return "west spine"
    if x >= bounds["accumulate_west"]:
        return "east spine"
    return "middle spine"


def read_arrivals(path):
    """Sinks of one corner, and the problems found in the file"""
    sinks = []
    problems = []
    missing = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = ARRIVAL.match(line.strip())
        if match:
            kind, clock, edge, pin, early, late = match.groups()
            sinks.append((kind, clock, pin, (float(early) + float(late)) / 2))
            continue
        match = MISSING.match(line.strip())
        if match:
            missing = int(match.group(1))
        else:
            problems.append(f"line {number} unparsed: '{line.strip()}'")
    if missing is None:
        problems.append("no count of missing arrivals")
    elif missing:
        problems.append(f"{missing} sinks without an arrival")
    return sinks, problems


def module(instance):
    """First level of an instance name, without its index"""
    return re.sub(r"\[\d+\]", "", instance.split(".")[0].split("$")[0])


def group_sinks(sinks, places, bounds):
    """Arrivals of each group, the modules of each region, and the problems found"""
    groups = defaultdict(list)
    modules = defaultdict(Counter)
    problems = []
    lanes = sorted(name for name, (master, _, _) in places.items() if master == "acq_lane")
    for kind, clock, pin, arrival in sinks:
        instance = pin.rsplit("/", 1)[0]
        owner = next((lane for lane in lanes if instance.startswith(lane + "/")), None)
        if kind == "lane":
            groups[("lane clock pins", clock)].append(arrival)
        elif owner and kind == "memory":
            groups[("lane SRAM clock pins", clock)].append(arrival)
        elif owner:
            groups[(f"{owner} registers", clock)].append(arrival)
        elif kind == "memory":
            bank = "capture banks" if instance.startswith("u_capture.") else "accumulation banks"
            groups[(f"SRAM clock pins, {bank}", clock)].append(arrival)
        elif kind == "gate":
            groups[("clock gates", clock)].append(arrival)
        elif clock != "clk":
            groups[(f"{clock} registers", clock)].append(arrival)
        elif instance not in places:
            problems.append(f"{instance} has no place in the layout")
        else:
            _, x, y = places[instance]
            name = region(bounds, x, y)
            if name is None:
                problems.append(f"{instance} at ({x:.1f}, {y:.1f}) lies in no region")
                continue
            groups[(f"top, {name}", clock)].append(arrival)
            groups[("top, all regions", clock)].append(arrival)
            modules[name][module(instance)] += 1
    for name in REGIONS:
        if not groups[(f"top, {name}", "clk")]:
            problems.append(f"no clk registers in the {name}")
    if len(groups[("lane clock pins", "clk")]) != LANES:
        problems.append(f"{len(groups[('lane clock pins', 'clk')])} lane clock pins, not {LANES}")
    for key in (("tck registers", "tck"), ("SRAM clock pins, capture banks", "clk"),
                ("SRAM clock pins, accumulation banks", "clk")):
        if not groups[key]:
            problems.append(f"no {key[0]}")
    return groups, modules, problems


def order(key):
    name = key[0]
    for rank, prefix in enumerate(("top, ", "SRAM", "clock gates", "lane clock", "g_lane", "lane SRAM", "tck")):
        if name.startswith(prefix):
            inner = REGIONS.index(name[5:]) if prefix == "top, " and name[5:] in REGIONS else len(REGIONS)
            return (rank, inner, name)
    return (len(REGIONS) + 1, 0, name)


def table(corner, label, groups, modules):
    lines = [f"Clock arrival by sink group at {corner} ({label}), midway between early and late, in ns", ""]
    lines.append(f"{'Group':<38} {'clock':<6} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'spread':>7}")
    for key in sorted(groups, key=order):
        times = groups[key]
        if not times:
            continue
        lines.append(f"{key[0]:<38} {key[1]:<6} {len(times):6d} {min(times):7.3f} {statistics.fmean(times):7.3f} "
                     f"{max(times):7.3f} {max(times) - min(times):7.3f}")
    lines.append("")
    lines.append("Top registers on clk by region, largest modules first")
    for name in REGIONS:
        common = ", ".join(f"{module_name} {count}" for module_name, count in modules[name].most_common(4))
        lines.append(f"  {name:<19} {common}")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--def", dest="layout", required=True, help="the top's DEF, for the registers' places")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the lane and the SRAMs")
    parser.add_argument("--label", default="func")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    try:
        places = read_placement(args.layout)
        bounds = floorplan(places, read_sizes(args.lef))
    except (OSError, ValueError, KeyError) as error:
        print(f"MISS  layout: {error}")
        return 1
    print(f"clock groups: spine {bounds['spine'][0]:.2f} to {bounds['spine'][1]:.2f} um, west spine ends at "
          f"{bounds['capture_east']:.2f} um, east spine starts at {bounds['accumulate_west']:.2f} um")

    lines = []
    for item in args.arrivals:
        corner, _, path = item.partition("=")
        if not Path(path).is_file():
            problems.append(f"{corner}: no arrivals file {path}")
            continue
        sinks, found = read_arrivals(path)
        groups, modules, more = group_sinks(sinks, places, bounds)
        problems += [f"{corner}: {text}" for text in found + more]
        lines += table(corner, args.label, groups, modules)
        everything = groups[("top, all regions", "clk")]
        tck = groups[("tck registers", "tck")]
        if everything and tck:
            print(f"clock groups: {corner} top clk spread {max(everything) - min(everything):.3f} ns, "
                  f"tck insertion {statistics.fmean(tck):.3f} to {max(tck):.3f} ns")

    for text in problems[:20]:
        print(f"MISS  {text}")
    if len(problems) > 20:
        print(f"MISS  and {len(problems) - 20} more")
    if problems:
        return 1
    Path(args.out).write_text("\n".join(lines))
    print(f"clock groups: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
