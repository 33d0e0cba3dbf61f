#!/usr/bin/env python3
"""TopMetal2 spacing check of wide lines (the kit's TM2.bR)."""

import argparse
import sys

import klayout.db as db

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def read_layout(args):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if args.def_file:
        config = options.lefdef_config
        config.lef_files = args.lef
        config.read_lef_with_def = False
        layout.read(args.def_file, options)
        layers = [index for index in layout.layer_indexes()
                  if layout.get_info(index).name.startswith("TopMetal2")]
    else:
        layout.read(args.gds, options)
        layers = [index for index in layout.layer_indexes()
                  if layout.get_info(index).layer == args.gds_layer]
    return layout, layers


def self_test():
    """Check two drawn pairs of straps: 6 um apart must pass, 4 um apart must fail."""
    import tempfile
    results = []
    for gap in (6.0, 4.0):
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("pair")
        layer = layout.layer(134, 0)
        cell.shapes(layer).insert(db.DBox(0, 0, 10, 200))
        cell.shapes(layer).insert(db.DBox(10 + gap, 0, 20 + gap, 200))
        with tempfile.NamedTemporaryFile(suffix=".gds") as handle:
            layout.write(handle.name)
            sys.argv = [sys.argv[0], "--gds", handle.name]
            results.append(main())
    ok = results == [0, 1]
    print(f"tm2 spacing self-test: {'passed' if ok else 'FAILED'} (exit codes {results}, expected [0, 1])")
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="DEF of the level")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files that the DEF needs")
    parser.add_argument("--gds", help="GDS of the level, in place of a DEF")
    parser.add_argument("--gds-layer", type=int, default=134, help="TopMetal2 layer number in the GDS")
    args = parser.parse_args()
    if not args.def_file and not args.gds:
        print("tm2 spacing: no layout given")
        return 1

    # Merge every TopMetal2 shape of the top cell
    layout, layers = read_layout(args)
    top = layout.top_cell()
    metal = db.Region()
    for index in layers:
        metal.insert(db.RecursiveShapeIterator(layout, top, index))
    metal.merge()
    if metal.is_empty():
        print("tm2 spacing: no TopMetal2 shape found, nothing can be judged")
        return 1
    dbu = layout.dbu
    print(f"tm2 spacing: {metal.count()} merged TopMetal2 shapes in {top.name}")

    # Keep the parts wider than 5 um
    half = int(round(WIDE_UM / 2 / dbu)) - 1
    wide = metal.sized(-half).sized(half) & metal
    narrow = metal.not_interacting(wide)
    print(f"tm2 spacing: {wide.count()} lines wider than {WIDE_UM} um")

    # Measure wide to wide and wide to the rest, side by side for over 50 um
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1
    errors = wide.space_check(space, False, db.Metrics.Projection, None, run, None)
    errors += wide.separation_check(narrow, space, False, db.Metrics.Projection, None, run, None)
    for pair in list(errors.each())[:20]:
        box = pair.bbox()
        print(f"MISS  TopMetal2 lines {pair.distance() * dbu:.3f} um apart over "
              f"{max(box.width(), box.height()) * dbu:.1f} um at ({box.left * dbu:.1f}, {box.bottom * dbu:.1f})")
    print(f"tm2 spacing: {errors.count()} misses")
    return 1 if errors.count() else 0


if __name__ == "__main__":
    sys.exit(self_test() if sys.argv[1:] == ["--self-test"] else main())
