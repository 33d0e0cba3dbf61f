#!/usr/bin/env python3
# Power breakdown of the sign-off runs
import argparse
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

CLOCK_HZ = 156.0e6
SYMBOL_CYCLES = 155
TOLERANCE_W = 0.01e-3
LANE_SCOPE = "g_lane[0].u_lane."
GATING_RATIO = 4.0
GATING_ROWS = 20

UNITS = {
    "acq_lane": [
        ("forward transform", [r"u_fft\."]),
        ("excision", [r"u_excision\."]),
        ("code multiplication", [r"u_code_mult\."]),
        ("inverse transform", [r"g_branch\[\d+\]\.u_ifft\."]),
        ("test access", [r"u_wbc_", r"[^.]*_held(\[|\$|$)"]),
    ],
    "acq_top": [
        ("capture banks", [r"u_capture\."]),
        ("front stage", [r"u_front\."]),
        ("band mean", [r"u_band_mean\."]),
        ("recombination", [r"u_recombine\."]),
        ("accumulation", [r"u_accumulate\."]),
        ("peak search", [r"u_peak_search\."]),
        ("control", [r"u_control\.(?!u_report\.u_fifo\.)"]),
        ("control report FIFO", [r"u_control\.u_report\.u_fifo\."]),
        ("test access", [r"u_wrapper_port\.", r"u_test_seq\.", r"u_mbist\.", r"u_scan_compare\.", r"g_bist_",
                         r"u_\w*sync\."]),
    ],
}
REST = "rest"
LANE_CLOCKS = "lane clock pins"
KINDS = ["clock tree", "registers", "SRAMs", "logic"]


class Failure(Exception):
    pass


def say(message):
    print(f"power_breakdown: {message}", flush=True)


def need(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path


def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: unparsed line")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed number")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise Failure(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal + switching, leakage, total)
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def read_component_count(path):
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r"COMPONENTS (\d+) ;", line)
            if match:
                return int(match.group(1))
    raise Failure(f"{path} has no COMPONENTS section")


def read_groups(path):
    groups = {"clock": set(), "sequential": set()}
    clocks = {}
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["GROUP"] and len(words) == 3 and words[1] in groups:
                groups[words[1]].add(words[2])
            elif words[:1] == ["CLOCK"] and len(words) == 4:
                clocks[words[1]] = float(words[2])
            elif words and words[0] not in ("SCRIPT",):
                raise Failure(f"{path}: unparsed line: {line.strip()}")
    if not groups["sequential"] or not clocks:
        raise Failure(f"{path} lists no register or no clock")
    return groups, clocks


def read_liberty_names(power_tcl):
    text = need(power_tcl).read_text()
    match = re.search(r"set ::so::libs \[list (.*)\]", text)
    if not match:
        raise Failure(f"{power_tcl} names no Liberty files")
    return [Path(name) for name in re.findall(r'"([^"]+)"', match.group(1))]


def read_liberty(paths):
    # Keep each pin's direction and whether it is a clock
    cells = {}
    token = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)|\b(direction|clock)\s*:\s*"?(\w+)"?')
    for path in paths:
        cell = pin = None
        for match in token.finditer(need(path).read_text()):
            if match.group(1) == "cell":
                cell = cells.setdefault(match.group(2), {})
                pin = None
            elif match.group(1) and cell is not None:
                pin = cell.setdefault(match.group(2), {"direction": None, "clock": False})
            elif match.group(3) == "direction" and pin is not None and pin["direction"] is None:
                pin["direction"] = match.group(4)
            elif match.group(3) == "clock" and pin is not None:
                pin["clock"] = match.group(4) == "true"
    return cells


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+|[^,{}\s]+", expression)
    else:
        parts = [expression] if expression else []
    names = []
    for part in parts:
        if re.fullmatch(r"\d*'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+", part):
            continue
        names.append(part[1:].strip() if part.startswith("\\") else part.strip())
    return names


