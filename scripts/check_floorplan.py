#!/usr/bin/env python3
"""Floorplan and scan check of the placed lane and top."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

PIN_CHANNEL = 80.0
LANE_CHANNEL_MAX = 40.0
ROW_SHIFT_MIN = 360.0
SQUARE_LIMITS = (0.8, 1.25)
UTILIZATION_TOLERANCE = 3.0
SCAN_BALANCE = 0.05
READ_REGISTER_REACH = 40.0


class Report:
    def __init__(self, pending):
        self.misses = 0
        self.pending = pending
        self.listed_misses = set()

    def check(self, ok, text, key=None):
        if not ok and key in self.pending:
            print(f"open  {text} (listed as {key}: {self.pending[key]})")
            self.listed_misses.add(key)
            return
        print(("pass  " if ok else "MISS  ") + text)
        if not ok:
            self.misses += 1


def read_pending(path):
    """Return the project's own rows of the pending list, keys without a colon."""
    rows = {}
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            if ":" not in key:
                rows[key] = reason.strip()
    return rows


def read_config(paths):
    values = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_lef(paths):
    """Return size, pin edges and pin directions of every macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "pin_boxes": []}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INOUT"
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                masters[name]["pins"].pop(pin, None)
                pin = None
            elif name and pin and words[0] == "RECT":
                masters[name]["pin_boxes"].append(tuple(float(w) for w in words[1:5]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    """Read the parts of a DEF that the checks need."""
    text = Path(path).read_text()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"dbu": dbu, "die": die, "components": {}, "pins": {}, "blockages": [],
              "special": [], "nets": {}, "rows": []}
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (float(v) for v in match.groups())
        design["rows"].append((x / dbu, y / dbu, (x + count * step) / dbu))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / dbu if place else None,
            "y": float(place.group(3)) / dbu if place else None,
            "orient": place.group(4) if place else None,
        }
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, _, rest = match.groups()
        direction = re.search(r"DIRECTION (\w+)", rest)
        use = re.search(r"USE (\w+)", rest)
        layer = re.search(r"LAYER (\S+)", rest)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        pin = design["pins"].setdefault(name, {"shapes": []})
        pin["direction"] = direction.group(1) if direction else pin.get("direction")
        pin["use"] = use.group(1) if use else pin.get("use", "SIGNAL")
        pin.setdefault("layers", set()).update(re.findall(r"LAYER (\S+)", rest))
        if layer and place:
            pin["shapes"].append((layer.group(1), float(place.group(2)) / dbu, float(place.group(3)) / dbu))
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for line in blockages.group(1).split(";"):
            match = re.search(r"-\s+(LAYER (\S+)|PLACEMENT)(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line, re.S)
            if match:
                kind = match.group(2) if match.group(2) else "PLACEMENT"
                soft = "SOFT" in match.group(3) or "COMPONENT" in match.group(3)
                box = tuple(float(v) / dbu for v in match.groups()[3:7])
                design["blockages"].append((kind, soft, box))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) [^\n(]*\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)",
                                 special.group(1)):
            layer, width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            # Special wires end at their points, so only the width widens them
            half = float(width) / 2.0
            xs = sorted((float(x1), float(x2)))
            ys = sorted((float(y1), float(y2)))
            if xs[0] == xs[1]:
                xs = [xs[0] - half, xs[1] + half]
            else:
                ys = [ys[0] - half, ys[1] + half]
            design["special"].append((layer, (xs[0] / dbu, ys[0] / dbu, xs[1] / dbu, ys[1] / dbu)))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if nets:
        for entry in nets.group(1).split(";"):
            match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, rest = match.groups()
            terms = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
            design["nets"][name] = terms
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def macro_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(component, masters):
    """Edge of a macro that holds its signal pins, as it is placed."""
    width, height = masters[component["master"]]["size"]
    boxes = masters[component["master"]]["pin_boxes"]
    bottom = sum(1 for box in boxes if box[1] <= 0.01)
    top = sum(1 for box in boxes if box[3] >= height - 0.01)
    edge = "south" if bottom >= top else "north"
    if component["orient"] in ("FS", "S"):
        edge = {"south": "north", "north": "south"}[edge]
    return edge


def front_box(box, edge, depth):
    if edge == "south":
        return (box[0], box[1] - depth, box[2], box[1])
    return (box[0], box[3], box[2], box[3] + depth)


def area_of(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def check_common(report, level, design, masters, config):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    report.check(SQUARE_LIMITS[0] <= ratio <= SQUARE_LIMITS[1],
                 f"{level}: outline {width:.2f} x {height:.2f} um, aspect {ratio:.3f}")
    unplaced = [n for n, c in design["components"].items() if c["status"] == "UNPLACED"]
    report.check(not unplaced, f"{level}: every instance placed ({len(unplaced)} unplaced)")
    report.check(config.get("MAX_ROUTING_LAYER") == "TopMetal1",
                 f"{level}: signal routing ends on TopMetal1 (MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')})")
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            report.check(False, f"{level}: master {component['master']} of {name} has no LEF")
            return


def check_macros_face_logic(report, level, design, masters, depth):
    """Every SRAM's pin edge faces open rows for at least the pin channel."""
    macros = {n: c for n, c in design["components"].items() if c["master"].startswith("RM_IHPSG13")}
    boxes = {n: macro_box(c, masters) for n, c in design["components"].items()
             if c["master"] in masters and masters[c["master"]]["size"][0] > 50}
    core = [float(v) for v in design["core"]]
    for name, component in sorted(macros.items()):
        edge = pin_edge(component, masters)
        front = front_box(boxes[name], edge, depth)
        blocked = [other for other, box in boxes.items() if other != name and overlaps(front, box)]
        inside = front[1] >= core[1] - 0.01 and front[3] <= core[3] + 0.01
        report.check(not blocked and inside,
                     f"{level}: {name} ({component['orient']}) faces {edge} over {depth:.0f} um of open rows"
                     + (f", blocked by {blocked[0]}" if blocked else ""))


