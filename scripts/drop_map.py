#!/usr/bin/env python3
"""Drop map of each rail."""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

from power_run import PEAK_MARGIN, drop_share, find_def, load_report, read_tcl_value, supply_nets

MAP_PIXELS = 800
PANEL_PIXELS = 230
TITLE_PIXELS = 40
FILL_STEPS = 2
BLOCK_PIN_PIXELS = 4
BACKGROUND = (40, 40, 40)
OUTLINE = (235, 235, 235)
TEXT = (255, 255, 255)

# Columns of a 5 x 7 font, lowest bit at the top
FONT = {
    " ": (0, 0, 0, 0, 0), ".": (0, 0x60, 0x60, 0, 0), ",": (0, 0x50, 0x30, 0, 0), "%": (0x23, 0x13, 0x08, 0x64, 0x62),
    "-": (0x08, 0x08, 0x08, 0x08, 0x08), "_": (0x40, 0x40, 0x40, 0x40, 0x40), "(": (0, 0x1C, 0x22, 0x41, 0),
    ")": (0, 0x41, 0x22, 0x1C, 0), "=": (0x14, 0x14, 0x14, 0x14, 0x14), "+": (0x08, 0x08, 0x3E, 0x08, 0x08), "m": (0x7C, 0x04, 0x18, 0x04, 0x78),
    "x": (0x44, 0x28, 0x10, 0x28, 0x44), "u": (0x3C, 0x40, 0x40, 0x20, 0x7C),
    "0": (0x3E, 0x51, 0x49, 0x45, 0x3E), "1": (0, 0x42, 0x7F, 0x40, 0), "2": (0x42, 0x61, 0x51, 0x49, 0x46),
    "3": (0x21, 0x41, 0x45, 0x4B, 0x31), "4": (0x18, 0x14, 0x12, 0x7F, 0x10), "5": (0x27, 0x45, 0x45, 0x45, 0x39),
    "6": (0x3C, 0x4A, 0x49, 0x49, 0x30), "7": (0x01, 0x71, 0x09, 0x05, 0x03), "8": (0x36, 0x49, 0x49, 0x49, 0x36),
    "9": (0x06, 0x49, 0x49, 0x29, 0x1E), "A": (0x7E, 0x11, 0x11, 0x11, 0x7E), "B": (0x7F, 0x49, 0x49, 0x49, 0x36),
    "C": (0x3E, 0x41, 0x41, 0x41, 0x22), "D": (0x7F, 0x41, 0x41, 0x22, 0x1C), "E": (0x7F, 0x49, 0x49, 0x49, 0x41),
    "F": (0x7F, 0x09, 0x09, 0x09, 0x01), "G": (0x3E, 0x41, 0x49, 0x49, 0x7A), "H": (0x7F, 0x08, 0x08, 0x08, 0x7F),
    "I": (0, 0x41, 0x7F, 0x41, 0), "J": (0x20, 0x40, 0x41, 0x3F, 0x01), "K": (0x7F, 0x08, 0x14, 0x22, 0x41),
    "L": (0x7F, 0x40, 0x40, 0x40, 0x40), "M": (0x7F, 0x02, 0x0C, 0x02, 0x7F), "N": (0x7F, 0x04, 0x08, 0x10, 0x7F),
    "O": (0x3E, 0x41, 0x41, 0x41, 0x3E), "P": (0x7F, 0x09, 0x09, 0x09, 0x06), "Q": (0x3E, 0x41, 0x51, 0x21, 0x5E),
    "R": (0x7F, 0x09, 0x19, 0x29, 0x46), "S": (0x46, 0x49, 0x49, 0x49, 0x31), "T": (0x01, 0x01, 0x7F, 0x01, 0x01),
    "U": (0x3F, 0x40, 0x40, 0x40, 0x3F), "V": (0x1F, 0x20, 0x40, 0x20, 0x1F), "W": (0x3F, 0x40, 0x38, 0x40, 0x3F),
    "X": (0x63, 0x14, 0x08, 0x14, 0x63), "Y": (0x07, 0x08, 0x70, 0x08, 0x07), "Z": (0x61, 0x51, 0x49, 0x45, 0x43),
}

