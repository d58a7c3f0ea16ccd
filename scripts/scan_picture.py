#!/usr/bin/env python3
"""Draw the top's scan chains over its floorplan as a PNG picture.

Each chain is drawn as a line through its flops in shift order, one colour a chain, with the lanes and SRAMs as
outlines. Flops inside a lane are placed by the lane's own layout and the lane instance's place and orientation.
"""
import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

COLOURS = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0x9a6324, 0x000075]


def plain(name):
    return name.replace("\\", "").strip()


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                       text).groups()]
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             section):
        name, master, x, y, orient = match.groups()
        places[plain(name)] = (master, int(x) / units, int(y) / units, orient)
    return die, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-table", required=True, help="chain table of the top from the scan check")
    parser.add_argument("--lane-table", required=True, help="chain table of the lane from the scan check")
    parser.add_argument("--lane-master", default="jrx_lane")
    parser.add_argument("--sram-master", default="fakeregfile_128x64")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    top_die, top = read_def(args.top_def)
    lane_die, lane = read_def(args.lane_def)
    top_chains = json.loads(Path(args.top_table).read_text())
    lane_chains = json.loads(Path(args.lane_table).read_text())
    lane_width = lane_die[2] - lane_die[0]
    lane_height = lane_die[3] - lane_die[1]

    def in_top(instance, x, y):
        _, left, bottom, orient = top[instance]
        if orient in ("FN", "S"):
            x = lane_width - x
        if orient in ("FS", "S"):
            y = lane_height - y
        return left + x, bottom + y

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("scan_chains")
    outline = layout.layer(1, 0)
    cell.shapes(outline).insert(db.DBox(*top_die))
    for name, (master, x, y, orient) in top.items():
        if master == args.lane_master:
            cell.shapes(outline).insert(db.DBox(x, y, x + lane_width, y + lane_height))
            for inner, (inner_master, inner_x, inner_y, _) in lane.items():
                if inner_master == args.sram_master:
                    corners = [in_top(name, inner_x, inner_y), in_top(name, inner_x + 8.36, inner_y + 33.6)]
                    cell.shapes(outline).insert(db.DBox(*corners[0], *corners[1]))
        elif master == args.sram_master:
            cell.shapes(outline).insert(db.DBox(x, y, x + 8.36, y + 33.6))

    missing = 0
    for index in sorted(top_chains, key=int):
        chain = top_chains[index]
        points = []
        for flop in chain["flops"]:
            if plain(flop) in top:
                _, x, y, _ = top[plain(flop)]
                points.append(db.DPoint(x, y))
            else:
                missing += 1
        for step in chain["through"]:
            instance, _, block_chain = step.split()
            for flop in lane_chains[block_chain]["flops"]:
                if plain(flop) in lane:
                    _, x, y, _ = lane[plain(flop)]
                    points.append(db.DPoint(*in_top(instance, x, y)))
                else:
                    missing += 1
        layer = layout.layer(10 + int(index), 0)
        cell.shapes(layer).insert(db.DPath(points, 0.35))
        print(f"chain {index}: {len(points)} flops drawn")
    if missing:
        print(f"{missing} chained flops have no place in the layouts")
        return 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    properties = lay.LayerPropertiesNode()
    properties.source = "1/0"
    properties.frame_color = 0x606060
    properties.fill_color = 0xffffff
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
    for index in sorted(top_chains, key=int):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{10 + int(index)}/0"
        properties.frame_color = COLOURS[int(index) % len(COLOURS)]
        properties.fill_color = COLOURS[int(index) % len(COLOURS)]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(*top_die).enlarged(2, 2))
    height = round(args.width * (top_die[3] - top_die[1] + 4) / (top_die[2] - top_die[0] + 4))
    view.save_image(args.output, args.width, height)
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
