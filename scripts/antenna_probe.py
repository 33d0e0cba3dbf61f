#!/usr/bin/env python3
# Probe layout for the stricter antenna deck

import argparse
import os
import sys
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_antenna_strict import read_report  # noqa: E402

LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}
WIRE_LENGTH = 400.0
ROW_PITCH = 20.0


# Draw one victim gate fed by a long Metal2 wire that reaches its driver only through Metal3
def draw_case(layout, top, cells, origin_y, guarded):
    shapes = {name: top.shapes(layout.layer(*pair)) for name, pair in LAYERS.items()}

    def box(layer, x0, y0, x1, y1):
        shapes[layer].insert(kdb.DBox(x0, origin_y + y0, x1, origin_y + y1))

    top.insert(kdb.DCellInstArray(cells["sg13g2_inv_1"], kdb.DTrans(0.0, origin_y)))
    top.insert(kdb.DCellInstArray(cells["sg13g2_inv_1"], kdb.DTrans(WIRE_LENGTH + 1.0, origin_y)))

    # Join the victim's input to the long Metal2 wire
    box("Via1", 0.3725, 1.59, 0.5625, 1.78)
    box("Metal2", 0.3, 1.535, WIRE_LENGTH - 0.1, 1.835)

    # Bridge to the driver's output on Metal3
    box("Via2", WIRE_LENGTH - 0.4, 1.59, WIRE_LENGTH - 0.21, 1.78)
    box("Metal3", WIRE_LENGTH - 0.5, 1.535, WIRE_LENGTH + 2.2, 1.835)
    box("Via2", WIRE_LENGTH + 1.875, 1.59, WIRE_LENGTH + 2.065, 1.78)
    box("Metal2", WIRE_LENGTH + 1.8, 1.535, WIRE_LENGTH + 2.15, 1.835)
    box("Via1", WIRE_LENGTH + 1.875, 1.59, WIRE_LENGTH + 2.065, 1.78)

    # Put a diode beside the victim on Metal1
    if guarded:
        top.insert(kdb.DCellInstArray(cells["sg13g2_antennanp"], kdb.DTrans(-2.0, origin_y)))
        box("Metal1", -1.5, 1.55, 0.5, 1.8)
    return kdb.DBox(0.0, origin_y, 1.44, origin_y + 3.78)


def build(path):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
    library = kdb.Layout()
    library.read(str(kit))
    layout = kdb.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell("antenna_probe")
    cells = {}
    for name in ("sg13g2_inv_1", "sg13g2_antennanp"):
        cell = layout.create_cell(name)
        cell.copy_tree(library.cell(name))
        cells[name] = cell.cell_index()
    bare = draw_case(layout, top, cells, 0.0, guarded=False)
    guarded = draw_case(layout, top, cells, ROW_PITCH, guarded=True)
    layout.write(str(path))
    print(f"antenna probe: wrote {path}, bare victim at {bare}, guarded victim at {guarded}")
    return bare, guarded


# Expect markers on the bare victim only
def judge(report):
    bare = kdb.DBox(0.0, 0.0, 1.44, 3.78)
    guarded = kdb.DBox(0.0, ROW_PITCH, 1.44, ROW_PITCH + 3.78)
    markers = read_report(report)
    on_bare = [m for m in markers if bare.contains(kdb.DPoint(m["x"], m["y"]))]
    on_guarded = [m for m in markers if guarded.contains(kdb.DPoint(m["x"], m["y"]))]
    for marker in markers:
        ratio = "no ratio" if marker["ratio"] is None else f"ratio {marker['ratio']:.1f}"
        print(f"antenna probe: {marker['rule']} {ratio} at ({marker['x']:.2f}, {marker['y']:.2f})")
    metal2 = [m for m in on_bare if m["rule"] == "Ant.b_Metal2"]
    problems = []
    if not metal2:
        problems.append("the bare victim has no Ant.b_Metal2 marker")
    if on_guarded:
        problems.append(f"the guarded victim has {len(on_guarded)} markers")
    if len(on_bare) + len(on_guarded) != len(markers):
        problems.append("markers lie off both victims")
    for problem in problems:
        print(f"antenna probe: FAIL {problem}")
    if not problems:
        print(f"antenna probe: PASS bare victim flagged ({len(on_bare)} markers, Metal2 ratio "
              f"{metal2[0]['ratio']:.1f}), guarded victim clean")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Probe the stricter antenna deck")
    parser.add_argument("--build", help="write the probe GDS here")
    parser.add_argument("--judge", help="judge the deck's report on the probe")
    arguments = parser.parse_args()
    if arguments.build:
        build(arguments.build)
    if arguments.judge:
        return judge(arguments.judge)
    return 0


if __name__ == "__main__":
    sys.exit(main())
