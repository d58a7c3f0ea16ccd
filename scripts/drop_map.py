#!/usr/bin/env python3
"""Draw the static drop of the top's supply nets as a PNG picture, from the per-pin voltages of a sign-off drop run."""
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

# 3 x 5 glyphs for the labels
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    "V": "101101101101010", "D": "110101101101110", "S": "111100111001111", " ": "000000000000000",
}

# blue, cyan, green, yellow, red
RAMP = numpy.array([[40, 40, 160], [0, 170, 220], [40, 190, 60], [250, 220, 0], [220, 30, 30]], dtype=float)


def colour(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(RAMP) - 2)
    blend = (position - low)[..., None]
    return (RAMP[low] * (1 - blend) + RAMP[low + 1] * blend).astype(numpy.uint8)


def read_nodes(path):
    """Instance names and (x, y, volts) of every supply pin."""
    with open(path) as stream:
        rows = list(csv.reader(stream))
    header = [name.strip().lower() for name in rows[0]]

    def column(name):
        if name not in header:
            sys.exit(f"drop map: {path} has no column '{name}': {rows[0]}")
        return header.index(name)

    instance, x, y, volts = column("instance"), column("x location"), column("y location"), column("voltage")
    rows = [row for row in rows[1:] if len(row) == len(header)]
    if not rows:
        sys.exit(f"drop map: {path} holds no pin")
    names = [row[instance] for row in rows]
    return names, numpy.array([[float(row[x]), float(row[y]), float(row[volts])] for row in rows])


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / scale for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    return scale, die, text


def macro_boxes(text, scale, lef_paths):
    """{instance: box} of every placed macro whose abstract is given."""
    sizes = {}
    for path in lef_paths:
        for master, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(),
                                                re.M | re.S):
            sizes[master] = (float(width), float(height))
    boxes = {}
    for name, master, x, y, orientation in re.findall(
            r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name.replace("\\", "")] = (int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
    return boxes


def read_sources(path, net):
    match = re.search(rf"^sources\.{net} = \[(.*)\]$", Path(path).read_text(), re.M)
    if not match:
        sys.exit(f"drop map: {path} has no sources for {net}")
    return [(float(x), float(y)) for x, y in re.findall(r'\["\w+", ([\d.]+), ([\d.]+)\]', match.group(1))]


def text_pixels(image, left, top, label, scale, ink):
    for index, char in enumerate(label):
        glyph = GLYPHS[char]
        for bit, on in enumerate(glyph):
            if on == "1":
                row, col = divmod(bit, 3)
                y0, x0 = top + row * scale, left + (index * 4 + col) * scale
                image[y0:y0 + scale, x0:x0 + scale] = ink


def outline(image, x0, y0, x1, y1, ink):
    image[y0:y1 + 1, [x0, x1]] = ink
    image[[y0, y1], x0:x1 + 1] = ink


def panel(names, nodes, supply, die, boxes, bumps, full_scale, pixel, ground):
    width = int(round((die[2] - die[0]) / pixel))
    height = int(round((die[3] - die[1]) / pixel))

    def row_of(y):
        return int(numpy.clip(height - 1 - (y - die[1]) / pixel, 0, height - 1))

    def column_of(x):
        return int(numpy.clip((x - die[0]) / pixel, 0, width - 1))

    percent = (nodes[:, 2] if ground else supply - nodes[:, 2]) / supply * 100.0
    cells = numpy.array([name not in boxes for name in names])
    drop = numpy.full((height, width), -1.0)
    columns = ((nodes[cells, 0] - die[0]) / pixel).astype(int).clip(0, width - 1)
    rows = (height - 1 - ((nodes[cells, 1] - die[1]) / pixel).astype(int)).clip(0, height - 1)
    numpy.maximum.at(drop, (rows, columns), percent[cells])

    # empty pixels take the last drawn one to their west, then to their north, so the rows read as a map
    for axis in (1, 0):
        filled = drop >= 0
        index = numpy.where(filled, numpy.arange(drop.shape[axis]).reshape((1, -1) if axis else (-1, 1)), 0)
        index = numpy.maximum.accumulate(index, axis=axis)
        drop = numpy.where(filled, drop, numpy.take_along_axis(drop, index, axis=axis))

    # a macro has one supply pin, drawn over its whole outline
    for name, value in zip(names, percent):
        if name in boxes:
            x0, y0, x1, y1 = boxes[name]
            drop[row_of(y1):row_of(y0) + 1, column_of(x0):column_of(x1) + 1] = value
    image = colour(drop / full_scale)
    image[drop < 0] = 255
    for x0, y0, x1, y1 in boxes.values():
        outline(image, column_of(x0), row_of(y1), column_of(x1), row_of(y0), (0, 0, 0))
    for x, y in bumps:
        row, column = row_of(y), column_of(x)
        image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = (255, 255, 255)
    worst = int(numpy.argmax(percent))
    return image, percent[worst], names[worst], nodes[worst]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", type=Path, required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sources", required=True, help="the sign-off configuration that gives the bumps")
    parser.add_argument("--lef", nargs="+", required=True, help="abstracts of the macros drawn in outline")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--full-scale", type=float, default=2.25, help="drop in % drawn in red")
    parser.add_argument("--pixel", type=float, default=0.5, help="um a pixel")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    scale, die, text = read_def(args.def_path)
    boxes = macro_boxes(text, scale, args.lef)
    panels = []
    for net, ground in (("VDD", False), ("VSS", True)):
        names, nodes = read_nodes(args.ir / f"{net}.voltage.csv")
        image, worst, name, node = panel(names, nodes, args.supply, die, boxes, read_sources(args.sources, net),
                                         args.full_scale, args.pixel, ground)
        print(f"{net}: worst {worst:.3f}% at {name} ({node[0]:.2f}, {node[1]:.2f}), {len(nodes)} pins")
        panels.append((net, image, worst))

    # panels side by side over a title strip, colour bar on the right
    glyph = 4
    title = 5 * glyph + 2 * glyph
    gap = 12
    bar_width = 16
    height = max(image.shape[0] for _, image, _ in panels)
    width = sum(image.shape[1] for _, image, _ in panels) + gap * len(panels) + bar_width + 4 * 4 * glyph
    canvas = numpy.full((height + title + 3 * glyph, width, 3), 255, dtype=numpy.uint8)
    left = 0
    for net, image, worst in panels:
        canvas[title:title + image.shape[0], left:left + image.shape[1]] = image
        outline(canvas, left, title, left + image.shape[1] - 1, title + image.shape[0] - 1, (0, 0, 0))
        text_pixels(canvas, left, glyph, f"{net} {worst:.2f}%", glyph, (0, 0, 0))
        left += image.shape[1] + gap
    ramp = colour(numpy.linspace(1.0, 0.0, height))
    canvas[title:title + height, left:left + bar_width] = ramp[:, None, :]
    steps = int(round(args.full_scale / 0.25))
    for step in range(steps + 1):
        value = step * 0.25
        row = title + int(round((1 - value / args.full_scale) * (height - 1)))
        canvas[row, left:left + bar_width + 4] = 0
        if step % 2 == 0 or step == steps:
            text_pixels(canvas, left + bar_width + 6, max(row - 2 * glyph // 2, 0), f"{value:.2f}"[:4],
                        glyph // 2 + 1, (0, 0, 0))
    write_png(args.output, canvas)


if __name__ == "__main__":
    main()