def utilization(design, masters, region_box, excluded):
    cells = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if component["master"].startswith("sg13g2_fill") or component["master"] == "acq_lane":
            continue
        if component["x"] is None or not overlaps(macro_box(component, masters), region_box):
            continue
        cells += master["size"][0] * master["size"][1]
    core_area = area_of(region_box) - sum(area_of(box) for box in excluded)
    return 100.0 * cells / core_area, cells, core_area


def scan_chains(report, level, design, masters, config):
    """Trace every chain from its scan input to its scan output."""
    sinks = defaultdict(list)
    driver = {}
    pin_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                pin_net[pin] = net
                continue
            master = masters[design["components"][inst]["master"]]
            pin_net[(inst, pin)] = net
            if master["pins"].get(pin) == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                sinks[net].append((inst, pin))
    excluded = config.get("SCAN_EXCLUDE", "").split()

    def is_excluded(inst):
        return any(re.fullmatch(p.replace(".", r"\.").replace("*", ".*").replace("?", "."), inst) for p in excluded)

    scan_flops = {n for n, c in design["components"].items() if c["master"].startswith("sg13g2_sdfrbp")}
    def passes(inst):
        """Polarity change of a cell that a chain passes: buffers, inverters and the scan port gates."""
        master = design["components"][inst]["master"]
        if master.startswith("sg13g2_buf") or re.match(r"scan_(in|out)_gate_\d+$", inst):
            return 0
        if master.startswith("sg13g2_inv"):
            return 1
        return None

    def reach(net):
        """Sinks of a net behind buffers and pairs of inverters, and the ports that it reaches."""
        found, ports, frontier, visited = [], set(), [(net, 0)], set()
        while frontier:
            current, inverted = frontier.pop()
            if (current, inverted) in visited:
                continue
            visited.add((current, inverted))
            if not inverted:
                ports.update(p for i, p in design["nets"].get(current, []) if i == "PIN")
            for inst, pin in sinks[current]:
                flip = passes(inst)
                if flip is not None:
                    out = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
                    if out:
                        frontier.append((out, inverted ^ flip))
                elif not inverted:
                    found.append((inst, pin))
        return found, ports

    inputs = config["SCAN_INPUTS"].split()
    outputs = config["SCAN_OUTPUTS"].split()
    lengths = []
    seen = set()
    for scan_in, scan_out in zip(inputs, outputs):
        net = pin_net.get(scan_in)
        length = 0
        latches = 0
        last = None
        reached = False
        while net is not None:
            found, ports = reach(net)
            step = [t for t in found if t[1] == "SCD"]
            if not step:
                step = [t for t in found if t[1] == "D" and not is_excluded(t[0]) and
                        design["components"][t[0]]["master"].startswith(("sg13g2_dfrbp", "sg13g2_dllrq"))]
            if len(step) != 1:
                reached = scan_out in ports and not step
                break
            inst, _ = step[0]
            if inst in seen:
                break
            seen.add(inst)
            if design["components"][inst]["master"].startswith("sg13g2_dllrq"):
                latches += 1
            else:
                length += 1
                last = inst
            net = pin_net.get((inst, "Q"))
        report.check(reached and length > 0,
                     f"{level}: chain {scan_in} -> {scan_out}: {length} flops, {latches} lockup latches")
        if last is not None:
            report.check("meta" not in last, f"{level}: chain {scan_in} ends on {last}, no synchronizer first stage")
        lengths.append(length)
    chained = len(seen & scan_flops)
    report.check(chained == len(scan_flops), f"{level}: {chained} of {len(scan_flops)} scan flops on chains")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.check(spread <= SCAN_BALANCE, f"{level}: chains balanced within {100 * spread:.1f}%")

    # The scan enable reaches every scan flop through buffers and inverters of fanout 8 or less
    enable_net = pin_net.get(config["SCAN_ENABLE"])
    reached = set()
    worst = 0
    frontier = [(enable_net, 0)] if enable_net else []
    while frontier:
        net, inverted = frontier.pop()
        loads = sinks[net]
        if net != enable_net:
            worst = max(worst, len(loads))
        for inst, pin in loads:
            if pin == "SCE" and not inverted:
                reached.add(inst)
            flip = None if re.match(r"scan_(in|out)_gate_", inst) else passes(inst)
            if flip is not None:
                out = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
                if out:
                    frontier.append((out, inverted ^ flip))
    report.check(reached >= scan_flops and worst <= 8,
                 f"{level}: scan enable tree reaches {len(reached & scan_flops)} of {len(scan_flops)} scan flops, "
                 f"largest buffer fanout {worst}")


