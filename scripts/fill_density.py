# Activ, GatPoly and metal fill

import os
import re
import sys
import time

import pya

start = time.time()


def report(message):
    print(f"Fill: {message} ({time.time() - start:.0f} s)", flush=True)


def fail(message):
    print(f"Fill: {message}", flush=True)
    sys.exit(1)


for name in ("input", "def", "output"):
    if name not in globals():
        fail(f"no -rd {name}=FILE given")
for name in ("input", "def"):
    if not os.path.isfile(globals()[name]):
        fail(f"missing {globals()[name]}")

# Kit layers as GDS layer numbers
ACTIV = 1
GATPOLY = 5
CONT = 6
NSD = 7
PSD = 14
TRANS = 26
SALBLOCK = 28
NWELL = 31
NBULAY = 32
EDGESEAL = 39
THICKGATEOX = 44
PWELL = 46
NOMETFILLER = 160
FEOL = (ACTIV, GATPOLY, CONT, NSD, PSD, TRANS, SALBLOCK, NWELL, NBULAY, THICKGATEOX, PWELL)
METALS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILLER = 22
NOFILL = 23
SLIT = 24

# Read the DEF
# The component masters, the rows and the monitor corner (the largest Metal1
# blockage, beside the narrow strips that close its edges) are all that is
# needed, so the nets are never read.
units = None
die_area = None
masters = set()
rows = []
corner = None
section = None


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


