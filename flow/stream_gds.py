import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# wires, vias and pins from the DEF, with each macro left as an empty cell of its name
config = db.LEFDEFReaderConfiguration()
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} has no cell {args.top}")

# the kit's cell and macro layouts fill the empty cells
for gds in args.gds:
    layout.read(gds)

empty = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).is_empty()
)
if empty:
    sys.exit(f"cells without layout: {' '.join(empty)}")

# only the design's own tree goes into the stream
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)
result.write(args.out)
print(f"wrote {args.out}: {len(list(result.each_cell()))} cells")