def check_read_registers(report, level, design, masters):
    """Every register that an SRAM's DOUT reaches through its test mode mux is plain and at the macro."""
    driver, sinks = {}, defaultdict(list)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            if masters[design["components"][inst]["master"]]["pins"].get(pin) == "OUTPUT":
                driver[(inst, pin)] = net
            else:
                sinks[net].append((inst, pin))
    outputs = defaultdict(list)
    for (inst, pin), net in driver.items():
        outputs[inst].append(net)
    found, worst, plain = 0, 0.0, True
    for name, component in design["components"].items():
        if not component["master"].startswith("RM_IHPSG13"):
            continue
        box = macro_box(component, masters)
        frontier = [(net, 0) for (inst, pin), net in driver.items() if inst == name and "DOUT" in pin]
        while frontier:
            net, depth = frontier.pop()
            for inst, pin in sinks[net]:
                master = design["components"][inst]["master"]
                if master.startswith(("sg13g2_dfrbp", "sg13g2_sdfrbp")):
                    if pin == "D":
                        cell = design["components"][inst]
                        gap = max(box[1] - cell["y"], cell["y"] - box[3], 0.0)
                        worst = max(worst, gap)
                        plain = plain and master.startswith("sg13g2_dfrbp")
                        found += 1
                    continue
                step = 0 if master.startswith("sg13g2_buf") else 1
                if depth + step <= 2 and not master.startswith("RM_IHPSG13"):
                    frontier.extend((out, depth + step) for out in outputs[inst])
    report.check(found > 0 and plain and worst <= READ_REGISTER_REACH,
                 f"{level}: {found} SRAM read registers, {'all' if plain else 'not all'} plain, "
                 f"at most {worst:.1f} um from their macro")


