# Metal fill out of the monitor corner
#
# Run as: klayout -zz -r scripts/clear_keepout.py -rd def=DEF -rd input=GDS -rd output=GDS
#
# The fill script knows nothing of the southeast corner that the process and
# temperature monitor keeps free of Metal1 to Metal5. The corner is read from
# the DEF, and fill on those layers is cut away there.

import re
import sys

import pya

# Find the monitor corner
# It is the largest Metal1 routing blockage of the DEF, beside the narrow
# strips that close its edges.
units = None
corner = None


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


with open(globals()["def"]) as lines:
    for line in lines:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        found = re.match(r"\s*- LAYER Metal1 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            box = [int(value) / units for value in found.groups()]
            if corner is None or area(box) > area(corner):
                corner = box
        if line.startswith("END BLOCKAGES"):
            break
if corner is None:
    print("Keep-out: no Metal1 blockage in the DEF")
    sys.exit(1)
print(f"Keep-out: corner {corner[0]:.2f} {corner[1]:.2f} {corner[2]:.2f} {corner[3]:.2f} um")

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
box = pya.Box.new(pya.DBox(*corner).to_itype(layout.dbu))

# Cut the fill
# The fill script places fill cells, single or in arrays, in the top cell.
# Arrays that reach into the corner are split, and every fill instance of
# Metal1 to Metal5 that overlaps the corner is taken out.
metal_fill = re.compile(r"Met[1-5]_\w*FILL_CELL")
removed = 0
for instance in list(top.each_overlapping_inst(box)):
    if metal_fill.match(instance.cell.name) and instance.is_regular_array():
        instance.explode()
for instance in list(top.each_overlapping_inst(box)):
    if metal_fill.match(instance.cell.name):
        instance.delete()
        removed += 1

# Check the corner
# Metal1 to Metal5 are GDS layers 8, 10, 30, 50 and 67, drawn with datatype
# 0 and filled with datatype 22.
left = 0
for number in (8, 10, 30, 50, 67):
    for datatype in (0, 22):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec_overlapping(index, box)
        while not shapes.at_end():
            left += 1
            shapes.next()
print(f"Keep-out: {removed} fill cells removed, {left} shapes of Metal1 to Metal5 left in the corner")

layout.write(output)
if left > 0:
    sys.exit(1)
