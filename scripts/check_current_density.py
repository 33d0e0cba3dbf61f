#!/usr/bin/env python3
"""Supply strap and via current at 1.25 times peak power."""

import argparse
import csv
import hashlib
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_floorplan import Report, read_pending
from power_run import PEAK_MARGIN, check_solver_power, find_def, load_report, supply_nets

LIMIT_SHARE = 0.5
BIN_UM = 10.0
ON_SHAPE_UM = 0.01
# The solver puts one node of a via resistor on the via's metal and the other on
# the nearest node of the wire, which can lie several microns along a wide strap.
VIA_REACH_UM = 10.0


def number(word):
    try:
        float(word)
        return True
    except ValueError:
        return False


def read_tech(path):
    """Layer stack, DC current limits and the LEF's own vias."""
    stack, kinds, limits, vias = [], {}, {}, {}
    block = kind = via_layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0].upper()
        if block is None:
            # Blocks open with a keyword and a name, in any case (the kit writes "Via")
            if keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block, kind = words[0], keyword
            elif keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
                block, kind = words[1], keyword
                if kind == "LAYER":
                    stack.append(block)
                elif kind == "VIA":
                    vias[block] = {"rects": []}
            continue
        if keyword == "END" and len(words) == 2 and words[1] == block:
            block = None
        elif kind == "LAYER" and keyword == "TYPE":
            kinds[block] = words[1]
        elif kind == "LAYER" and keyword == "DCCURRENTDENSITY":
            if words[1] != "AVERAGE" or len(words) != 3 or not number(words[2]):
                raise ValueError(f"DCCURRENTDENSITY of {block} is not a single average: {line.strip()}")
            limits[block] = float(words[2])
        elif kind == "VIA" and keyword == "LAYER":
            via_layer = words[1]
        elif kind == "VIA" and keyword == "RECT":
            vias[block]["rects"].append((via_layer, *map(float, words[1:5])))
    stack = [name for name in stack if kinds.get(name) in ("ROUTING", "CUT")]
    for via in vias.values():
        cuts = [r for r in via["rects"] if kinds.get(r[0]) == "CUT"]
        via["cut"] = cuts[0][0] if cuts else None
        via["cuts"] = len(cuts)
        via["metal"] = [r for r in via["rects"] if kinds.get(r[0]) == "ROUTING"]
    return stack, kinds, limits, vias


def read_masters(paths):
    """Supply pin shapes of every cell and macro."""
    masters = {}
    for path in paths:
        name = pin = layer = None
        supply = False
        for line in Path(path).read_text().splitlines():
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": defaultdict(list)}
            elif name and pin is None and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin, supply, layer = words[1], False, None
            elif pin and words[0] == "USE":
                supply = words[1] in ("POWER", "GROUND")
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and supply and words[0] == "RECT":
                masters[name]["pins"][pin].append((layer, *map(float, words[1:5])))
            elif pin and supply and words[0] in ("POLYGON", "VIA"):
                raise ValueError(f"{path}: {name} {pin} has a {words[0]}, which is not read")
            elif pin and words == ["END", pin]:
                pin = None
    return masters


def place(rect, x, y, orient, size):
    """Move a rectangle of a master to its place in the design."""
    width, height = size
    corners = [(rect[0], rect[1]), (rect[2], rect[3])]
    turned = []
    for px, py in corners:
        px, py = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py),
                  "FS": (px, height - py), "W": (height - py, px), "E": (py, width - px),
                  "FW": (py, px), "FE": (height - py, width - px)}[orient]
        turned.append((px + x, py + y))
    return (min(turned[0][0], turned[1][0]), min(turned[0][1], turned[1][1]),
            max(turned[0][0], turned[1][0]), max(turned[0][1], turned[1][1]))


