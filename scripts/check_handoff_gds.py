import fnmatch
import os
import re
import sys

import pya

failures = []
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    failures.append(f"{gds} can't be read: {error}")

if not failures:
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        failures.append(f"top cells {' '.join(tops) or 'none'}, expected {top_name}")

    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allow_empty.split()))
    if empty:
        failures.append(f"cells without layout: {' '.join(empty)}")

    # the layout must fill the abstract's outline
    size = None
    if not os.path.isfile(lef):
        failures.append(f"{lef} is missing")
    else:
        with open(lef) as abstract:
            size = re.search(rf"MACRO\s+{top_name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", abstract.read(), re.S)
        if size is None:
            failures.append(f"{lef} gives no size for {top_name}")
    if size is not None and layout.has_cell(top_name):
        box = layout.cell(top_name).dbbox()
        width, height = float(size.group(1)), float(size.group(2))
        if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - width) > 0.001 \
                or abs(box.height() - height) > 0.001:
            failures.append(f"extent {box} differs from the abstract's {width} x {height} um")
        print(f"{top_name}: {layout.cells()} cells, extent {box.width():.3f} x {box.height():.3f} um")

with open(report, "w") as output:
    verdict = f"FAIL: {top_name} GDS: {'; '.join(failures)}" if failures else f"PASS: {top_name} GDS"
    output.write(verdict + "\n")
    print(verdict)
sys.exit(1 if failures else 0)