# Blue, cyan, green, yellow and red at equal steps
RAMP = np.array([(30, 60, 200), (0, 190, 220), (40, 200, 60), (250, 220, 0), (220, 30, 30)], dtype=float)


def colour(values):
    position = np.clip(values, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.minimum(position.astype(int), len(RAMP) - 2)
    part = (position - low)[..., None]
    return (RAMP[low] * (1 - part) + RAMP[low + 1] * part).astype(np.uint8)


def write_png(path, image, comment):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))
    height, width, _ = image.shape
    rows = b"".join(b"\0" + image[row].tobytes() for row in range(height))
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"tEXt", b"Comment\0" + comment.encode("latin-1"))
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def draw_text(image, x, y, text, scale=2):
    for character in text:
        for column, bits in enumerate(FONT.get(character, FONT[" "])):
            for row in range(7):
                if bits >> row & 1:
                    image[y + row * scale:y + (row + 1) * scale,
                          x + column * scale:x + (column + 1) * scale] = TEXT
        x += 6 * scale


def draw_box(image, x0, y0, x1, y1, rgb):
    height, width, _ = image.shape
    x0, x1 = sorted((max(0, min(width - 1, x0)), max(0, min(width - 1, x1))))
    y0, y1 = sorted((max(0, min(height - 1, y0)), max(0, min(height - 1, y1))))
    image[y0, x0:x1 + 1] = rgb
    image[y1, x0:x1 + 1] = rgb
    image[y0:y1 + 1, x0] = rgb
    image[y0:y1 + 1, x1] = rgb


def read_outline(path, lefs):
    """Die area and the boxes of macros and blocks from the DEF."""
    sizes = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["CLASS"]:
                if words[1] != "BLOCK":
                    name = None
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    text = Path(path).read_text()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    boxes, blocks = [], set()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section):
        master = match.group(2)
        if master in sizes:
            width, height = sizes[master]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = float(match.group(3)) / dbu, float(match.group(4)) / dbu
            boxes.append((x, y, x + width, y + height))
            blocks.add(match.group(1).replace("\\", ""))
    return die, boxes, blocks


def read_drops(path, supply, ground):
    points = []
    with Path(path).open() as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or header[-1] != "Voltage":
            raise ValueError(f"{path} has no voltage column")
        for row in rows:
            volts = float(row[5])
            points.append((float(row[3]), float(row[4]), 1000.0 * (volts if ground else supply - volts),
                           row[0].replace("\\", "")))
    if not points:
        raise ValueError(f"{path} holds no pin")
    return points