def check_lane(report, design, masters, config):
    core = config["CORE_AREA"].split()
    design["core"] = core
    check_common(report, "lane", design, masters, config)
    core_box = tuple(float(v) for v in core)
    percent, cells, core_area = utilization(design, masters, core_box, [])
    target = float(config["UTILIZATION_TARGET"])
    report.check(abs(percent - target) <= UTILIZATION_TOLERANCE,
                 f"lane: utilization {percent:.1f}% (cells and SRAMs {cells:.0f} um2 over {core_area:.0f} um2)")
    check_macros_face_logic(report, "lane", design, masters, PIN_CHANNEL)
    signal = {n: p for n, p in design["pins"].items() if p.get("use") not in ("POWER", "GROUND")}
    south = all(abs(s[2] - design["die"][1]) < 2.0 for p in signal.values() for s in p["shapes"])
    report.check(south, f"lane: all {len(signal)} signal pins on the south edge")
    clock = config.get("LANE_CLOCK", "clk")
    inputs = [s[1] for n, p in signal.items() if p["direction"] == "INPUT" and n != clock for s in p["shapes"]]
    outputs = [s[1] for n, p in signal.items() if p["direction"] == "OUTPUT" for s in p["shapes"]]
    report.check(inputs and outputs and max(inputs) < min(outputs),
                 "lane: inputs toward the west end, outputs toward the east end")
    supply_layers = {layer for p in design["pins"].values() if p.get("use") in ("POWER", "GROUND")
                     for layer in p.get("layers", ())}
    report.check(supply_layers == {"TopMetal1"}, f"lane: supply pins on {sorted(supply_layers)}")
    upper = [shape for shape in design["special"] if shape[0] in ("TopMetal2", "TopVia2")]
    report.check(not upper, f"lane: no TopMetal2 in the lane ({len(upper)} shapes)")
    scan_chains(report, "lane", design, masters, config)
    check_read_registers(report, "lane", design, masters)


