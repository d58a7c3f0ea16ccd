import fnmatch
import os
import sys

import pya

technology = pya.Technology()
technology.load(layer_tech)
options = technology.load_layout_options
config = options.lefdef_config
# the reader takes relative LEF paths from the DEF's folder
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# cell contents come from the libraries' GDS, not from the LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

empty = []
for cell in layout.each_cell():
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allow_empty.split()):
        empty.append(cell.name)
if empty:
    print("cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(out_file)
print("wrote %s with %d cells" % (out_file, layout.cells()))