def draw(name, net, points, die, boxes, blocks, limit_mv, path, source):
    x0, y0, x1, y1 = die
    scale = MAP_PIXELS / max(x1 - x0, y1 - y0)
    width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
    drops = np.array([p[2] for p in points]) * PEAK_MARGIN
    columns = np.clip(((np.array([p[0] for p in points]) - x0) * scale).astype(int), 0, width - 1)
    rows = np.clip(((y1 - np.array([p[1] for p in points])) * scale).astype(int), 0, height - 1)

    # Take the worst pin in each pixel
    grid = np.full((height, width), -1.0)
    np.maximum.at(grid, (rows, columns), drops)

    # Widen the pins of macros and blocks, which the solver loads at a few points only
    for index in (i for i, point in enumerate(points) if point[3] in blocks):
        row, column = rows[index], columns[index]
        patch = grid[max(0, row - BLOCK_PIN_PIXELS):row + BLOCK_PIN_PIXELS + 1,
                     max(0, column - BLOCK_PIN_PIXELS):column + BLOCK_PIN_PIXELS + 1]
        np.maximum(patch, drops[index], out=patch)

    # Spread into empty pixels beside pins
    for _ in range(FILL_STEPS):
        padded = np.pad(grid, 1, constant_values=-1.0)
        around = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = np.where(grid < 0, around, grid)

    top = max(drops.max(), limit_mv)
    image = np.zeros((height + TITLE_PIXELS, width + PANEL_PIXELS, 3), dtype=np.uint8)
    image[:] = BACKGROUND
    field = np.where((grid >= 0)[..., None], colour(grid / top), np.array(BACKGROUND, dtype=np.uint8))
    image[TITLE_PIXELS:, :width] = field

    # Outline the die, macros and blocks
    def pixel(x, y):
        return int((x - x0) * scale), TITLE_PIXELS + int((y1 - y) * scale)
    draw_box(image, *pixel(x0, y0), *pixel(x1, y1), OUTLINE)
    for box in boxes:
        draw_box(image, *pixel(box[0], box[1]), *pixel(box[2], box[3]), OUTLINE)

    # Mark the worst pin
    worst = int(np.argmax(drops))
    cx, cy = pixel(points[worst][0], points[worst][1])
    for step in range(-9, 10):
        for dx, dy in ((step, 0), (0, step)):
            if 0 <= cy + dy < image.shape[0] and 0 <= cx + dx < width:
                image[cy + dy, cx + dx] = TEXT

    # Colour bar with the limit
    bar_x, bar_top, bar_bottom = width + 20, TITLE_PIXELS + 20, TITLE_PIXELS + height - 20
    span = bar_bottom - bar_top
    image[bar_top:bar_bottom, bar_x:bar_x + 30] = colour(np.linspace(1, 0, span))[:, None, :]
    limit_y = bar_bottom - int(span * limit_mv / top)
    image[limit_y - 1:limit_y + 1, bar_x - 6:bar_x + 36] = TEXT
    if limit_y - bar_top > 20:
        draw_text(image, bar_x + 42, bar_top - 7, f"{top:.2f} mV")
        draw_text(image, bar_x + 42, limit_y - 7, f"LIMIT {limit_mv:.2f}")
    else:
        draw_text(image, bar_x + 42, limit_y - 7, f"LIMIT {limit_mv:.2f} mV")
    draw_text(image, bar_x + 42, bar_bottom - 7, "0 mV")
    draw_text(image, 10, 12, f"{name.upper()} {net} DROP AT {PEAK_MARGIN:g}x PEAK, WORST {drops[worst]:.2f} mV (+)")
    write_png(path, image, f"Generated by scripts/drop_map.py from the sign-off run {source}")
    return drops[worst], points[worst]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder of one level")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--def", dest="def_file", help="final DEF; default: the one that the run read")
    parser.add_argument("--lef", nargs="*", default=[], help="macro and block LEFs, for their outlines")
    parser.add_argument("--config-dir", default="signoff", help="sign-off configurations, one a level")
    args = parser.parse_args()

    run = Path(args.run)
    data = load_report(run)
    name = data.get("name", run.name)
    share, _ = drop_share(name, args.config_dir)
    def_file, _ = find_def(data, run, args.def_file)
    print(f"drop map: {name}: outline from {def_file}")
    die, boxes, blocks = read_outline(def_file, args.lef)
    nets = supply_nets(data)
    if not nets:
        raise SystemExit(f"drop map: {run} has no static drop results")
    for net in nets:
        stem = run / "ir" / net
        supply = float(read_tcl_value(stem.with_suffix(".tcl"), "volts"))
        log = stem.with_suffix(".log").read_text()
        ground = float(re.search(r"^Supply voltage\s*:\s*(\S+) V", log, re.M).group(1)) == 0.0
        points = read_drops(stem.with_suffix(".voltage.csv"), supply, ground)
        limit_mv = 10.0 * PEAK_MARGIN * share * supply
        path = Path(args.out_dir) / f"{name}_{net}_drop.png"
        worst, point = draw(name, net, points, die, boxes, blocks, limit_mv, path, run)
        print(f"drop map: {name}: {net}: {len(points)} pins, worst {worst:.2f} mV at {PEAK_MARGIN:g} x peak "
              f"at {point[3]} ({point[0]:.1f}, {point[1]:.1f}), limit {limit_mv:.2f} mV, written to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
