#!/usr/bin/env python3
# Antenna markers on the stricter deck

import argparse
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as kdb
import klayout.rdb as rdb

# Ratio that each rule compares, by the layer it names
METAL_RATIOS = {
    "Metal1": "m1_ratio", "Metal2": "m2_ratio", "Metal3": "m3_ratio", "Metal4": "m4_ratio",
    "Metal5": "m5_ratio", "TopMetal1": "tm1_ratio", "TopMetal2": "tm2_ratio",
}
VIA_RATIOS = {
    "Via1": "v1_ratio", "Via2": "v2_ratio", "Via3": "v3_ratio", "Via4": "v4_ratio",
    "TopVia1": "tv1_ratio", "TopVia2": "tv2_ratio",
}
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{layer}" for rule in "be" for layer in METAL_RATIOS]
         + [f"Ant.{rule}_{layer}" for rule in "df" for layer in VIA_RATIOS])
STANDING_COLUMNS = ["level", "rule", "x", "y", "ratio", "net", "reason"]
PLACE_TOLERANCE = 2.5
RATIO_TOLERANCE = 0.01


def fail(message):
    print(f"antenna-strict: FAIL {message}")
    sys.exit(1)


def layer_steps(rule):
    match = re.fullmatch(r"Ant\.([bdef])_(\w+)", rule)
    if not match:
        return None, []
    layer = match.group(2)
    table = METAL_RATIOS if match.group(1) in "be" else VIA_RATIOS
    order = list(table)
    if layer not in table:
        return None, []
    steps = [table[name] for name in order[:order.index(layer) + 1]]
    return CUMULATIVE[layer], steps


# Read one report into markers at the top cell
def read_report(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise ValueError(f"no report at {path}")
    text = path.read_text(errors="replace")
    if "<report-database>" not in text or "</report-database>" not in text:
        raise ValueError(f"{path} is not a complete report database")
    database = rdb.ReportDatabase("antenna")
    database.load(str(path))

    categories = {}
    for category in database.each_category():
        categories[category.rdb_id()] = category.name()
        for sub in category.each_sub_category():
            categories[sub.rdb_id()] = f"{category.name()}.{sub.name()}"
    missing = [rule for rule in RULES if rule not in categories.values()]
    if missing:
        raise ValueError(f"{path} lacks the rules {' '.join(missing)}")

    cells = {cell.rdb_id(): cell for cell in database.each_cell()}
    top = database.top_cell_name
    paths = {}

    def to_top(cell_id, depth=0):
        if cell_id in paths:
            return paths[cell_id]
        if depth > 64:
            raise ValueError(f"{path}: reference loop at cell {cells[cell_id].name()}")
        cell = cells[cell_id]
        references = list(cell.each_reference())
        if not references:
            result = [kdb.DCplxTrans()] if (not top or cell.name() == top) else []
        else:
            result = []
            for reference in references:
                for upper in to_top(reference.parent_cell_id, depth + 1):
                    result.append(upper * reference.trans)
        if not result:
            raise ValueError(f"{path}: cell {cell.name()} does not lead to the top cell {top}")
        paths[cell_id] = result
        return result

    markers = []
    for item in database.each_item():
        rule = categories.get(item.category_id())
        if rule is None:
            raise ValueError(f"{path}: item with an unknown category")
        shapes = []
        tags = {}
        for value in item.each_value():
            if value.tag_id:
                name = database.tag_name(value.tag_id)
                if value.is_float():
                    tags[name] = value.float()
                elif value.is_string():
                    try:
                        tags[name] = float(value.string())
                    except ValueError:
                        pass
                continue
            if value.is_polygon():
                shapes.append(value.polygon().bbox())
            elif value.is_box():
                shapes.append(value.box())
            elif value.is_edge_pair():
                shapes.append(value.edge_pair().bbox())
            elif value.is_edge():
                shapes.append(value.edge().bbox())
        if not shapes:
            raise ValueError(f"{path}: {rule} item without a shape")
        box = kdb.DBox()
        for shape in shapes:
            box += shape
        cumulative, steps = layer_steps(rule)
        if cumulative and cumulative in tags:
            ratio, source = tags[cumulative], "report"
        elif steps and all(step in tags for step in steps):
            ratio, source = sum(tags[step] for step in steps), "computed"
        else:
            ratio, source = None, "none"
        # An item in a sub-cell holds for every placement of that cell, while the report names
        # only one placement of it. Its place is given there.
        cell_name = cells[item.cell_id()].name()
        scope = "top" if cell_name == top or not top else f"every {cell_name}"
        for trans in to_top(item.cell_id()):
            centre = (trans * box).center()
            markers.append({"rule": rule, "x": centre.x, "y": centre.y, "ratio": ratio,
                            "source": source, "scope": scope})
    return markers


# Read pin directions, sizes and input pin shapes from LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        in_port = False
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "END" and len(words) == 1 and in_port:
                in_port = False
            elif words[0] == "RECT" and in_port and pin is not None:
                numbers = [float(word) for word in words[1:5]]
                pin["rects"].append(numbers)
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
    return macros


def unescape(name):
    return name.replace("\\", "")


# Read components and the connections of each net from DEF
def read_def(path):
    components = {}
    connections = {}
    net_pins = {}
    units = 1000.0
    section = None
    current = None
    collecting = False
    statement = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                  statement)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[unescape(name)] = (master, int(x) / units, int(y) / units, orient)
                statement = ""
            elif section == "nets":
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    current = unescape(words[1])
                    net_pins[current] = []
                    statement = words[2] if len(words) > 2 else ""
                    collecting = True
                elif current is None:
                    continue
                else:
                    statement = stripped
                if not collecting:
                    continue
                head = statement.split("+")[0].split(";")[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    inst, pin = unescape(inst), unescape(pin)
                    net_pins[current].append((inst, pin))
                    connections[(inst, pin)] = current
                if "+" in statement or ";" in statement:
                    collecting = False
    return {"units": units, "components": components, "connections": connections, "net_pins": net_pins}


ORIENTS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1),
    "W": (0, -1, 1, 0), "E": (0, 1, -1, 0), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


