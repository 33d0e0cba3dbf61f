#!/usr/bin/env python3
"""Views of one level, read back"""

import argparse
import re
import sys
from pathlib import Path

# GDS layer of each routing layer, and the pin and text datatypes
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126,
              "TopMetal2": 134}
PIN_DATATYPE = 2
TEXT_DATATYPE = 25
CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
SPEF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


class Checks:
    def __init__(self):
        self.misses = 0

    def judge(self, passed, text):
        print(f"{'pass' if passed else 'MISS'}  {text}")
        if not passed:
            self.misses += 1


def read_lef(path, macro):
    """Pins with direction, use and rectangles by layer, and the obstruction layers"""
    pins = {}
    obstructions = set()
    size = None
    section = None
    pin = None
    layer = None
    inside = False
    for raw in Path(path).read_text().splitlines():
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "rects": []}
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "obs":
                obstructions.add(layer)
        elif words[0] == "RECT" and section == "pin":
            pins[pin]["rects"].append((layer, *map(float, words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
    return size, pins, obstructions


def read_liberty(path):
    """Library name, cell name, nominal voltage and temperature, and the bit pins"""
    text = Path(path).read_text()
    library = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"([^\"]+)\"\s*\)", text, re.M))
    return (library.group(1) if library else None, cell.group(1) if cell else None,
            float(voltage.group(1)) if voltage else None, float(temperature.group(1)) if temperature else None,
            pins)


def check_gds(checks, path, level, pins, children):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    checks.judge(top.name == level, f"GDS top cell is {top.name}")

    # Find each pin's label on the text datatype, over a pin shape of the same metal
    labels = {}
    shapes = {}
    for name, number in GDS_LAYERS.items():
        text_index = layout.find_layer(number, TEXT_DATATYPE)
        pin_index = layout.find_layer(number, PIN_DATATYPE)
        if text_index is not None:
            for shape in top.shapes(text_index).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append((name, shape.text_pos))
        if pin_index is not None:
            shapes[name] = db.Region(top.shapes(pin_index))
    missing = []
    for pin, data in pins.items():
        found = False
        for layer, position in labels.get(pin, []):
            point = db.Box(position.x - 1, position.y - 1, position.x + 1, position.y + 1)
            if layer in shapes and not (shapes[layer] & db.Region(point)).is_empty():
                found = True
        if not found:
            missing.append(pin)
    checks.judge(not missing, f"GDS labels on datatype {TEXT_DATATYPE} over pin shapes: {len(pins) - len(missing)} "
                 f"of {len(pins)} LEF pins" + (f", missing {' '.join(sorted(missing)[:8])}" if missing else ""))

    # See that the blocks and SRAMs are merged, not left as empty cells
    counts = {}
    for instance in top.each_inst():
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + 1
    for name, expected in children.items():
        cell = layout.cell(name)
        filled = cell is not None and not cell.bbox().empty() and (cell.child_cells() or any(
            not cell.shapes(index).is_empty() for index in layout.layer_indexes()))
        checks.judge(counts.get(name, 0) == expected and filled,
                     f"GDS holds {counts.get(name, 0)} of {expected} {name}, {'with' if filled else 'without'} layout")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--child", nargs=2, action="append", default=[], metavar=("CELL", "COUNT"),
                        help="cell merged into the GDS and its instance count")
    parser.add_argument("--supply-layer", help="layer of the supply pins")
    parser.add_argument("--supply-taps", type=int, default=0, help="supply pin shapes a rail on each of north and south")
    parser.add_argument("--lef", help="abstract to read in place of the folder's")
    parser.add_argument("--skip-gds", action="store_true")
    args = parser.parse_args()
    folder = Path(args.folder)
    level = args.level
    checks = Checks()

    # Abstract
    lef = Path(args.lef) if args.lef else folder / f"{level}.lef"
    size, pins, obstructions = read_lef(lef, level)
    signal = {name: data for name, data in pins.items() if data["use"] not in ("POWER", "GROUND")}
    checks.judge(size is not None, f"LEF macro {level} of size {size}")
    checks.judge(len(signal) > 0, f"LEF has {len(signal)} signal pins")
    checks.judge(all(data["rects"] and data["direction"] for data in pins.values()),
                 "every LEF pin has a direction and a shape")
    power = [name for name, data in pins.items() if data["use"] == "POWER"]
    ground = [name for name, data in pins.items() if data["use"] == "GROUND"]
    checks.judge(power == ["VDD"] and ground == ["VSS"], f"LEF supply pins: power {power}, ground {ground}")
    checks.judge(len(obstructions) > 0, f"LEF obstructions on {', '.join(sorted(obstructions))}")
    if args.supply_layer and size:
        for rail in ("VDD", "VSS"):
            rects = pins.get(rail, {}).get("rects", [])
            south = [r for r in rects if r[0] == args.supply_layer and r[2] <= 0.0]
            north = [r for r in rects if r[0] == args.supply_layer and r[4] >= size[1]]
            others = len(rects) - len(south) - len(north)
            checks.judge(len(south) == args.supply_taps and len(north) == args.supply_taps and not others,
                         f"LEF {rail} taps on {args.supply_layer}: {len(south)} south, {len(north)} north, "
                         f"{others} elsewhere")

    # Timing models
    for corner, (voltage, temperature) in CORNERS.items():
        path = folder / f"{level}_{corner}.lib"
        if not path.exists():
            checks.judge(False, f"{path.name} missing")
            continue
        library, cell, nominal_voltage, nominal_temperature, model_pins = read_liberty(path)
        checks.judge(library == f"{level}_{corner}" and cell == level,
                     f"{path.name}: library {library}, cell {cell}")
        checks.judge(nominal_voltage == voltage and nominal_temperature == temperature,
                     f"{path.name}: {nominal_voltage} V, {nominal_temperature} C")
        checks.judge(model_pins == set(signal), f"{path.name}: {len(model_pins)} pins, "
                     f"{len(model_pins - set(signal))} not in the LEF, {len(set(signal) - model_pins)} LEF pins not modelled")

    # Netlist, parasitics and constraints
    netlist = folder / f"{level}.v"
    checks.judge(netlist.exists() and f"module {level} " in netlist.read_text(), f"{netlist.name} holds module {level}")
    for corner, name in SPEF_CORNERS.items():
        path = folder / f"{level}_{corner}.spef"
        head = path.read_text()[:2000] if path.exists() else ""
        checks.judge(f'*DESIGN "{level}"' in head, f"{path.name} is the extraction of {level} ({name})")
    for mode in args.modes:
        path = folder / f"{level}.{mode}.sdc"
        text = path.read_text() if path.exists() else ""
        clocks = re.findall(r"create_clock -name (\w+) -period ([\d.]+)", text)
        checks.judge(bool(clocks), f"{path.name}: clocks {', '.join(f'{n} {p} ns' for n, p in clocks) or 'none'}")

    # Stream
    if not args.skip_gds:
        check_gds(checks, folder / f"{level}.gds", level, pins, {name: int(count) for name, count in args.child})

    print(f"views check {level}: {checks.misses} misses")
    return 1 if checks.misses else 0


if __name__ == "__main__":
    sys.exit(main())