def via_from_rule(text, dbu):
    """Cut count and metal of a DEF via generated from a rule."""
    fields = dict(re.findall(r"\+ (\w+) ([^+;]*)", text))
    if "PATTERN" in fields:
        raise ValueError("a via with a cut PATTERN is not read")
    cut_w, cut_h = (float(v) / dbu for v in fields["CUTSIZE"].split())
    bottom, cut, top = fields["LAYERS"].split()
    space_x, space_y = (float(v) / dbu for v in fields["CUTSPACING"].split())
    enclosure = [float(v) / dbu for v in fields["ENCLOSURE"].split()]
    rows, cols = (int(v) for v in fields["ROWCOL"].split()) if "ROWCOL" in fields else (1, 1)
    origin = [float(v) / dbu for v in fields.get("ORIGIN", "0 0").split()]
    offset = [float(v) / dbu for v in fields.get("OFFSET", "0 0 0 0").split()]
    half_w = (cols * cut_w + (cols - 1) * space_x) / 2
    half_h = (rows * cut_h + (rows - 1) * space_y) / 2
    metal = []
    for layer, ex, ey, dx, dy in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                  (top, enclosure[2], enclosure[3], offset[2], offset[3])):
        cx, cy = origin[0] + dx, origin[1] + dy
        metal.append((layer, cx - half_w - ex, cy - half_h - ey, cx + half_w + ex, cy + half_h + ey))
    return {"cut": cut, "cuts": rows * cols, "metal": metal}