def placed_box(component, macros):
    master, x, y, orient = component
    width, height = macros[master]["size"] if master in macros else (0.0, 0.0)
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def to_local(component, macros, px, py):
    master, x, y, orient = component
    width, height = macros[master]["size"]
    a, b, c, d = ORIENTS[orient]
    corners = [(a * cx + b * cy, c * cx + d * cy) for cx, cy in ((0, 0), (width, 0), (0, height), (width, height))]
    shift_x = x - min(corner[0] for corner in corners)
    shift_y = y - min(corner[1] for corner in corners)
    dx, dy = px - shift_x, py - shift_y
    # Invert the orthogonal matrix by its transpose
    return a * dx + c * dy, b * dx + d * dy


class Level:
    def __init__(self, design, macros, cell_size=20.0):
        self.design = design
        self.macros = macros
        self.cell_size = cell_size
        self.grid = {}
        for name, component in design["components"].items():
            if component[0] not in macros:
                continue
            x0, y0, x1, y1 = placed_box(component, macros)
            for gx in range(int(x0 // cell_size), int(x1 // cell_size) + 1):
                for gy in range(int(y0 // cell_size), int(y1 // cell_size) + 1):
                    self.grid.setdefault((gx, gy), []).append(name)

    def instance_at(self, px, py):
        found = []
        for name in self.grid.get((int(px // self.cell_size), int(py // self.cell_size)), []):
            x0, y0, x1, y1 = placed_box(self.design["components"][name], self.macros)
            if x0 <= px < x1 and y0 <= py < y1:
                found.append(name)
        cells = [name for name in found if self.macros[self.design["components"][name][0]]["size"][0] < 100]
        return (cells or found or [None])[0]

    def driver(self, net):
        for inst, pin in self.design["net_pins"].get(net, []):
            if inst == "PIN":
                continue
            master = self.design["components"].get(inst, ("",))[0]
            if self.macros.get(master, {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                return f"{inst}/{pin}"
        for inst, pin in self.design["net_pins"].get(net, []):
            if inst == "PIN":
                return f"port {pin}"
        return ""

    # Name the cell, input pin and net under a point
    def locate(self, px, py):
        name = self.instance_at(px, py)
        if name is None:
            return {}
        component = self.design["components"][name]
        master = self.macros[component[0]]
        inputs = {pin: data for pin, data in master["pins"].items()
                  if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND")}
        result = {"instance": name, "master": component[0]}
        if not inputs:
            return result
        lx, ly = to_local(component, self.macros, px, py)

        # Take the input whose shape lies nearest across the poly, which runs upright through both
        # gates of an input, and then nearest along it
        def distance(rect):
            return max(rect[0] - lx, 0, lx - rect[2]), max(rect[1] - ly, 0, ly - rect[3])

        pin = min(inputs, key=lambda key: min((distance(rect) for rect in inputs[key]["rects"]), default=(1e9, 1e9)))
        result["pin"] = pin if len(inputs) == 1 else pin + "?"
        net = self.design["connections"].get((name, pin), "")
        result["net"] = net
        result["driver"] = self.driver(net)
        result["local"] = (lx, ly)
        return result


def annotate(markers, level, sub_level):
    for marker in markers:
        found = level.locate(marker["x"], marker["y"]) if level else {}
        if found and sub_level and found["master"] == "acq_lane" and "local" in found:
            inner = sub_level.locate(*found["local"])
            block = found["instance"]
            if inner:
                lane_net = inner.get("net", "")
                ports = [pin for inst, pin in sub_level.design["net_pins"].get(lane_net, []) if inst == "PIN"]
                top_net = level.design["connections"].get((block, ports[0]), "") if ports else ""
                inner_driver = inner.get("driver", "")
                found = {"instance": f"{block}/{inner['instance']}", "master": inner["master"],
                         "pin": inner.get("pin", ""),
                         "driver": f"{block}/{inner_driver}" if inner_driver and not inner_driver.startswith("port")
                         else inner_driver,
                         "net": f"{block}/{lane_net}" + (f" (top net {top_net} at port {ports[0]})" if top_net else "")}
                if top_net:
                    found["driver"] = level.driver(top_net)
        marker.update({key: found.get(key, "") for key in ("instance", "master", "pin", "net", "driver")})


def read_standing(path):
    rows = []
    path = Path(path)
    if not path.is_file():
        fail(f"no table of standing ratios at {path}")
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != STANDING_COLUMNS:
        fail(f"{path}: the first line must name the columns {' '.join(STANDING_COLUMNS)}, tab-separated")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(STANDING_COLUMNS):
            fail(f"{path}: row {number} has {len(fields)} fields")
        row = dict(zip(STANDING_COLUMNS, fields))
        try:
            row["x"], row["y"], row["ratio"] = float(row["x"]), float(row["y"]), float(row["ratio"])
        except ValueError:
            fail(f"{path}: row {number} has a place or ratio that is not a number")
        if not row["reason"].strip():
            fail(f"{path}: row {number} gives no reason")
        rows.append(row)
    return rows


def judge(level_name, markers, standing, ceiling):
    problems = []
    rows = [row for row in standing if row["level"] == level_name]
    for row in rows:
        if not row["rule"].startswith("Ant.b") or row["ratio"] > ceiling:
            problems.append(f"listed {row['rule']} {row['ratio']:.2f} at ({row['x']:.2f}, {row['y']:.2f}) may not "
                            f"stand, only a metal ratio up to {ceiling:g} can")
    used = set()
    for marker in markers:
        marker["status"] = "open"
        for index, row in enumerate(rows):
            if (marker["rule"] in (row["rule"], *[f"{row['rule']}_{layer}" for layer in METAL_RATIOS]) and abs(row["x"] - marker["x"]) <= PLACE_TOLERANCE
                    and abs(row["y"] - marker["y"]) <= PLACE_TOLERANCE):
                used.add(index)
                if marker["ratio"] is not None and marker["ratio"] <= row["ratio"] + RATIO_TOLERANCE:
                    marker["status"] = "stands"
                else:
                    marker["status"] = "over its listed figure"
        if marker["status"] != "stands":
            figure = "no ratio" if marker["ratio"] is None else f"ratio {marker['ratio']:.2f}"
            where = f" {marker['instance']}/{marker['pin']} net {marker['net']}" if marker["instance"] else ""
            problems.append(f"{marker['rule']} {figure} at ({marker['x']:.2f}, {marker['y']:.2f}){where}: "
                            f"{marker['status']}")
    for index, row in enumerate(rows):
        if index not in used:
            problems.append(f"listed {row['rule']} at ({row['x']:.2f}, {row['y']:.2f}) is not in the report")
    return problems


def describe(markers):
    if not markers:
        return "0 markers"
    gates = {(round(marker["x"], 1), round(marker["y"], 1)) for marker in markers}
    rated = [marker for marker in markers if marker["ratio"] is not None]
    text = f"{len(markers)} markers on {len(gates)} gates"
    if rated:
        worst = max(rated, key=lambda marker: marker["ratio"])
        text += (f", worst {worst['rule']} {worst['ratio']:.2f} at ({worst['x']:.2f}, {worst['y']:.2f})"
                 f"{' net ' + worst['net'] if worst['net'] else ''}")
    return text


def run(arguments):
    if arguments.summary:
        Path(arguments.summary).unlink(missing_ok=True)
    standing = read_standing(arguments.standing)
    for path in arguments.lef or []:
        if not Path(path).is_file():
            fail(f"no LEF at {path}")
    macros = read_lef(arguments.lef) if arguments.lef else {}
    designs = {}
    for pair in arguments.def_file or []:
        name, path = pair.split("=", 1)
        if not Path(path).is_file():
            fail(f"{name}: no DEF at {path}")
        print(f"antenna-strict: reading {path}", flush=True)
        designs[name] = Level(read_def(path), macros)

    summary = []
    table = []
    failed = False
    for pair in arguments.level:
        name, path = pair.split("=", 1)
        print(f"antenna-strict: reading {path}", flush=True)
        try:
            markers = read_report(path)
        except Exception as error:
            summary.append(f"{name}: FAIL report unreadable ({error})")
            failed = True
            continue
        annotate(markers, designs.get(name), designs.get("acq_lane") if name != "acq_lane" else None)
        if arguments.list_only:
            for marker in markers:
                marker["status"] = "listed"
            problems = []
        else:
            problems = judge(name, markers, standing, arguments.ceiling)
        seconds = Path(path).with_suffix(".seconds")
        took = f", run {seconds.read_text().strip()} s" if seconds.is_file() else ""
        for marker in markers:
            ratio = "" if marker["ratio"] is None else f"{marker['ratio']:.2f}"
            table.append([name, marker["rule"], ratio, marker["source"], f"{marker['x']:.2f}", f"{marker['y']:.2f}",
                          marker["scope"], marker["instance"], marker["master"], marker["pin"], marker["net"],
                          marker["driver"], marker["status"]])
        for problem in problems:
            print(f"antenna-strict: {name}: {problem}")
        standing_count = sum(marker["status"] == "stands" for marker in markers)
        if arguments.list_only:
            summary.append(f"{name}: LISTED {describe(markers)}{took}")
        elif problems:
            failed = True
            summary.append(f"{name}: FAIL {describe(markers)}, {standing_count} standing, {len(problems)} open{took}")
        else:
            summary.append(f"{name}: PASS {describe(markers)}, {standing_count} standing{took}")

    if arguments.markers:
        with open(arguments.markers, "w") as handle:
            handle.write("\t".join(["level", "rule", "ratio", "ratio_from", "x", "y", "scope", "instance", "master",
                                    "pin", "net", "driver", "status"]) + "\n")
            for row in table:
                handle.write("\t".join(row) + "\n")
    for line in summary:
        print(f"antenna-strict: {line}")
    if arguments.summary:
        Path(arguments.summary).write_text("\n".join(summary) + "\n")
    return 1 if failed else 0


# Feed the check reports that must fail
def self_test(arguments):
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        database = rdb.ReportDatabase("antenna")
        database.top_cell_name = "acq_top"
        top = database.create_cell("acq_top")
        lane = database.create_cell("acq_lane")
        lane.add_reference(rdb.RdbReference(kdb.DCplxTrans(1, 0, True, 420.0, 1395.66), top.rdb_id()))
        metal = {rule: database.create_category(rule) for rule in RULES}["Ant.b_Metal3"]
        item = database.create_item(lane.rdb_id(), metal.rdb_id())
        item.add_value(kdb.DPolygon(kdb.DBox(100.0, 10.0, 100.13, 10.5)))
        ceiling = arguments.ceiling
        for tag, value in (("m1_ratio", 1.5), ("m2_ratio", 20.0), ("m3_ratio", ceiling - 30.0)):
            tagged = rdb.RdbItemValue(value)
            tagged.tag_id = database.user_tag_id(tag)
            item.add_value(tagged)
        good = folder / "marker.lyrdb"
        database.save(str(good))

        clean = rdb.ReportDatabase("antenna")
        clean.top_cell_name = "acq_top"
        clean.create_cell("acq_top")
        for rule in RULES:
            clean.create_category(rule)
        empty = folder / "clean.lyrdb"
        clean.save(str(empty))

        truncated = folder / "truncated.lyrdb"
        truncated.write_text(good.read_text()[:len(good.read_text()) // 2])
        foreign = folder / "foreign.lyrdb"
        foreign.write_text(good.read_text().replace("Ant.", "M1."))
        short = folder / "short.lyrdb"
        short.write_text(empty.read_text().replace("<name>Ant.b_TopMetal2</name>", "<name>Ant.x</name>"))

        tables = {}
        for name, rule, figure in (("none", "", None), ("stands", "Ant.b_Metal3", ceiling - 8.0),
                                   ("family", "Ant.b", ceiling - 8.0), ("low", "Ant.b_Metal3", ceiling - 15.0),
                                   ("high", "Ant.b_Metal3", ceiling + 10.0)):
            rows = "\t".join(STANDING_COLUMNS) + "\n"
            if figure is not None:
                rows += f"acq_top\t{rule}\t520.07\t1385.41\t{figure:.2f}\tnet\tfor the self-test\n"
            tables[name] = folder / f"{name}.tsv"
            tables[name].write_text(rows)

        cases = [
            ("marker not listed", good, "none", 1),
            ("marker listed with its figure", good, "stands", 0),
            ("marker listed with its figure for every metal", good, "family", 0),
            ("marker over its listed figure", good, "low", 1),
            ("listed figure over the ceiling", good, "high", 1),
            ("listed row with no marker", empty, "stands", 1),
            ("missing report", folder / "none.lyrdb", "none", 1),
            ("truncated report", truncated, "none", 1),
            ("report of other rules", foreign, "none", 1),
            ("report without one rule", short, "none", 1),
            ("clean report", empty, "none", 0),
        ]
        passed = failures = 0
        for title, report, table, expected in cases:
            print(f"antenna-strict self-test: {title}", flush=True)
            options = argparse.Namespace(level=[f"acq_top={report}"], standing=str(tables[table]),
                                         ceiling=arguments.ceiling, lef=[], def_file=[], summary=None, markers=None,
                                         list_only=False)
            try:
                code = run(options)
            except SystemExit as exit_code:
                code = exit_code.code
            outcome = "failed" if code else "passed"
            if bool(code) != bool(expected):
                failures += 1
                print(f"antenna-strict self-test: {title} {outcome}, which is wrong")
            else:
                passed += 1
                print(f"antenna-strict self-test: {title} {outcome}, as it must")

        # Check the figure and place taken from a tagged report
        marker = read_report(good)[0]
        if (abs(marker["ratio"] - (ceiling - 8.5)) > 1e-6 or marker["source"] != "computed"
                or abs(marker["x"] - 520.065) > 1e-3 or abs(marker["y"] - 1385.41) > 1e-3):
            failures += 1
            print(f"antenna-strict self-test: marker read as {marker}, which is wrong")
        else:
            passed += 1
            print(f"antenna-strict self-test: ratio {ceiling - 8.5:.2f} at (520.07, 1385.41) read back")
    print(f"antenna-strict self-test: {passed} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Judge the stricter antenna deck's reports")
    parser.add_argument("--level", action="append", default=[], help="NAME=REPORT.lyrdb")
    parser.add_argument("--def", dest="def_file", action="append", help="NAME=LAYOUT.def, to name cells and nets")
    parser.add_argument("--lef", action="append", help="LEF files of the cells, macros and lane")
    parser.add_argument("--standing", required=True, help="table of ratios that stand")
    parser.add_argument("--ceiling", type=float, required=True, help="highest metal ratio that may stand")
    parser.add_argument("--summary", help="one line per level")
    parser.add_argument("--markers", help="every marker, tab-separated")
    parser.add_argument("--list-only", action="store_true", help="list the markers and judge none")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments)
    if not arguments.level:
        fail("no report given")
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
