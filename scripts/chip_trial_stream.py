import argparse
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--abstract", required=True)
parser.add_argument("--block-gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()
start = time.time()
lines = []
failures = []


def say(text):
    print(text)
    lines.append(text)


def stop(text):
    print(f"chip trial: FAIL {text}")
    sys.exit(1)


# label and outline layers of the kit's map
label_layers = {}
outline_layer = None
try:
    map_lines = open(args.map).read().splitlines()
except OSError as error:
    stop(f"cannot read {args.map}: {error}")
for line in map_lines:
    fields = line.split()
    if len(fields) == 4 and fields[0] == "NAME":
        for purpose in fields[1].split(","):
            layer, _, kind = purpose.partition("/")
            if kind == "LABEL":
                label_layers[layer] = (int(fields[2]), int(fields[3]))
    elif len(fields) == 4 and fields[0] == "DIEAREA":
        outline_layer = (int(fields[2]), int(fields[3]))
if not label_layers or outline_layer is None:
    stop(f"{args.map} gives no label or outline layers")

# outline and pin shapes of the abstract
try:
    abstract = open(args.abstract).read()
except OSError as error:
    stop(f"cannot read {args.abstract}: {error}")
macro = re.search(rf"^MACRO {re.escape(args.block)}\n(.*?)^END {re.escape(args.block)}$", abstract, re.S | re.M)
if not macro:
    stop(f"{args.abstract} has no macro {args.block}")
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(1), re.M)
foreign = re.search(r"^\s*FOREIGN \S+ (\S+) (\S+) ;", macro.group(1), re.M)
if not size:
    stop(f"{args.abstract} gives no size of {args.block}")
origin = (float(foreign.group(1)), float(foreign.group(2))) if foreign else (0.0, 0.0)
pins = {}
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", macro.group(1), re.S | re.M):
    name, body = pin.groups()
    shapes = []
    layer = None
    for line in body.splitlines():
        line = line.strip()
        if line.startswith("LAYER "):
            layer = line.split()[1]
        elif line.startswith("RECT "):
            x0, y0, x1, y1 = (float(value) for value in line.split()[1:5])
            shapes.append((layer, db.DBox(x0, y0, x1, y1)))
        elif line.startswith(("POLYGON", "VIA")):
            stop(f"{args.abstract}: pin {name} has a shape other than RECT")
    if not shapes:
        stop(f"{args.abstract}: pin {name} has no shapes")
    pins[name] = shapes

# the block's stream
block_layout = db.Layout()
try:
    block_layout.read(args.block_gds)
except RuntimeError as error:
    stop(f"cannot read {args.block_gds}: {error}")
tops = [cell.name for cell in block_layout.top_cells()]
if tops != [args.block]:
    stop(f"{args.block_gds} has the top cells {', '.join(tops)}, not {args.block} alone")
block_cell = block_layout.cell(args.block)

# outline
width, height = float(size.group(1)), float(size.group(2))
expected = db.DBox(-origin[0], -origin[1], width - origin[0], height - origin[1])
outline_index = block_layout.find_layer(*outline_layer)
outlines = [] if outline_index is None else [shape.dbox for shape in block_cell.shapes(outline_index).each()]
if outlines == [expected]:
    say(f"block outline                      {width} x {height} um, as in the abstract")
else:
    say(f"block outline                      {', '.join(str(box) for box in outlines) or 'none'}, "
        f"abstract {expected}")
    failures.append(f"the stream's outline of {args.block} is not the abstract's {expected}")

