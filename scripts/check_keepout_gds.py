# Monitor corner in the final GDS

import os
import re
import sys

import pya

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
failures = 0


def result(passed, message):
    global failures
    print(("PASS " if passed else "FAIL ") + message, flush=True)
    if not passed:
        failures += 1


def unmeasured(message):
    print("FAIL " + message)
    print("Keep-out GDS: cannot go on")
    sys.exit(1)


# Take the GDS, the kit's layer map and the region file
# The region file holds the keep-out and die boxes in microns, as the layout
# check writes them.
for name in ("gds", "map", "region"):
    if name not in globals():
        unmeasured(f"no -rd {name}=FILE given")
    if not os.path.isfile(globals()[name]):
        unmeasured(f"missing {globals()[name]}")

# Read the layer map
# Each line gives a layer name, its purposes, and the GDS layer and datatype.
# Text lines name the layer as NAME with Metal1/PIN. Every datatype of the
# five layer numbers counts in the corner, listed in the map or not.
layers = {metal: {} for metal in METALS}
with open(globals()["map"]) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) != 4 or fields[0].startswith("#"):
            continue
        name, purposes, number, datatype = fields
        if name == "NAME":
            name = purposes.split("/")[0]
            purposes = "TEXT"
        if name in layers and number.isdigit() and datatype.isdigit():
            layers[name].setdefault(int(number), {})[int(datatype)] = purposes
for metal in METALS:
    numbers = list(layers[metal])
    if len(numbers) != 1:
        unmeasured(f"{metal} has {len(numbers)} GDS layer numbers in {globals()['map']}")
    if not any("FILL" in purposes for purposes in layers[metal][numbers[0]].values()):
        unmeasured(f"{metal} has no fill datatype in {globals()['map']}")
number_of = {metal: next(iter(layers[metal])) for metal in METALS}
print("Keep-out GDS: layers " + ", ".join(f"{metal} {number_of[metal]}" for metal in METALS), flush=True)

# Read the keep-out and the die
boxes = {}
with open(region) as lines:
    for line in lines:
        found = re.match(r"^(keepout|die) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$", line.strip())
        if not found:
            unmeasured(f"unparsed line in {region}: {line.strip()}")
        boxes[found.group(1)] = pya.DBox(*[float(value) for value in found.groups()[1:]])
for name in ("keepout", "die"):
    if name not in boxes:
        unmeasured(f"no {name} box in {region}")

print(f"Keep-out GDS: reading {gds}", flush=True)
layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    unmeasured(f"{len(tops)} top cells in {gds}")
top = tops[0]
keepout = boxes["keepout"].to_itype(layout.dbu)
print(f"Keep-out GDS: top cell {top.name}, corner {boxes['keepout']} um", flush=True)

# Hold the outline to the die
outline = top.dbbox()
die = boxes["die"]
within = die.enlarged(0.01, 0.01).contains(outline.p1) and die.enlarged(0.01, 0.01).contains(outline.p2)
result(within and outline.height() > outline.width(),
       f"GDS extent {outline.width():.1f} x {outline.height():.1f} um within the die "
       f"{die.width():.1f} x {die.height():.1f} um, taller than wide")

# Count the shapes in the corner
# A shape counts where its area overlaps the corner, so that a rail which
# ends on the corner's edge does not.
corner_region = pya.Region(keepout)
total = 0
for metal in METALS:
    number = number_of[metal]
    purposes = layers[metal][number]
    counts = {}
    fill_found = False
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        kind = purposes.get(info.datatype, f"datatype {info.datatype}")
        if "FILL" in kind:
            fill_found = fill_found or not top.begin_shapes_rec(index).at_end()
        overlap = pya.Region(top.begin_shapes_rec_touching(index, keepout)) & corner_region
        texts = top.begin_shapes_rec_touching(index, keepout)
        texts.shape_flags = pya.Shapes.STexts
        labels = 0
        while not texts.at_end():
            if keepout.contains(texts.trans() * texts.shape().text.trans.disp.to_p()):
                labels += 1
            texts.next()
        found = overlap.count() + labels
        if found:
            counts[f"{info.layer}/{info.datatype} {kind}"] = found
    result(fill_found, f"{metal} fill present in the GDS (layer {number})")
    detail = ", ".join(f"{count} on {key}" for key, count in sorted(counts.items()))
    found = sum(counts.values())
    total += found
    result(found == 0, f"{found} {metal} shapes in the keep-out{': ' + detail if detail else ''}")

print(f"Keep-out GDS: {total} shapes of Metal1 to Metal5 in the corner", flush=True)
if failures:
    print(f"Keep-out GDS: {failures} failed")
    sys.exit(1)
print("Keep-out GDS: all passed")