def read_def(path, tech_vias):
    text = Path(path).read_text()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = dict(tech_vias)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        if "+ VIARULE" in rest:
            vias[name] = via_from_rule(rest, dbu)
            continue
        rects = [(layer, *(float(v) / dbu for v in box))
                 for layer, *box in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)]
        if not rects or "POLYGON" in rest:
            raise ValueError(f"DEF via {name} is not read")
        vias[name] = {"rects": rects, "unresolved": True}

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                             section):
        name, master, x, y, orient = match.groups()
        components[name] = (master, float(x) / dbu, float(y) / dbu, orient)

    pins = defaultdict(list)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        net = re.search(r"\+ NET (\S+)", entry)
        if not net or "+ SPECIAL" not in entry:
            continue
        for port in re.split(r"\+ PORT", entry):
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if not placed:
                    raise ValueError(f"supply pin shape of {net.group(1)} has no place")
                box = [float(v) / dbu for v in box]
                x, y, orient = float(placed.group(1)) / dbu, float(placed.group(2)) / dbu, placed.group(3)
                if orient != "N":
                    raise ValueError(f"supply pin of {net.group(1)} in orientation {orient} is not read")
                pins[net.group(1)].append((layer, box[0] + x, box[1] + y, box[2] + x, box[3] + y))

    nets = {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head, _, body = rest.partition("+ ROUTED")
        nets[name] = {"terms": re.findall(r"\( (\S+) (\S+) \)", head), "use": re.search(r"\+ USE (\w+)", head),
                      "body": "+ ROUTED" + body if body else ""}
    return {"dbu": dbu, "vias": vias, "components": components, "pins": pins, "nets": nets,
            "sha": hashlib.sha256(text.encode()).hexdigest()}


class Shapes:
    """Rectangles and vias of one supply net, binned for point queries."""

    def __init__(self):
        self.rects = []
        self.vias = []
        self.rect_bins = defaultdict(list)
        self.via_bins = defaultdict(list)
        self.unread = Counter()

    @staticmethod
    def bins(box, grow=0.0):
        for bx in range(math.floor((box[0] - grow) / BIN_UM), math.floor((box[2] + grow) / BIN_UM) + 1):
            for by in range(math.floor((box[1] - grow) / BIN_UM), math.floor((box[3] + grow) / BIN_UM) + 1):
                yield bx, by

    def add_rect(self, layer, box, kind):
        index = len(self.rects)
        self.rects.append((layer, box, kind))
        for key in self.bins(box):
            self.rect_bins[(layer, *key)].append(index)

    def add_via(self, name, via, x, y):
        if via.get("unresolved") or via.get("cut") is None:
            self.unread[f"via {name} has no cut layer that can be read"] += 1
            return
        metal = [(layer, (x0 + x, y0 + y, x1 + x, y1 + y)) for layer, x0, y0, x1, y1 in via["metal"]]
        for layer, box in metal:
            self.add_rect(layer, box, f"metal of {name}")
        box = (min(b[0] for _, b in metal), min(b[1] for _, b in metal),
               max(b[2] for _, b in metal), max(b[3] for _, b in metal))
        index = len(self.vias)
        self.vias.append({"name": name, "cut": via["cut"], "cuts": via["cuts"], "x": x, "y": y, "box": box,
                          "metal": dict(metal), "nodes": (defaultdict(float), defaultdict(float))})
        for key in self.bins(box, VIA_REACH_UM):
            self.via_bins[(via["cut"], *key)].append(index)

    def rects_near(self, layer, x, y):
        return self.rect_bins.get((layer, math.floor(x / BIN_UM), math.floor(y / BIN_UM)), ())

    def rects_at(self, layer, x, y):
        return [i for i in self.rects_near(layer, x, y) if distance(self.rects[i][1], x, y) <= ON_SHAPE_UM]

    def joins(self, layer, x, y, box):
        """Whether a point lies on a shape of this net that touches the given box on its layer."""
        return any(touching(self.rects[i][1], box) for i in self.rects_at(layer, x, y))

    def vias_near(self, cut, x, y):
        key = (cut, math.floor(x / BIN_UM), math.floor(y / BIN_UM))
        return self.via_bins.get(key, ())


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def crosses(box, xa, ya, xb, yb):
    """Whether a segment meets a rectangle (Liang-Barsky clipping)."""
    low, high = 0.0, 1.0
    for start, step, lower, upper in ((xa, xb - xa, box[0], box[2]), (ya, yb - ya, box[1], box[3])):
        if step == 0:
            if not lower - ON_SHAPE_UM <= start <= upper + ON_SHAPE_UM:
                return False
            continue
        t0, t1 = sorted(((lower - ON_SHAPE_UM - start) / step, (upper + ON_SHAPE_UM - start) / step))
        low, high = max(low, t0), min(high, t1)
    return low <= high


def width_of(box):
    return min(box[2] - box[0], box[3] - box[1])


def build_shapes(net, design, masters):
    shapes = Shapes()
    dbu = design["dbu"]
    entry = design["nets"][net]

    # Special wires and vias
    for statement in re.split(r"\+ ROUTED|\bNEW\b", entry["body"])[1:]:
        words = statement.split()
        layer, width = words[0], float(words[1]) / dbu
        points, position = [], 2
        last = None
        while position < len(words):
            word = words[position]
            if word == "(":
                x, y = words[position + 1], words[position + 2]
                x = last[0] if x == "*" else float(x) / dbu
                y = last[1] if y == "*" else float(y) / dbu
                if words[position + 3] != ")":
                    shapes.unread["a special wire point with an extension"] += 1
                    break
                last = (x, y)
                points.append(last)
                position += 4
            elif word == "+" and words[position + 1] in ("SHAPE", "STYLE", "MASK"):
                position += 3
            elif word in design["vias"] and last:
                shapes.add_via(word, design["vias"][word], *last)
                position += 1
            else:
                shapes.unread[f"special wiring word {word}"] += 1
                break
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            half = width / 2
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            elif x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                shapes.unread["a diagonal special wire"] += 1
                continue
            kind = "follow-pin" if "FOLLOWPIN" in statement else "strap"
            shapes.add_rect(layer, box, kind)

    # Block pins of the net
    for layer, *box in design["pins"].get(net, []):
        shapes.add_rect(layer, tuple(box), "block pin")

    # Supply pins of every instance on the net
    pin_names = {pin for inst, pin in entry["terms"] if inst == "*"}
    named = defaultdict(set)
    for inst, pin in entry["terms"]:
        if inst not in ("*", "PIN"):
            named[inst].add(pin)
    for inst, (master, x, y, orient) in design["components"].items():
        cell = masters.get(master)
        if cell is None:
            shapes.unread[f"master {master} has no LEF"] += 1
            continue
        for pin, rects in cell["pins"].items():
            if pin in pin_names or pin in named.get(inst, ()):
                for layer, *rect in rects:
                    shapes.add_rect(layer, place(rect, x, y, orient, cell["size"]), f"pin {pin} of {master}")
    return shapes


def cut_between(stack, kinds, lower, upper):
    if lower not in stack or upper not in stack:
        return None
    a, b = sorted((stack.index(lower), stack.index(upper)))
    if b - a == 2 and kinds[stack[a + 1]] == "CUT":
        return stack[a + 1]
    return None


def judge_net(net, path, shapes, stack, kinds, limits, findings):
    """Match every segment of the solver's current file to a shape and rate it."""
    unmatched = Counter()
    examples = {}
    segments = 0
    beside = 0

    def miss(reason, row):
        unmatched[reason] += 1
        examples.setdefault(reason, f"{row[0]} ({row[1]}, {row[2]}) to {row[3]} ({row[4]}, {row[5]})")
    with path.open() as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            raise ValueError(f"{path} is not a current file of the solver")
        for row in rows:
            segments += 1
            layer_a, layer_b = row[0], row[3]
            xa, ya, xb, yb, amps = float(row[1]), float(row[2]), float(row[4]), float(row[5]), abs(float(row[6]))
            amps *= PEAK_MARGIN
            if layer_a == layer_b:
                # Rate against the widest shape that the segment touches, because the solver
                # chains rail nodes through the nodes of cell pin fingers that overlap the rail.
                on_a = shapes.rects_at(layer_a, xa, ya)
                on_b = shapes.rects_at(layer_b, xb, yb)
                joined = {i for i in on_a for j in on_b if touching(shapes.rects[i][1], shapes.rects[j][1])}
                joined |= {j for j in on_b for i in on_a if touching(shapes.rects[i][1], shapes.rects[j][1])}
                if not joined:
                    miss(f"no shape of {net} on {layer_a} joins both ends", row)
                    continue
                crossed = {i for point in ((xa, ya), ((xa + xb) / 2, (ya + yb) / 2), (xb, yb))
                           for i in shapes.rects_near(layer_a, *point)
                           if crosses(shapes.rects[i][1], xa, ya, xb, yb)}
                index = max(joined | crossed, key=lambda i: width_of(shapes.rects[i][1]))
                width = width_of(shapes.rects[index][1])
                limit = limits.get(layer_a)
                if limit is None:
                    miss(f"{layer_a} has no DC limit in the technology LEF", row)
                    continue
                ratio = amps * 1000.0 / width / limit
                findings["straps"][layer_a].append((ratio, amps, width, (xa + xb) / 2, (ya + yb) / 2,
                                                    shapes.rects[index][2], net))
                continue
            cut = cut_between(stack, kinds, layer_a, layer_b)
            if cut is None:
                miss(f"a via from {layer_a} to {layer_b} spans no single cut layer", row)
                continue
            candidates = set(shapes.vias_near(cut, xa, ya)) | set(shapes.vias_near(cut, xb, yb))
            best = None
            for index in candidates:
                box = shapes.vias[index]["box"]
                near, far = sorted((distance(box, xa, ya), distance(box, xb, yb)))
                if near <= ON_SHAPE_UM and far <= VIA_REACH_UM and (best is None or near + far < best[0]):
                    best = (near + far, index)
            # Where the solver has no node on a via array's own metal (seen on Via4 and TopVia1 arrays of
            # the SRAMs' Metal5 grid), both ends of the via's resistor lie beside it. Such a segment
            # is the via's when each end lies on a shape that touches the via's metal on that layer.
            if best is None:
                for index in candidates:
                    via = shapes.vias[index]
                    box_a, box_b = via["metal"].get(layer_a), via["metal"].get(layer_b)
                    if box_a is None or box_b is None:
                        continue
                    reach = distance(box_a, xa, ya) + distance(box_b, xb, yb)
                    if reach <= VIA_REACH_UM and (best is None or reach < best[0]) and \
                            shapes.joins(layer_a, xa, ya, box_a) and shapes.joins(layer_b, xb, yb, box_b):
                        best = (reach, index)
                beside += best is not None
            if best is None:
                miss(f"no {cut} via of {net} within {VIA_REACH_UM} um of both ends", row)
                continue
            via = shapes.vias[best[1]]
            lower = (layer_a, xa, ya) if stack.index(layer_a) < stack.index(layer_b) else (layer_b, xb, yb)
            upper = (layer_b, xb, yb) if lower[0] == layer_a else (layer_a, xa, ya)
            via["nodes"][0][lower[1:]] += amps
            via["nodes"][1][upper[1:]] += amps
    return segments, unmatched, examples, beside


def touching(a, b):
    return a[0] <= b[2] + ON_SHAPE_UM and b[0] <= a[2] + ON_SHAPE_UM and \
        a[1] <= b[3] + ON_SHAPE_UM and b[1] <= a[3] + ON_SHAPE_UM


def rate_vias(shapes, limits, net, findings):
    """Share each via's cuts evenly among the solver's nodes on its finer side."""
    for via in shapes.vias:
        nodes = max(via["nodes"], key=len)
        if not nodes:
            continue
        total = sum(via["nodes"][0].values())
        groups = min(len(nodes), via["cuts"])
        local = max(nodes.values()) / (via["cuts"] / groups)
        limit = limits.get(via["cut"])
        if limit is None:
            findings["unrated"][f"{via['cut']} has no DC limit in the technology LEF"] += 1
            continue
        findings["vias"][via["cut"]].append((local * 1000.0 / limit, local, total, via["cuts"], via["x"], via["y"],
                                             via["name"], net))


def self_test():
    """Match via segments beside a drawn TopVia1 array: only ends on shapes that touch it may count."""
    import tempfile
    stack = ["Metal5", "TopVia1", "TopMetal1"]
    kinds = {"Metal5": "ROUTING", "TopVia1": "CUT", "TopMetal1": "ROUTING"}
    limits = {"Metal5": 2.0, "TopVia1": 1.4, "TopMetal1": 15.0}
    shapes = Shapes()
    shapes.add_rect("Metal5", (0.0, -1.5, 100.0, 1.5), "strap")
    shapes.add_rect("TopMetal1", (45.0, -50.0, 55.0, 50.0), "strap")
    shapes.add_via("via56", {"cut": "TopVia1", "cuts": 33, "metal": [("Metal5", -4.5, -1.5, 4.5, 1.5),
                                                                       ("TopMetal1", -5.0, -1.5, 5.0, 1.5)]}, 50.0, 0.0)
    rows = ["Metal5,44.3450,0.0000,TopMetal1,50.0000,-2.9200,1.0e-04",
            "Metal5,44.3450,4.0000,TopMetal1,50.0000,-2.9200,1.0e-04",
            "Metal5,80.0000,0.0000,TopMetal1,50.0000,-20.0000,1.0e-04"]
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "VDD.current.csv"
        path.write_text("Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,"
                        "Node1 Y location,Current\n" + "\n".join(rows) + "\n")
        findings = {"straps": defaultdict(list), "vias": defaultdict(list), "unrated": Counter()}
        segments, unmatched, _, beside = judge_net("VDD", path, shapes, stack, kinds, limits, findings)
    missing = sum(unmatched.values())
    ok = (segments, beside, missing) == (3, 1, 2)
    print(f"current density self-test: {'passed' if ok else 'FAILED'} ({segments} segments, {beside} matched "
          f"beside the via, {missing} unmatched; expected 3, 1 and 2)")
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder of one level")
    parser.add_argument("--def", dest="def_file", help="final DEF; default: the one that the run read")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="cell, macro and block LEFs")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--config-dir", default="signoff", help="sign-off configurations, one a level")
    parser.add_argument("--level-runs", nargs="*", default=[], help="sign-off runs of the levels below")
    parser.add_argument("--summary", help="JSON file for the power reports")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    report = Report(pending)
    run = Path(args.run)
    try:
        data = load_report(run)
    except (OSError, ValueError) as error:
        report.check(False, f"{run}: no readable report.json ({error})")
        return 1
    name = data.get("name", run.name)
    key = f"em_{name}"
    summary = {"name": name, "run": str(run), "peak_margin": PEAK_MARGIN, "limit_share": LIMIT_SHARE,
               "nets": {}, "straps": {}, "vias": {}, "misses": []}

    def check(ok, text):
        report.check(ok, f"{name}: {text}", key)
        if not ok:
            summary["misses"].append(text)

    # Limits of the technology LEF
    try:
        stack, kinds, limits, tech_vias = read_tech(args.tech_lef)
    except (OSError, ValueError) as error:
        check(False, f"the technology LEF cannot be read ({error})")
        return 1
    summary["limits"] = limits
    print(f"{name}: DC limits of the technology LEF, in mA/um for metal and mA per cut:")
    print("  " + ", ".join(f"{layer} {limits[layer]:g}" for layer in stack if layer in limits))
    print(f"{name}: currents at {PEAK_MARGIN} x the run's power, held to {100 * LIMIT_SHARE:.0f}% of the limit")

    # Power of the levels below
    block_runs = {}
    for folder in args.level_runs:
        try:
            other = load_report(folder)
        except (OSError, ValueError) as error:
            check(False, f"{folder}: no readable report.json ({error})")
            continue
        block_runs[other.get("name", Path(folder).name)] = other.get("figures", {}).get("power_mw")
    check_solver_power(check, data, run, args.config_dir, block_runs)

    # Layout that the run read
    def_file, expected = find_def(data, run, args.def_file)
    if def_file is None or not def_file.is_file():
        check(False, f"the run's DEF ({def_file}) cannot be found")
        return 1
    print(f"{name}: reading {def_file}")
    try:
        design = read_def(def_file, tech_vias)
        masters = read_masters(args.lef)
    except (OSError, ValueError, AttributeError) as error:
        check(False, f"the DEF or a LEF cannot be read ({error})")
        return 1
    check(expected == design["sha"], f"{def_file} is the layout that the run read")

    # Segments of each supply net
    findings = {"straps": defaultdict(list), "vias": defaultdict(list), "unrated": Counter()}
    nets = supply_nets(data)
    check(bool(nets), f"the run analysed {len(nets)} supply nets")
    for net in nets:
        path = run / "ir" / f"{net}.current.csv"
        if net not in design["nets"] or not path.is_file():
            check(False, f"{net}: no special wiring in the DEF or no {path.name}")
            continue
        shapes = build_shapes(net, design, masters)
        print(f"{name}: {net}: {len(shapes.rects)} shapes and {len(shapes.vias)} vias in the DEF")
        for reason, count in shapes.unread.items():
            check(False, f"{net}: {count} shapes not read ({reason})")
        segments, unmatched, examples, beside = judge_net(net, path, shapes, stack, kinds, limits, findings)
        rate_vias(shapes, limits, net, findings)
        missing = sum(unmatched.values())
        check(segments > 0 and not missing, f"{net}: {segments - missing} of {segments} segments "
              f"of {path.name} matched to shapes of the DEF")
        print(f"      {beside} via segments matched with both ends beside the via's metal")
        for reason, count in unmatched.most_common():
            print(f"      {count} unmatched: {reason}, first {examples[reason]}")
        summary["nets"][net] = {"segments": segments, "unmatched": missing, "beside": beside,
                                "reasons": dict(unmatched)}
    for reason, count in findings["unrated"].items():
        check(False, f"{count} vias unrated ({reason})")

    # Straps by layer
    worst_strap = worst_via = None
    for layer in stack:
        rows = findings["straps"].get(layer)
        if not rows:
            continue
        over = sum(1 for row in rows if row[0] > LIMIT_SHARE)
        worst = max(rows)
        worst_strap = max(worst_strap or worst, worst)
        summary["straps"][layer] = {"segments": len(rows), "over": over, "share": worst[0], "ma": 1000 * worst[1],
                                    "width_um": worst[2], "x": worst[3], "y": worst[4], "shape": worst[5],
                                    "net": worst[6]}
        check(over == 0, f"{layer}: {over} of {len(rows)} segments over {100 * LIMIT_SHARE:.0f}%, worst "
              f"{1000 * worst[1]:.3f} mA over {worst[2]:.2f} um ({100 * worst[0]:.1f}% of "
              f"{limits[layer]:g} mA/um) on {worst[6]} ({worst[3]:.2f}, {worst[4]:.2f}), {worst[5]}")

    # Vias by cut layer
    for layer in stack:
        rows = findings["vias"].get(layer)
        if not rows:
            continue
        over = sum(1 for row in rows if row[0] > LIMIT_SHARE)
        worst = max(rows)
        worst_via = max(worst_via or worst, worst)
        summary["vias"][layer] = {"vias": len(rows), "over": over, "share": worst[0],
                                  "ma_per_cut": 1000 * worst[1], "ma": 1000 * worst[2], "cuts": worst[3], "x": worst[4], "y": worst[5],
                                  "via": worst[6], "net": worst[7]}
        check(over == 0, f"{layer}: {over} of {len(rows)} vias over {100 * LIMIT_SHARE:.0f}%, worst "
              f"{1000 * worst[1]:.4f} mA a cut ({100 * worst[0]:.1f}% of {limits[layer]:g} mA), "
              f"{1000 * worst[2]:.3f} mA over {worst[3]} cuts, {worst[6]} of {worst[7]} at "
              f"({worst[4]:.2f}, {worst[5]:.2f})")

    if worst_strap:
        print(f"{name}: worst strap {100 * worst_strap[0]:.1f}% of its limit, {worst_strap[6]} "
              f"at ({worst_strap[3]:.2f}, {worst_strap[4]:.2f})")
    if worst_via:
        print(f"{name}: worst via {100 * worst_via[0]:.1f}% of its limit, {worst_via[6]} of {worst_via[7]} "
              f"at ({worst_via[4]:.2f}, {worst_via[5]:.2f})")
    check(worst_strap is not None and worst_via is not None, "straps and vias were rated")
    if key in pending and key not in report.listed_misses:
        report.check(False, f"pending row {key} lists nothing that fails; remove it")
    print(f"current density: {report.misses} misses, {len(report.listed_misses)} listed as open")
    if args.summary:
        summary.update(misses_counted=report.misses, open=sorted(report.listed_misses))
        Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(self_test() if sys.argv[1:] == ["--self-test"] else main())