def check_top(report, design, masters, config, limits):
    core = config["CORE_AREA"].split()
    design["core"] = core
    check_common(report, "top", design, masters, config)
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    die_limit = next((goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"), None)
    report.check(die_limit is not None and die_area <= die_limit,
                 f"top: die area {die_area / 1e6:.3f} mm2 against the limit {die_limit / 1e6 if die_limit else 0:.3f} mm2",
                 key="floorplan_die_area")

    # Lanes: rows, orientation, channels and shift
    lanes = {n: c for n, c in design["components"].items() if c["master"] == "acq_lane"}
    report.check(len(lanes) == 4, f"top: {len(lanes)} lanes placed")
    boxes = {n: macro_box(c, masters) for n, c in lanes.items()}
    middle = (die[1] + die[3]) / 2.0
    north = sorted((n for n in lanes if boxes[n][1] > middle), key=lambda n: boxes[n][0])
    south = sorted((n for n in lanes if boxes[n][1] <= middle), key=lambda n: boxes[n][0])
    report.check(len(north) == 2 and len(south) == 2, "top: two lanes above the spine, two below")
    for name in north:
        report.check(lanes[name]["orient"] == "N", f"top: {name} is R0 above the spine")
    for name in south:
        report.check(lanes[name]["orient"] == "FS", f"top: {name} is MX below the spine")
    for row in (north, south):
        if len(row) == 2:
            gap = boxes[row[1]][0] - boxes[row[0]][2]
            report.check(0 <= gap <= LANE_CHANNEL_MAX, f"top: channel between {row[0]} and {row[1]} is {gap:.2f} um")
    if north and south:
        shift = boxes[south[0]][0] - boxes[north[0]][0]
        report.check(shift >= ROW_SHIFT_MIN, f"top: south row shifted east by {shift:.2f} um")
        spine = (die[0], max(boxes[n][3] for n in south), die[2], min(boxes[n][1] for n in north))
        report.check(spine[3] > spine[1], f"top: spine {spine[3] - spine[1]:.2f} um high")
        others = {n: macro_box(c, masters) for n, c in design["components"].items()
                  if c["master"].startswith("RM_IHPSG13")}
        for name in north + south:
            edge = "south" if name in north else "north"
            strip = front_box(boxes[name], edge, 20.0)
            facing = [o for o, box in others.items() if overlaps(strip, box)]
            report.check(not facing, f"top: {name} pins face cell rows, no SRAM back within 20 um")

    # Keep-out: empty on every layer
    size = float(config["KEEPOUT_SIZE"])
    keepout = (die[0], die[1], die[0] + size, die[1] + size)
    inside = [n for n, c in design["components"].items() if c["x"] is not None and
              overlaps(macro_box(c, masters), keepout)]
    report.check(not inside, f"top: keep-out holds no instance ({len(inside)} found"
                 + (f", {inside[0]} first)" if inside else ")"))
    shapes = [s for s in design["special"] if overlaps(s[1], keepout)]
    report.check(not shapes, f"top: keep-out holds no supply wire ({len(shapes)} found)")
    pins = [n for n, p in design["pins"].items() for s in p["shapes"]
            if keepout[0] <= s[1] <= keepout[2] and keepout[1] <= s[2] <= keepout[3]]
    report.check(not pins, f"top: keep-out holds no pin ({len(pins)} found)")
    rows = [r for r in design["rows"] if overlaps((r[0], r[1], r[2], r[1] + 3.78), keepout)]
    report.check(not rows, f"top: keep-out holds no cell row ({len(rows)} found)")
    blocked = {kind for kind, soft, box in design["blockages"] if not soft and
               box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3]}
    layers = {"PLACEMENT", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
              "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
    report.check(layers <= blocked, f"top: keep-out blocked for placement and on every layer "
                 f"(missing {sorted(layers - blocked)})")

    # Pin sides of each port family
    for family, edge in (("WEST_PORTS", "west"), ("EAST_PORTS", "east"), ("SOUTH_PORTS", "south")):
        patterns = config[family].split()
        names = [n for n in design["pins"] if any(re.fullmatch(p.replace("*", ".*"), n) for p in patterns)]
        wrong = []
        for name in names:
            for _, x, y in design["pins"][name]["shapes"]:
                on_edge = {"west": abs(x - die[0]) < 2.0, "east": abs(x - die[2]) < 2.0,
                           "south": abs(y - die[1]) < 2.0}[edge]
                if edge in ("west", "east") and north and south:
                    on_edge = on_edge and spine[1] <= y <= spine[3]
                if edge == "south":
                    on_edge = on_edge and x > keepout[2]
                if not on_edge:
                    wrong.append(name)
        report.check(names and not wrong, f"top: {len(names)} {config[family]} pins on the {edge} edge"
                     + (" at spine height" if edge != "south" else " outside the keep-out")
                     + (f", {wrong[0]} misplaced" if wrong else ""))

    # Utilization of the top's own region
    core_box = tuple(float(v) for v in core)
    excluded = [boxes[n] for n in lanes] + [(keepout[0], keepout[1], keepout[2], keepout[3])]
    if len(north) == 2 and len(south) == 2:
        excluded += [(boxes[north[0]][2], boxes[north[0]][1], boxes[north[1]][0], boxes[north[0]][3]),
                     (boxes[south[0]][2], boxes[south[0]][1], boxes[south[1]][0], boxes[south[0]][3])]
    clipped = [(max(b[0], core_box[0]), max(b[1], core_box[1]), min(b[2], core_box[2]), min(b[3], core_box[3]))
               for b in excluded]
    percent, cells, region = utilization(design, masters, core_box, clipped)
    target = float(config["UTILIZATION_TARGET"])
    report.check(abs(percent - target) <= UTILIZATION_TOLERANCE,
                 f"top: utilization of its own region {percent:.1f}% ({cells:.0f} um2 over {region:.0f} um2)",
                 key="floorplan_top_utilization")
    check_macros_face_logic(report, "top", design, masters, PIN_CHANNEL)
    scan_chains(report, "top", design, masters, config)
    check_read_registers(report, "top", design, masters)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", help="placed lane DEF")
    parser.add_argument("--top", help="placed top DEF")
    parser.add_argument("--lane-config", nargs="+", default=[])
    parser.add_argument("--top-config", nargs="+", default=[])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", default="signoff/acq_top.limits.toml")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    report = Report(pending)
    masters = read_lef(args.lef)
    if args.lane:
        print(f"reading {args.lane}")
        check_lane(report, read_def(args.lane), masters, read_config(args.lane_config))
    if args.top:
        print(f"reading {args.top}")
        limits = tomllib.loads(Path(args.limits).read_text())
        check_top(report, read_def(args.top), masters, read_config(args.top_config), limits)
    if not args.lane and not args.top:
        report.check(False, "no DEF given")
    for key in sorted(set(pending) - report.listed_misses):
        if key.startswith("floorplan_") and args.lane and args.top:
            report.check(False, f"pending row {key} lists nothing that fails; remove it")
    print(f"{report.misses} misses, {len(report.listed_misses)} listed as open")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