with open(globals()["def"]) as lines:
    for line in lines:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        found = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
        if found:
            rows.append((found.group(1), *[int(value) for value in found.groups()[1:]]))
        if re.match(r"(COMPONENTS|BLOCKAGES) ", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS" and line.lstrip().startswith("- "):
            masters.add(line.split()[2])
        elif section == "BLOCKAGES":
            found = re.match(r"\s*- LAYER Metal1 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                box = [int(value) / units for value in found.groups()]
                if corner is None or area(box) > area(corner):
                    corner = box
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            die_area = [int(value) for value in found.groups()]
        if line.startswith(("NETS", "SPECIALNETS")):
            break
if units is None or die_area is None or not masters or not rows:
    fail("the DEF has no units, die area, components or rows")
if corner is None:
    fail("no Metal1 blockage for the monitor corner in the DEF")
report(f"{len(masters)} component masters, {len(rows)} rows, monitor corner "
       f"{corner[0]:.2f} {corner[1]:.2f} {corner[2]:.2f} {corner[3]:.2f} um")

# Read the site heights
# The rows are taken out whole, so their height comes from the same cell
# library that the layout was made with.
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
site_lef = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")
if not os.path.isfile(site_lef):
    fail(f"missing {site_lef}")
site_heights = {}
with open(site_lef) as lines:
    site = None
    for line in lines:
        fields = line.split()
        if fields[:1] == ["SITE"]:
            site = fields[1]
        elif site and fields[:1] == ["SIZE"]:
            site_heights[site] = float(fields[3])
            site = None
missing_sites = {row[0] for row in rows} - set(site_heights)
if missing_sites:
    fail(f"no size for the sites {' '.join(sorted(missing_sites))} in {site_lef}")

layout = pya.Layout()
layout.read(globals()["input"])
top = layout.top_cell()
dbu = layout.dbu
report(f"read {globals()['input']}, top cell {top.name}")


def microns(value):
    return int(round(value / dbu))


def shapes(number, datatypes=None, cells=None):
    region = pya.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number or (datatypes is not None and info.datatype not in datatypes):
            continue
        iterator = top.begin_shapes_rec(index)
        if cells:
            iterator.unselect_cells(cells)
        region.insert(iterator)
    return region.merged()


def tiles(cell_index):
    count = 0
    for parent in layout.cell(cell_index).each_parent_inst():
        instance = parent.inst()
        count += instance.na * instance.nb if instance.is_regular_array() else 1
    return count


# Find the area inside the seal ring
seal = shapes(EDGESEAL, [0])
inside = seal.holes()
if inside.is_empty():
    fail("no seal ring in the GDS")

# Keep Activ and GatPoly fill away from every component
# Each placed instance is taken out with its own geometry's box, grown by
# 1.5 um, the largest of the Activ and GatPoly filler distances (AFil.i to
# PWell:block). The rows go whole, because their filler cells leave no room.
margin = microns(1.5)
component_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name in masters]
placed = set(component_cells)
blocked = pya.Region()
components = 0
for instance in top.each_inst():
    if instance.cell_index in placed:
        blocked.insert(instance.bbox())
        components += 1
for site, x, y, sites, _, site_step, _ in rows:
    row = pya.DBox(x / units, y / units, (x + sites * site_step) / units, y / units + site_heights[site])
    blocked.insert(row.to_itype(dbu))

# Take out front-end shapes of other cells
# This covers the seal ring's own Activ, Cont and pSD.
for number in FEOL:
    blocked += shapes(number, cells=component_cells)
blocked = blocked.merged().sized(margin)

# Take out the monitor corner and the no-fill areas
keepout = pya.Region(pya.Box(*[microns(value) for value in corner]))
blocked += keepout.sized(margin)
blocked += shapes(ACTIV, [NOFILL]) + shapes(GATPOLY, [NOFILL])
front_area = inside.sized(-margin) - blocked
report(f"{components} instances and {len(rows)} rows kept out, "
       f"{front_area.area() * dbu * dbu / 1e6:.3f} mm2 left for Activ and GatPoly fill")

# Draw the Activ and GatPoly tile
# One 3.4 x 3.4 um Activ square a 5 um pitch is crossed by a 4.0 x 1.4 um
# GatPoly bar, which overhangs it by 0.3 um on both sides (GFil.j asks for
# 0.18 um) and leaves 1.0 um to the next bar (GFil.c asks for 0.8 um).
pitch = microns(5.0)
front_cell = layout.create_cell("Act_GatP_RSS_FILL_CELL")
front_cell.shapes(layout.layer(ACTIV, FILLER)).insert(pya.DBox(0.8, 0.8, 4.2, 4.2).to_itype(dbu))
front_cell.shapes(layout.layer(GATPOLY, FILLER)).insert(pya.DBox(0.5, 1.8, 4.5, 3.2).to_itype(dbu))

# Fill Activ and GatPoly
# Every tile sits on one grid from the die origin, so tiles of separate
# areas can never come closer than tiles of one area.
top.fill_region(front_area, front_cell.cell_index(), pya.Box(0, 0, pitch, pitch), pya.Point(0, 0),
                None, pya.Vector(0, 0), None, pya.Box())
count = tiles(front_cell.cell_index())
report(f"Activ {count} tiles, {count * 3.4 * 3.4:.0f} um2 added")
report(f"GatPoly {count} tiles, {count * 4.0 * 1.4:.0f} um2 added")

# Find the short metal windows
# Metal density is counted as the kit's deck counts it, drawn and filler
# shapes without slits, in 800 um windows. Windows start every 200 um and
# also end flush with the right and top die edges. Fill in the monitor
# corner is not counted, because it is cut away after this step. A window
# under 30% is filled up to 30%, so that the 25% minimum keeps some margin.
die = pya.DBox(*[value / units for value in die_area]).to_itype(dbu)
window = microns(800.0)
step = microns(200.0)
target = 0.30
positions_x = sorted(set(list(range(die.left, die.right - window + 1, step)) + [die.right - window]))
positions_y = sorted(set(list(range(die.bottom, die.top - window + 1, step)) + [die.top - window]))
windows = [pya.Box(x, y, x + window, y + window) for x in positions_x for y in positions_y]
squares = [pya.Box(x, y, min(x + step, die.right), min(y + step, die.top))
           for x in range(die.left, die.right, step) for y in range(die.bottom, die.top, step)]

# Keep metal fill out of pads and macros
# Fill never goes inside a pad or SRAM on a layer that it draws, so their
# own layout stays as the kit made it. Standard cells draw on Metal1, so the
# routing over them is filled like any other.
row_height = microns(max(site_heights.values()))
macros = {}
for instance in top.each_inst():
    if instance.cell_index in placed and instance.bbox().height() > row_height:
        macros.setdefault(instance.cell_index, []).append(instance.bbox())

# Draw the metal tiles
# Each tile sits 0.21 um inside its box, so that tiles keep the 0.42 um of
# M2Fil.b to each other and of M2Fil.c to other metal (the same for Metal3
# to Metal5). Big tiles go first and smaller ones into what is left.
space = microns(0.42)
sizes = {"big": 3.0, "medium": 2.0, "small": 1.0}

# Keep the tiles 1 um from other metal
# At the 0.42 um minimum, tiles beside long signal wires added as much
# capacitance as the kit's fill, with a tenth of its area, and cost about
# 0.1 ns of setup slack in the worst case, so they keep 1 um away.
clearance = microns(1.0)
metal_cells = {}
for metal, number in METALS.items():
    for kind, size in sizes.items():
        cell = layout.create_cell(f"Met{metal[-1]}_RSS_{kind.upper()}_FILL_CELL")
        cell.shapes(layout.layer(number, FILLER)).insert(
            pya.Box(space // 2, space // 2, space // 2 + microns(size), space // 2 + microns(size)))
        metal_cells[(metal, kind)] = cell.cell_index()

# Read each metal layer hierarchically
# A flat merge of the SRAMs' own Metal2 takes minutes, the hierarchical
# one seconds.
store = pya.DeepShapeStore()
store.threads = 4
trans = shapes(TRANS).sized(microns(1.0))
no_metal_fill = shapes(NOMETFILLER)
def fill_metal(metal, number, clearance, target):
    """Fill the windows of one metal that are under the target; return the lowest ratio before."""
    datatypes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number:
            datatypes[info.datatype] = pya.Region(top.begin_shapes_rec(index), store)
    if 0 not in datatypes:
        fail(f"no {metal} in the GDS")
    density = datatypes[0]
    if FILLER in datatypes:
        density = density + datatypes[FILLER]
    density = density.merged()
    if SLIT in datatypes:
        density -= datatypes[SLIT]
    density.flatten()
    density -= keepout

    # Pick the short windows
    ratios = [(density.area(box) / box.area(), index) for index, box in enumerate(windows)]
    short = sorted(entry for entry in ratios if entry[0] < target)
    report(f"{metal} {len(short)} windows under {target:.0%}, lowest {min(ratios)[0]:.1%}, clearance {clearance * dbu:.2f} um")
    if not short:
        return min(ratios)[0]

    # Find the free area of the short windows
    # Every datatype of the layer blocks fill, no-fill areas included. Pads
    # and macros that draw the layer are taken out by their outlines, so
    # their own shapes are not read again. Shapes are read a spacing beyond
    # the windows, or fill at a window's edge could meet metal just outside.
    reach = pya.Region()
    for _, index in short:
        reach.insert(windows[index])
    reach.merge()
    occupied = shapes(number, cells=list(macros)) & reach.sized(clearance)
    for cell_index, boxes in macros.items():
        if not layout.cell(cell_index).bbox_per_layer(layout.layer(number, 0)).empty():
            occupied.insert(boxes)
    free = (reach & inside.sized(-space // 2)) - occupied.sized(clearance - space // 2)
    free -= trans + no_metal_fill + keepout.sized(space)
    report(f"{metal} {free.area() * dbu * dbu:.0f} um2 free")

    # Fill the short windows
    # The lowest window goes first. It is filled one 200 um square at a time
    # until it reaches the target, which also keeps each fill call small.
    # Only squares wholly inside a window count towards it. Each polygon
    # gets its own grid, and polygons that no tile fits go on to the next
    # size with the rest.
    added = {}
    for ratio, index in short:
        box = windows[index]
        inner = [square for square, bounds in enumerate(squares)
                 if box.contains(bounds.p1) and box.contains(bounds.p2)]
        need = (target - ratio) * box.area() - sum(added.get(square, 0.0) for square in inner)
        for square in inner:
            if need <= 0:
                break
            if square in added:
                continue
            part = free & pya.Region(squares[square])
            area = 0.0
            for kind, size in sizes.items():
                if part.is_empty():
                    break
                pitch = microns(size) + space
                remaining = pya.Region()
                unfilled = pya.Region()
                top.fill_region(part, metal_cells[(metal, kind)], pya.Box(0, 0, pitch, pitch), None,
                                remaining, pya.Vector(0, 0), unfilled, pya.Box())
                rest = remaining + unfilled
                area += round((part.area() - rest.area()) / (pitch * pitch)) * microns(size) ** 2
                part = rest
            added[square] = area
            need -= area
    report(f"{metal} {sum(added.values()) * dbu * dbu:.0f} um2 added in {len(added)} squares")
    return min(ratios)[0]


# Fill each metal
# A first pass keeps the tiles 1 um from other metal. Where a window is
# still short, a second pass fills it at the deck's 0.42 um spacing, and a
# third reading must find every window at the deck's 25% at least.
for metal, number in METALS.items():
    fill_metal(metal, number, clearance, 0.30)
    fill_metal(metal, number, space, 0.30)
    lowest = fill_metal(metal, number, space, 0.25)
    if lowest < 0.25:
        fail(f"{metal} has a window at {lowest:.1%} after fill, under the deck's 25%")

layout.write(globals()["output"])
report(f"wrote {globals()['output']}")
