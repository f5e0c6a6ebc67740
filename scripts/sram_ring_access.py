import re
import sys

import klayout.db as kdb

if len(sys.argv) != 4:
    sys.exit("usage: sram_ring_access.py LEF_IN GDS LEF_OUT")
lef_in, gds_file, lef_out = sys.argv[1:]

# met4 spacing to wide shapes in the technology LEF
SPACING = 0.4
MET4_GDS_LAYER = 71
VIA4_DATATYPE = 44

text = open(lef_in).read()
macro = re.search(r"^MACRO (\S+)", text, re.M).group(1)
width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())


def rects_after(line_index, lines):
    rects = []
    for line in lines[line_index + 1:]:
        match = re.match(r"\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", line)
        if not match:
            break
        rects.append(tuple(float(value) for value in match.groups()))
    return rects


# ring strips: full-height met4 shapes of the supply pins
lines = text.split("\n")
strips = []
pin = None
for index, line in enumerate(lines):
    match = re.match(r"\s*PIN (\S+)", line)
    if match:
        pin = match.group(1)
    elif re.match(r"\s*END (\S+)", line):
        pin = None
    elif pin in ("vccd1", "vssd1") and re.match(r"\s*LAYER met4 ;", line):
        for x0, y0, x1, y1 in rects_after(index, lines):
            if y1 - y0 > height / 2:
                strips.append((pin, x0, y0, x1, y1))
if len(strips) != 4:
    sys.exit(f"{macro}: expected 4 met4 ring strips, found {len(strips)}")

# openings between each strip end and the macro's bottom and top edges
openings = []
for pin, x0, y0, x1, y1 in strips:
    openings.append((pin, (x0 - SPACING, 0.0, x1 + SPACING, y0)))
    openings.append((pin, (x0 - SPACING, y1, x1 + SPACING, height)))

# the GDS must hold no met4 inside an opening
layout = kdb.Layout()
layout.read(gds_file)
cell = layout.cell(macro)
if cell is None:
    sys.exit(f"{gds_file} holds no cell {macro}")
dbu = layout.dbu
met4 = kdb.Region()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer == MET4_GDS_LAYER and info.datatype != VIA4_DATATYPE:
        met4.insert(kdb.Region(cell.begin_shapes_rec(layer_index)))
for pin, (x0, y0, x1, y1) in openings:
    box = kdb.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
    overlap = met4 & kdb.Region(box)
    if not overlap.is_empty():
        sys.exit(f"{macro}: met4 in the GDS at {overlap.bbox().to_dtype(dbu)}, inside the {pin} opening "
                 f"{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}")


def subtract(rect, cut):
    x0, y0, x1, y1 = rect
    cx0, cy0, cx1, cy1 = cut
    if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
        return [rect]
    pieces = []
    if cy0 > y0:
        pieces.append((x0, y0, x1, cy0))
    if cy1 < y1:
        pieces.append((x0, cy1, x1, y1))
    middle_y0, middle_y1 = max(y0, cy0), min(y1, cy1)
    if cx0 > x0:
        pieces.append((x0, middle_y0, cx0, middle_y1))
    if cx1 < x1:
        pieces.append((cx1, middle_y0, x1, middle_y1))
    return pieces


# cut the openings out of the met4 obstruction
output = []
in_obs = False
in_met4 = False
removed = 0.0
for line in lines:
    if re.match(r"\s*OBS\b", line):
        in_obs = True
    elif in_obs and re.match(r"\s*END\s*$", line):
        in_obs = False
    elif in_obs and re.match(r"\s*LAYER\s", line):
        in_met4 = re.match(r"\s*LAYER\s+met4\s*;", line) is not None
    match = re.match(r"(\s*)RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", line)
    if not (in_obs and in_met4 and match):
        output.append(line)
        continue
    indent = match.group(1)
    rect = tuple(float(value) for value in match.groups()[1:])
    pieces = [rect]
    for _, opening in openings:
        pieces = [piece for part in pieces for piece in subtract(part, opening)]
    if pieces == [rect]:
        output.append(line)
        continue
    area = (rect[2] - rect[0]) * (rect[3] - rect[1])
    removed += area - sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in pieces)
    for x0, y0, x1, y1 in pieces:
        output.append(f"{indent}RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
if removed <= 0.0:
    sys.exit(f"{macro}: no met4 obstruction lay in the openings")

with open(lef_out, "w") as handle:
    handle.write("\n".join(output))
print(f"{macro}: {len(openings)} openings to the met4 ring strips, {removed:.2f} um2 of met4 obstruction removed")
