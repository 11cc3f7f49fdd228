# Metal fill shapes of the final GDS
#
# Run as: klayout -zz -r scripts/fill_timing_shapes.py -rd gds=GDS -rd map=MAP -rd output=FILE

import os
import sys

import pya

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")


def fail(message):
    print(f"Fill shapes: FAIL {message}", flush=True)
    sys.exit(1)


for name in ("gds", "map", "output"):
    if name not in globals():
        fail(f"no -rd {name}=FILE given")
for name in ("gds", "map"):
    if not os.path.isfile(globals()[name]):
        fail(f"missing {globals()[name]}")

# Find the fill datatype of each layer
# The kit's layer map gives the GDS layer and datatype of the FILL purpose.
numbers = {}
with open(globals()["map"]) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[0] in LAYERS and fields[1] == "FILL":
            numbers[fields[0]] = (int(fields[2]), int(fields[3]))
missing = [layer for layer in LAYERS if layer not in numbers]
if missing:
    fail(f"no FILL entry for {' '.join(missing)} in {globals()['map']}")

# Read the GDS
layout = pya.Layout()
try:
    layout.read(globals()["gds"])
except RuntimeError as error:
    fail(f"cannot read {globals()['gds']}: {error}")
if len(layout.top_cells()) != 1:
    fail(f"{globals()['gds']} has no single top cell")
top = layout.top_cell()
unit = layout.dbu * 1000.0
if abs(unit - round(unit)) > 1e-9:
    fail(f"database unit {layout.dbu} um is no whole number of nanometres")
unit = int(round(unit))
print(f"Fill shapes: read {globals()['gds']}, top cell {top.name}", flush=True)

# Write the rectangles of each layer
# Each line holds the layer, the corners in nanometres and the origin: own
# for the tiles of the project's density fill, whose cells carry RSS in
# their names, and kit for the kit's filler. A polygon that is no rectangle
# is cut into rectangles, so that its area is still counted.
counts = {}
with open(globals()["output"], "w") as listing:
    for layer in LAYERS:
        number, datatype = numbers[layer]
        index = layout.find_layer(number, datatype)
        count = {"kit": 0, "own": 0}
        area = 0
        shapes = top.begin_shapes_rec(index) if index is not None else None
        while shapes is not None and not shapes.at_end():
            origin = "own" if "_RSS_" in shapes.cell().name else "kit"
            polygon = shapes.shape().polygon
            if polygon is None:
                fail(f"{layer} fill holds a shape without area in cell {shapes.cell().name}")
            polygon = polygon.transformed(shapes.trans())
            parts = [polygon] if polygon.is_box() else polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids)
            if any(not part.is_box() for part in parts):
                fail(f"{layer} fill polygon at {polygon.bbox()} is not rectilinear")
            for box in [part.bbox() for part in parts]:
                listing.write(f"{layer} {box.left * unit} {box.bottom * unit} "
                              f"{box.right * unit} {box.top * unit} {origin}\n")
                count[origin] += 1
                area += box.area()
            shapes.next()
        counts[layer] = count["kit"] + count["own"]
        print(f"Fill shapes: {layer} ({number}/{datatype}) {counts[layer]} rectangles, "
              f"{count['own']} of them the project's, {area * layout.dbu * layout.dbu:.0f} um2", flush=True)

# Every layer must carry fill
empty = [layer for layer in LAYERS if counts[layer] == 0]
if empty:
    os.remove(globals()["output"])
    fail(f"no fill shape on {' '.join(empty)}")
print(f"Fill shapes: wrote {sum(counts.values())} rectangles to {globals()['output']}", flush=True)