# pin labels against the pin shapes of the abstract
labelled = set()
label_misses = []
label_count = 0
for layer, (gds_layer, datatype) in sorted(label_layers.items()):
    index = block_layout.find_layer(gds_layer, datatype)
    if index is None:
        continue
    for shape in block_cell.shapes(index).each():
        if not shape.is_text():
            continue
        label_count += 1
        text = shape.dtext
        point = db.DPoint(text.x, text.y)
        if text.string not in pins:
            label_misses.append(f"label {text.string} on {layer} at {point} names no pin of the abstract")
        elif any(shape_layer == layer and box.contains(point) for shape_layer, box in pins[text.string]):
            labelled.add(text.string)
        else:
            label_misses.append(f"label {text.string} on {layer} at {point} stands outside the abstract's "
                                f"pin shapes ({', '.join(f'{shape_layer} {box}' for shape_layer, box in pins[text.string])})")
for name in sorted(set(pins) - labelled):
    label_misses.append(f"pin {name} of the abstract has no label within its shapes")
say(f"{'pin labels in the block stream':34} {label_count}, {len(labelled)} of the abstract's {len(pins)} pins "
    f"labelled within their shapes")
for text in label_misses:
    say(f"  {text}")
if label_misses:
    failures.append(f"{len(label_misses)} pin labels disagree with the abstract, first: {label_misses[0]}")

# the trial's own stream from its DEF, the block as an empty cell of its name
config = db.LEFDEFReaderConfiguration()
config.map_file = args.map
config.lef_files = [args.tech_lef, args.abstract]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
try:
    layout.read(args.def_file, options)
except RuntimeError as error:
    stop(f"cannot read {args.def_file}: {error}")
top = layout.cell(args.top)
if top is None:
    stop(f"{args.def_file} has no cell {args.top}")
placeholder = layout.cell(args.block)
if placeholder is None or not placeholder.is_empty():
    stop(f"{args.def_file} does not place {args.block} as an empty cell")

# cells of both streams that share a name
block_names = {block_layout.cell(index).name for index in block_cell.called_cells()}
shared = sorted(name for name in block_names
                if layout.cell(name) is not None and layout.cell(name).cell_index() in top.called_cells())
if layout.dbu != block_layout.dbu:
    stop(f"{args.def_file} and {args.block_gds} differ in database unit")


# Shapes are compared by GDS layer and datatype, since the DEF reader also names its layers.
def content(cell_layout, cell):
    shapes = {}
    for index in cell_layout.layer_indexes():
        info = cell_layout.get_info(index)
        shapes.setdefault((info.layer, info.datatype), []).extend(str(shape) for shape in cell.shapes(index).each())
    shapes = {key: sorted(value) for key, value in shapes.items() if value}
    instances = sorted(f"{cell_layout.cell(instance.cell_index).name} {instance.dcplx_trans} {instance.na} {instance.nb} "
                       f"{instance.da} {instance.db}" for instance in cell.each_inst())
    return shapes, instances


clashes = []
for name in shared:
    same = content(layout, layout.cell(name)) == content(block_layout, block_layout.cell(name))
    say(f"  shared cell {name}: {'identical' if same else 'DIFFERENT'}")
    if not same:
        clashes.append(name)
say(f"{'cells shared by both streams':34} {len(shared)}, {len(shared) - len(clashes)} identical")
if clashes:
    failures.append(f"cells of one name differ between the block's stream and the trial's: {', '.join(clashes)}")

# merged stream: the block's layout in place of the empty cell
# Shared cells were just found identical, so the block's copy may replace the trial's own.
if not failures:
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(args.block_gds, merge)
    merged = layout.cell(args.block)
    if merged.dbbox() != block_cell.dbbox():
        stop(f"{args.block} in the merged stream spans {merged.dbbox()}, not {block_cell.dbbox()}")
    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    if empty:
        stop(f"cells without layout in the merged stream: {' '.join(empty)}")
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    result.write(args.out)
    say(f"{'merged stream':34} {args.out}, {result.cells()} cells")
    say(f"{'':34} checked for shared cells, outline and pin labels; no DRC, LVS or antenna check")
say(f"{'stream':34} {time.time() - start:.1f} s")

with open(args.report, "a") as report:
    for line in lines:
        report.write(line + "\n")
for text in failures:
    print(f"chip trial: FAIL {text}")
sys.exit(1 if failures else 0)