def read_netlist(path):
    # Keep each instance's cell and its pins' nets
    text = need(path).read_text()
    module = re.search(r"^\s*module\s+(\S+)", text, re.M)
    if not module:
        raise Failure(f"{path} holds no module")
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise Failure(f"{path} is not flat")
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
    body = text[module.end():]
    body = body[body.index(";") + 1:]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("input", "output", "inout", "wire", "endmodule"):
            continue
        if statement.startswith("assign"):
            raise Failure(f"{path}: assignments are not followed: {statement[:80]}")
        match = instance.match(statement)
        if not match:
            raise Failure(f"{path}: unparsed statement: {statement[:80]}")
        name = match.group(2)
        name = name[1:] if name.startswith("\\") else name
        pins = [(pin, net_names(expression)) for pin, expression in connection.findall(match.group(3))]
        instances[name] = (match.group(1), pins)
    return module.group(1), instances


def read_clock_density(path, registers):
    density = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as handle:
        for line in handle:
            if ".CLK)" not in line:
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}: unparsed line: {line.strip()}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            inst = name[:-len(".CLK")]
            if inst in registers:
                density[inst] = float(match.group(2))
    return density


def read_loads(path):
    loads = {}
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("group\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise Failure(f"{path}: unparsed line: {line.strip()}")
            loads[fields[0]] = None if fields[2] == "untraced" else float(fields[2])
    if not loads:
        raise Failure(f"{path} lists no register group")
    return loads


def register_group(name):
    name = name.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", name)


def unit_of(name, rules):
    for unit, patterns in rules:
        if any(re.match(pattern, name) for pattern in patterns):
            return unit
    return REST


def pin_class(pin):
    if pin in ("SCD", "SCE"):
        return "scan"
    if "RESET" in pin or "SET" in pin:
        return "reset"
    return "data"


def mw(watts):
    return f"{watts * 1e3 + 0.0:9.3f}".replace("-0.000", " 0.000")


def attribute(netlist, liberty, kinds, unit_names, rules):
    # Index the sequential endpoints and their units
    endpoints = {}
    endpoint_unit = []
    for name, kind in kinds.items():
        if kind in ("registers", "SRAMs"):
            endpoints[name] = len(endpoint_unit)
            endpoint_unit.append(unit_of(name, rules))
    partitions = [name for name, kind in kinds.items() if kind == "partition"]
    for name in partitions:
        endpoints[name] = len(endpoint_unit)
        endpoint_unit.append(LANE_CLOCKS)

    # Join pins to nets
    driver = {}
    sinks = defaultdict(list)
    for name, (cell, pins) in netlist.items():
        library = liberty.get(cell)
        if library is None:
            raise Failure(f"no Liberty cell {cell} for {name}")
        for pin, nets in pins:
            if pin not in library or library[pin]["direction"] is None:
                raise Failure(f"no direction for {cell}/{pin}")
            direction = library[pin]["direction"]
            for net in nets:
                if direction == "output":
                    driver[net] = name
                elif direction == "input":
                    sinks[net].append((name, pin))
                else:
                    raise Failure(f"{cell}/{pin} is {direction}, which the attribution does not follow")

    # Order the cells between registers from outputs back
    driving = defaultdict(list)
    for net, name in driver.items():
        driving[name].append(net)
    combinational = [name for name, kind in kinds.items()
                     if kind in ("logic", "clock tree") and name in netlist and driving[name]]
    outputs = {name: driving[name] for name in combinational}
    waiting = {name: 0 for name in combinational}
    for name in combinational:
        for net in outputs[name]:
            for sink, pin in sinks[net]:
                if sink in waiting:
                    waiting[name] += 1
    ready = [name for name, count in waiting.items() if count == 0]
    feeders = defaultdict(list)
    for name in combinational:
        for pin, nets in netlist[name][1]:
            for net in nets:
                source = driver.get(net)
                if source in waiting:
                    feeders[name].append(source)
    reach = {}
    scan = {}
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        bits = 0
        scanned = False
        clock_net = kinds[name] == "clock tree"
        for net in outputs[name]:
            for sink, pin in sinks[net]:
                if sink in reach:
                    bits |= reach[sink]
                    scanned = scanned or scan[sink]
                elif kinds.get(sink) == "partition":
                    if clock_net:
                        bits |= 1 << endpoints[sink]
                elif sink in endpoints:
                    role = pin_class(pin)
                    if role == "data":
                        bits |= 1 << endpoints[sink]
                    elif role == "scan":
                        scanned = True
        reach[name] = bits
        scan[name] = scanned
        for source in feeders[name]:
            waiting[source] -= 1
            if waiting[source] == 0:
                ready.append(source)
    if len(order) != len(combinational):
        looped = sorted(name for name, count in waiting.items() if count > 0)
        raise Failure(f"{len(looped)} cells lie on combinational loops, for example {looped[0]}")

    # Fan-in of the cells that reach no register, for the fallback
    fanin = {}

    def fan_in(start):
        stack = [start]
        while stack:
            name = stack[-1]
            pending = [driver[net] for pin, nets in netlist[name][1] for net in nets
                       if driver.get(net) in reach and driver[net] not in fanin and driver[net] != name]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            bits = 0
            for pin, nets in netlist[name][1]:
                for net in nets:
                    source = driver.get(net)
                    if source in fanin:
                        bits |= fanin[source]
                    elif source in endpoints and kinds[source] != "partition":
                        bits |= 1 << endpoints[source]
            fanin[name] = bits
        return fanin[start]

    masks = {unit: 0 for unit in unit_names + [LANE_CLOCKS]}
    for index, unit in enumerate(endpoint_unit):
        masks[unit] |= 1 << index

    def majority(bits):
        counts = [(bin(bits & mask).count("1"), -position, unit)
                  for position, (unit, mask) in enumerate(masks.items())]
        best = max(counts)
        return best[2], best[0] / max(1, bin(bits).count("1"))

    result = {}
    for name in combinational:
        if reach[name]:
            unit, share = majority(reach[name])
            result[name] = (unit, "forward", share)
        elif scan[name]:
            result[name] = ("test access", "scan", 1.0)
        elif fan_in(name):
            unit, share = majority(fanin[name])
            result[name] = (unit, "backward", share)
        else:
            result[name] = (REST, "none", 1.0)

    # Give each antenna diode the unit of its net's driver
    for name, (cell, pins) in netlist.items():
        if kinds.get(name) == "logic" and name not in result:
            nets = [net for pin, names in pins for net in names]
            source = driver.get(nets[0]) if nets else None
            if source in result:
                result[name] = (result[source][0], "net", 1.0)
            elif source in endpoints:
                result[name] = (endpoint_unit[endpoints[source]], "net", 1.0)
            else:
                result[name] = (REST, "none", 1.0)
    return result


def breakdown(run, loads, lines):
    run = Path(run)
    say(f"reading {run}")
    rows = read_instances(run / "power" / "instances.tsv")
    total = sum(row[3] for row in rows.values())
    say(f"{len(rows)} instances, {total * 1e3:.3f} mW in instances.tsv")
    placed = read_component_count(run / "layout" / "final.def")
    if placed != len(rows):
        raise Failure(f"instances.tsv lists {len(rows)} instances and the layout places {placed}")
    groups, clocks = read_groups(run / "power" / "clocks.log")
    if "clk" not in clocks or abs(1 / clocks["clk"] - CLOCK_HZ) > 1e-3 * CLOCK_HZ:
        raise Failure(f"clocks.log gives no clk at {CLOCK_HZ / 1e6:.1f} MHz")
    design, netlist = read_netlist(run / "layout" / "final.v")
    if design not in UNITS:
        raise Failure(f"no units are defined for {design}")
    rules = UNITS[design]
    unit_names = [unit for unit, patterns in rules] + [REST]
    say(f"{design}: {len(netlist)} instances in the netlist")
    liberty = read_liberty(read_liberty_names(run / "power" / "power.tcl"))

    # Sort every instance into its kind
    kinds = {}
    for name, (cell, dynamic, leakage, power) in rows.items():
        if name in groups["clock"]:
            kinds[name] = "clock tree"
        elif name in groups["sequential"]:
            if cell in UNITS:
                kinds[name] = "partition"
            elif cell.startswith("sg13g2_"):
                kinds[name] = "registers"
            else:
                kinds[name] = "SRAMs"
        else:
            kinds[name] = "logic"
    for name in groups["clock"] | groups["sequential"]:
        if name not in rows:
            raise Failure(f"{name} of clocks.log is not in instances.tsv")
    unlisted = [name for name in netlist if name not in rows]
    if unlisted:
        raise Failure(f"{len(unlisted)} netlist instances are not in instances.tsv, for example {unlisted[0]}")
    physical = [name for name in rows if name not in netlist]
    for name in physical:
        if kinds[name] != "logic" or not re.match(r"sg13g2_(fill|decap)", rows[name][0]):
            raise Failure(f"{name} ({rows[name][0]}) is in instances.tsv but not in the netlist")
    partition_power = sum(rows[name][3] for name, kind in kinds.items() if kind == "partition")
    if partition_power != 0.0:
        raise Failure(f"the partitions carry {partition_power * 1e3:.3f} mW, so the lanes would count twice")

    # Power by kind
    by_kind = {kind: 0.0 for kind in KINDS}
    leakage_total = 0.0
    for name, (cell, dynamic, leakage, power) in rows.items():
        if kinds[name] != "partition":
            by_kind[kinds[name]] += dynamic
        leakage_total += leakage
    kind_sum = sum(by_kind.values()) + leakage_total
    if abs(kind_sum - total) > TOLERANCE_W:
        raise Failure(f"the kinds add up to {kind_sum * 1e3:.3f} mW, not {total * 1e3:.3f} mW")

    # Units of the registers, then of the cells between them
    say(f"{design}: following {sum(kind in ('logic', 'clock tree') for kind in kinds.values()) - len(physical)} "
        "cells to registers")
    started = time.time()
    attributed = attribute(netlist, liberty, kinds, unit_names, rules)
    say(f"{design}: attribution took {time.time() - started:.1f} s")
    unit_of_instance = {}
    how = {}
    for name, kind in kinds.items():
        if kind in ("registers", "SRAMs"):
            unit_of_instance[name] = unit_of(name, rules)
        elif kind == "partition":
            unit_of_instance[name] = REST
        elif name in attributed:
            unit_of_instance[name], how[name], _ = attributed[name]
        else:
            unit_of_instance[name], how[name] = "fill", "physical"
    columns = unit_names + ([LANE_CLOCKS] if design == "acq_top" else []) + (["fill"] if physical else [])
    table = {unit: {kind: 0.0 for kind in KINDS + ["leakage"]} for unit in columns}
    for name, (cell, dynamic, leakage, power) in rows.items():
        if kinds[name] == "partition":
            continue
        table[unit_of_instance[name]][kinds[name]] += dynamic
        table[unit_of_instance[name]]["leakage"] += leakage
    unit_sum = sum(sum(row.values()) for row in table.values())
    if abs(unit_sum - total) > TOLERANCE_W:
        raise Failure(f"the units add up to {unit_sum * 1e3:.3f} mW, not {total * 1e3:.3f} mW")

    # Register groups
    registers = {name for name, kind in kinds.items() if kind == "registers"}
    density = read_clock_density(run / "activity" / "activity.tcl", registers)
    unclocked = sorted(registers - set(density))
    if unclocked:
        raise Failure(f"{len(unclocked)} registers have no clock activity, for example {unclocked[0]}")
    register_groups = defaultdict(lambda: [0, 0.0, 0.0])
    for name in registers:
        entry = register_groups[register_group(name)]
        entry[0] += 1
        entry[1] += rows[name][3]
        entry[2] += density[name] / (2 * CLOCK_HZ) * SYMBOL_CYCLES
    prefix = LANE_SCOPE if design == "acq_lane" else ""
    untraced = [group for group in register_groups if loads.get(prefix + group) is None]

    # Write the level's report
    out = lines.append
    out(f"{design} ({run})")
    out("=" * len(lines[-1]))
    out("")
    out(f"Total {total * 1e3:.3f} mW over {len(rows)} instances of instances.tsv (slow corner, peak window).")
    if design == "acq_top":
        out("The lanes count as zero here; each lane's own power is in the lane's section.")
    out("")
    out("Power by kind (mW)")
    out("")
    out(f"{'kind':<22}{'power':>10}{'share':>9}")
    for kind in KINDS:
        out(f"{kind + ' (dynamic)':<22}{mw(by_kind[kind]):>10}{100 * by_kind[kind] / total:8.1f}%")
    out(f"{'leakage (all)':<22}{mw(leakage_total):>10}{100 * leakage_total / total:8.1f}%")
    out(f"{'total':<22}{mw(kind_sum):>10}")
    out("")
    out("Power by unit (mW, dynamic by kind, then leakage)")
    out("")
    out(f"{'unit':<22}{'clock':>10}{'registers':>10}{'SRAMs':>10}{'logic':>10}{'leakage':>10}{'total':>10}{'share':>8}")
    for unit in columns:
        row = table[unit]
        power = sum(row.values())
        out(f"{unit:<22}" + "".join(f"{mw(row[kind]):>10}" for kind in KINDS + ["leakage"])
            + f"{mw(power):>10}{100 * power / total:7.1f}%")
    out(f"{'total':<22}" + "".join(f"{mw(sum(table[u][k] for u in columns)):>10}" for k in KINDS + ["leakage"])
        + f"{mw(unit_sum):>10}")
    out("")

    # How the logic and clock cells were attributed
    tally = defaultdict(lambda: [0, 0.0])
    mixed = 0.0
    for name, rule in how.items():
        tally[rule][0] += 1
        tally[rule][1] += rows[name][3]
        if rule == "forward" and attributed[name][2] < 0.5:
            mixed += rows[name][3]
    labels = {
        "forward": "reach registers through data or clock pins",
        "scan": "reach registers through scan pins only",
        "backward": "reach none, given to their fan-in",
        "net": "antenna diodes, with their net's driver",
        "none": "reach none and are fed by none (rest)",
        "physical": "fill cells, not in the netlist",
    }
    out("Attribution of logic and clock cells")
    out("")
    out(f"{'cells that':<46}{'count':>8}{'power':>10}")
    for rule in ("forward", "scan", "backward", "net", "none", "physical"):
        if rule in tally:
            out(f"{labels[rule]:<46}{tally[rule][0]:>8}{mw(tally[rule][1]):>10}")
    out(f"Forward cells whose unit holds under half of the registers they reach: {mixed * 1e3:.3f} mW.")
    out("")

    # Register groups
    out("Register groups (power in mW; cycles of each 155-cycle symbol)")
    out("")
    width = max(len(group) for group in register_groups) + 2
    out(f"{'group':<{width}}{'flops':>6}{'power':>10}{'clocked':>9}{'loads':>9}")
    ranked = sorted(register_groups.items(), key=lambda item: -item[1][1])
    candidates = []
    for group, (flops, power, clocked) in ranked:
        clocked /= flops
        load = loads.get(prefix + group)
        shown = "untraced" if load is None else f"{load:9.1f}"
        out(f"{group:<{width}}{flops:>6}{mw(power):>10}{clocked:9.1f}{shown:>9}")
        if load is not None and clocked >= GATING_RATIO * load and clocked - load >= 1.0:
            candidates.append((group, flops, power, clocked, load))
    out("")
    if untraced:
        out(f"{len(untraced)} groups are not in the RTL trace and have no load figure.")
        out("")
    out(f"Clock gating candidates: clocked on at least {GATING_RATIO:.0f} times as many cycles as they load, "
        f"by power (first {GATING_ROWS} of {len(candidates)})")
    out("")
    out(f"{'group':<{width}}{'flops':>6}{'power':>10}{'clocked':>9}{'loads':>9}")
    for group, flops, power, clocked, load in candidates[:GATING_ROWS]:
        out(f"{group:<{width}}{flops:>6}{mw(power):>10}{clocked:9.1f}{load:9.1f}")
    gated_power = sum(candidate[2] for candidate in candidates)
    out(f"All {len(candidates)} candidates together: {gated_power * 1e3:.3f} mW.")
    out("")
    say(f"{design}: {total * 1e3:.3f} mW, {len(register_groups)} register groups, {len(candidates)} candidates")
    return design, total


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off power down by kind, unit and register group")
    parser.add_argument("runs", nargs="+", help="sign-off run folders, the lane first")
    parser.add_argument("--loads", required=True, help="register_loads.tsv from scripts/register_loads.py")
    parser.add_argument("--lanes", type=int, default=4, help="lane instances in the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()
    lines = ["Power breakdown from the sign-off power analysis", ""]
    lines += [
        f"Written by scripts/power_breakdown.py from {', '.join(args.runs)}.",
        "Each run's power/instances.tsv gives the power, power/clocks.log the clock and sequential groups,",
        "activity/activity.tcl the clock pins' transition density and layout/final.v the netlist.",
        f"The loads come from {args.loads}, a trace of the workload case on the RTL over the same window.",
        "",
        "Registers and SRAMs keep their unit by name. Each logic cell is followed forward through logic,",
        "clock buffers and clock gates to the data, clock and SRAM pins of the registers it reaches, and goes",
        "to the unit that holds most of them (one count a flop or SRAM, ties to the unit listed first).",
        "Clock tree cells follow the same rule over the registers and SRAMs they clock; at the top, a lane's",
        "clock pin counts as a sink of its own ('lane clock pins'). A cell that reaches registers through scan",
        "pins alone goes to test access. A cell that reaches none (reset trees, port buffers, lane inputs) goes",
        "to the unit that holds most of the registers in its fan-in, and a cell fed by none stays in the rest.",
        f"Clocked cycles are each flop's clock pin density / (2 x {CLOCK_HZ / 1e6:.1f} MHz) x {SYMBOL_CYCLES},",
        "averaged over the group. Loads are the clock cycles in which at least one bit of the group changes,",
        f"per {SYMBOL_CYCLES} cycles. Lane groups are taken from lane instance 0 of the top's run.",
        "Note that the lane's power and clock densities come from the lane's own sign-off run (the lane",
        "bench's workload), while its loads come from lane 0 of the top's workload.",
        "",
    ]
    try:
        loads = read_loads(Path(args.loads))
        totals = {}
        for run in args.runs:
            design, total = breakdown(run, loads, lines)
            totals[design] = total
        if "acq_top" in totals and "acq_lane" in totals:
            whole = totals["acq_top"] + args.lanes * totals["acq_lane"]
            lines.append(f"Whole engine: {totals['acq_top'] * 1e3:.1f} mW at the top and {args.lanes} x "
                         f"{totals['acq_lane'] * 1e3:.1f} mW in the lanes, {whole * 1e3:.1f} mW.")
            lines.append("")
    except Failure as failure:
        say(f"FAIL: {failure}")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    say(f"wrote {args.out} in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
