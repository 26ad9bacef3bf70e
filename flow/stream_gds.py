import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="the cells' layouts")
parser.add_argument("--top", required=True)
parser.add_argument("--black-boxes", nargs="*", default=[], help="masters that stream as empty cells")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# READER SETTINGS
# The technology file gives the layer map (pins on datatype 251, labels on 2).
# Its LEF paths count from the DEF's folder, so the LEF files are named here
# in full, or the vias would be lost with a warning only.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = arguments.lef
config.read_lef_with_def = False
config.macro_layout_files = arguments.gds
config.macro_resolution_mode = 2

# DEF WITH CELLS
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"stream: no cell {arguments.top} in {arguments.def_file}")

# Cells of the layout files that the design does not place are dropped, so
# that the design's cell is the only top cell.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# CHECKS
# A placed cell without a layout would stream as an empty cell.
# The kit's SRAMs have no layout and stay black boxes.
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
missing = [name for name in empty if name not in arguments.black_boxes]
if missing:
    sys.exit(f"stream: cells without a layout: {', '.join(missing)}")
if empty:
    print(f"stream: black boxes {', '.join(empty)}")

pins = 0
labels = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        pins += top.shapes(index).size()
    if info.datatype == 2:
        labels += top.shapes(index).size()
print(f"stream: {top.name}, {len(list(top.each_child_cell()))} cell masters, {pins} pin shapes, {labels} labels")
if pins == 0 or labels == 0:
    sys.exit("stream: the ports have no pin shapes or labels")

# Without time stamps the same layout streams to the same bytes, so that the
# hand-off manifest's checksum of the GDS can be rebuilt.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments.out, options)
print(f"stream: wrote {arguments.out}")
