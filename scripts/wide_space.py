# Wide-line TopMetal2 spacing

import sys

import pya

RULE = "TM2.bR"
TOP_METAL2 = (134, 0)
INDUCTOR = (27, 0)
SPACE = 5.0
HALF_WIDTH = 2.5
RUN = 50.0
SHOWN = 5


def fail(message):
    print(f"FAIL {message}")
    print("Wide space: cannot go on")
    sys.exit(1)


# Take the GDS and its top cell
for name in ("gds", "top"):
    if name not in globals():
        fail(f"no {name} given (-rd {name}=...)")
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")
cell = layout.cell(top)
if cell is None:
    fail(f"{gds} has no cell {top}")


def region(pair):
    index = layout.find_layer(*pair)
    if index is None:
        return pya.Region()
    return pya.Region(cell.begin_shapes_rec(index))


# Find the wide lines
# As the kit's rule: drawn TopMetal2 off inductors, and of it the parts
# that a 2.5 um shrink leaves, grown back.
metal = region(TOP_METAL2) - region(INDUCTOR)
metal.merge()
if metal.is_empty():
    fail(f"{gds} has no drawn TopMetal2 in {top}")
unit = layout.dbu
wide = metal.sized(-round(HALF_WIDTH / unit)).sized(round(HALF_WIDTH / unit))

# Space beside a wide line
# Every gap under 5 um whose edges run side by side for over 50 um, and of
# those each that has a wide line on one side.
gaps = metal.space_check(round(SPACE / unit), False, pya.Metrics.Euclidian, None, round(RUN / unit) + 1, None)
close = gaps.interacting(wide)
print(f"  TopMetal2: {metal.count()} shapes, {wide.count()} wide, {gaps.count()} long gaps under {SPACE} um")

# Report the markers
found = close.count()
if found:
    centres = sorted((pair.bbox().center().y * unit, pair.bbox().center().x * unit) for pair in close.each())
    places = [f"({x:.2f}, {y:.2f})" for y, x in centres]
    more = f" and {found - SHOWN} more" if found > SHOWN else ""
    noun = "marker" if found == 1 else "markers"
    print(f"FAIL {RULE}: {found} {noun} at {', '.join(places[:SHOWN])}{more}")
    sys.exit(1)
print(f"PASS {RULE}: no marker")
