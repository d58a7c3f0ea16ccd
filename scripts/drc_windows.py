#!/usr/bin/env python3
"""Which of a patch's changed areas lie in the windows that a sign-off DRC run drew.

Sign-off checks a large die on a draw of its windows and writes each drawn window as a GDS clip in its drc folder.
A clip keeps every shape that reaches into its window whole, so rails and straps run past it, but vias are small:
the window is read back as the extent of the clip's V1 to V3 cuts, which every routed window holds.
"""
import argparse
import sys
from pathlib import Path

import klayout.db as db

CUT_LAYERS = [(21, 0), (25, 0), (35, 0)]


def drawn_area(clip):
    layout = db.Layout()
    layout.read(str(clip))
    top = layout.top_cell()
    region = db.Region()
    for layer, datatype in CUT_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    if region.is_empty():
        raise SystemExit(f"{clip}: no V1, V2 or V3 cut, so its window cannot be read")
    return region.bbox().to_dtype(layout.dbu)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True, help="drc folder of a sign-off run")
    parser.add_argument("--boxes", required=True, help="changed areas of the patch, in database units")
    parser.add_argument("--units", type=int, default=1000, help="database units per micron of the boxes")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    clips = sorted(Path(args.drc).glob("window*.gds"), key=lambda path: int(path.stem[len("window"):]))
    if not clips:
        raise SystemExit(f"{args.drc} holds no drawn window")
    lines = Path(args.boxes).read_text().split("\n")
    boxes = []
    for line in lines:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            raise SystemExit(f"{args.boxes}: cannot read the line '{line}'")
        boxes.append(db.DBox(*(int(field) / args.units for field in fields)))
    if not boxes:
        raise SystemExit(f"{args.boxes} names no changed area")

    areas = [(clip.stem, drawn_area(clip)) for clip in clips]
    report = [f"{len(clips)} drawn clips in {args.drc}"]
    for name, area in areas:
        report.append(f"drawn {name}: {area.left:.3f} {area.bottom:.3f} {area.right:.3f} {area.top:.3f} um")
    covered = 0
    for index, box in enumerate(boxes):
        whole = [name for name, area in areas if area.contains(box.p1) and area.contains(box.p2)]
        touching = [name for name, area in areas if area.overlaps(box)]
        if whole:
            state = f"inside {', '.join(whole)}"
            covered += 1
        elif touching:
            state = f"partly in {', '.join(touching)}"
        else:
            state = "in no drawn window"
        report.append(f"changed area {index}: {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
                      f"{state}")
    report.append(f"{covered} of {len(boxes)} changed areas lie wholly in drawn windows")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[-len(boxes) - 1:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
