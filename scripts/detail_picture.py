#!/usr/bin/env python3
"""Draw a window of a GDS with a few layers, for the run records' detail pictures.

Run with the Python that has the klayout module ($PYTHON_EXE), for example
    $PYTHON_EXE scripts/detail_picture.py build/acq_top/final.gds runs/acq_top_slits.png 330 0 700 140
    $PYTHON_EXE scripts/detail_picture.py build/acq_top/final.gds runs/acq_top_bands.png 130 320 410 600 --layers 67 126
The layers are GDS layer numbers of datatype 0: 126 TopMetal1, 134 TopMetal2, 133 TopVia2, 125
TopVia1 and 67 Metal5 in IHP SG13G2.
"""

import argparse
import sys

COLOURS = {67: 0x20C0C0, 125: 0xFFFF00, 126: 0x3060FF, 133: 0x20C020, 134: 0xFF6020}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="window in um")
    parser.add_argument("--layers", nargs="+", type=int, default=[126, 134, 133, 125])
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    args = parser.parse_args()

    import klayout.db as db
    import klayout.lay as lay

    x0, y0, x1, y1 = args.box
    if x1 <= x0 or y1 <= y0:
        print("detail picture: the window is empty", file=sys.stderr)
        return 1
    view = lay.LayoutView()
    view.load_layout(args.gds)
    view.max_hier()
    view.clear_layers()
    for layer in args.layers:
        if layer not in COLOURS:
            print(f"detail picture: no colour for GDS layer {layer}", file=sys.stderr)
            return 1
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0@1"
        node.fill_color = COLOURS[layer]
        node.frame_color = COLOURS[layer]
        node.dither_pattern = 1 if layer == 126 else 5
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.save_image(args.out, args.width, int(args.width * (y1 - y0) / (x1 - x0)))
    print(f"detail picture: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
