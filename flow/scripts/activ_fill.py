import sys
import time

import pya

# LAYERS
ACTIV = (1, 0)
ACTIV_MASK = (1, 20)
ACTIV_FILLER = (1, 22)
ACTIV_NOFILL = (1, 23)
GATPOLY = (5, 0)
GATPOLY_FILLER = (5, 22)
GATPOLY_NOFILL = (5, 23)
CONT = (6, 0)
NSD_BLOCK = (7, 21)
PSD = (14, 0)
TRANS = (26, 0)
SALBLOCK = (28, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
EDGESEAL = (39, 0)
EDGESEAL_BOUNDARY = (39, 4)
PWELL_BLOCK = (46, 21)
OUTLINES = [(189, 0), (189, 4)]
BOND_PAD = "bondpad"

# FILL PATTERN
# The GatPoly:filler bar is 1.6 um high, because the kit's 1.4 um left global GatPoly at 14.81%
# of the die against 15% (GFil.g). Its 0.8 um end caps meet GFil.j.
ACTIV_BOX = pya.DBox(0.8, 0.0, 4.2, 3.4)
GATPOLY_BOX = pya.DBox(0.0, 0.9, 5.0, 2.5)
ROW_STEP = pya.DVector(5.0, 2.5)
COLUMN_STEP = pya.DVector(0.0, 5.0)

# KEEP-OUT DISTANCES
# The whole cell keeps the larger of the Activ:filler and GatPoly:filler spaces to each layer.
SPACES = {
    ACTIV: 1.1,  # AFil.c1, GFil.d
    GATPOLY: 1.1,  # AFil.c, GFil.d
    CONT: 1.1,  # AFil.c, GFil.d
    PSD: 1.1,  # GFil.d
    NSD_BLOCK: 1.1,  # GFil.d
    SALBLOCK: 1.1,  # GFil.d
    NWELL: 1.1,  # AFil.d, GFil.e
    NBULAY: 1.1,  # AFil.d, GFil.e
    TRANS: 1.1,  # AFil.e, GFil.f
    PWELL_BLOCK: 1.5,  # AFil.i
    ACTIV_FILLER: 0.42,  # AFil.b
    GATPOLY_FILLER: 0.8,  # GFil.c
    ACTIV_NOFILL: 0.0,
    GATPOLY_NOFILL: 0.0,
}
SEAL_SPACE = 4.9  # Seal.b


def fail(text):
    print(f"activ_fill.py: {text}")
    sys.exit(1)


def shapes(layer, search=None, min_depth=0):
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    if search is None:
        iterator = top.begin_shapes_rec(index)
    else:
        iterator = pya.RecursiveShapeIterator(layout, top, index, search, True)
    iterator.min_depth = min_depth
    return pya.Region(iterator)


def micron(value):
    return round(value / layout.dbu)


def merged_area(layers, store):
    indexes = [layout.find_layer(*layer) for layer in layers]
    regions = [pya.Region(top.begin_shapes_rec(index), store) for index in indexes if index is not None]
    if not regions:
        return 0
    region = regions[0]
    for other in regions[1:]:
        region += other
    return region.area()


start = time.time()
layout = pya.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()

# FILL FRAME
# Outlines come from the child cells only, because the top cell's own outline covers the die.
# Bond pads have no outline, so their boxes are cut out as well.
seal = shapes(EDGESEAL)
seal.merge()
frame = seal.holes()
if frame.is_empty():
    fail(f"{input} has no seal ring on EdgeSeal {EDGESEAL[0]}/{EDGESEAL[1]}")  # noqa: F821
frame = frame.sized(-micron(SEAL_SPACE))

outlines = pya.Region()
for layer in OUTLINES:
    outlines += shapes(layer, min_depth=1)
frame -= outlines
for instance in top.each_inst():
    if instance.cell.name.startswith(BOND_PAD):
        frame -= pya.Region(instance.bbox())

# KEEP-OUT
# Only shapes near the frame are read, which leaves the core rows and macros out of the work.
search = frame.sized(micron(max(SPACES.values()) + 1.0))
keepout = pya.Region()
for layer, space in SPACES.items():
    keepout += shapes(layer, search).sized(micron(space))
allowed = frame - keepout

# FILL
fill_cell = layout.create_cell("ActGatP_FILL_CELL")
fill_cell.shapes(layout.layer(*ACTIV_FILLER)).insert(ACTIV_BOX)
fill_cell.shapes(layout.layer(*GATPOLY_FILLER)).insert(GATPOLY_BOX)
footprint = (ACTIV_BOX + GATPOLY_BOX).to_itype(layout.dbu)
top.fill_region(allowed, fill_cell.cell_index(), footprint,
                pya.Vector(micron(ROW_STEP.x), micron(ROW_STEP.y)),
                pya.Vector(micron(COLUMN_STEP.x), micron(COLUMN_STEP.y)),
                pya.Point(0, 0), None, pya.Vector(0, 0), None, pya.Box())

# The fill goes into the top cell as plain shapes, since sign-off holds the GDS's cells to the
# database's.
count = 0
for instance in top.each_inst():
    if instance.cell_index == fill_cell.cell_index():
        count += instance.cell_inst.size()
for layer in (ACTIV_FILLER, GATPOLY_FILLER):
    index = layout.layer(*layer)
    filled = pya.Region(pya.RecursiveShapeIterator(layout, top, index))
    top.shapes(index).insert(filled)
layout.delete_cell(fill_cell.cell_index())
layout.write(output)  # noqa: F821

# DENSITY
# The die area is the seal ring's boundary when the layout has one, as in the kit's density deck.
die = shapes(EDGESEAL_BOUNDARY)
die_area = die.area() if not die.is_empty() else top.bbox().area()
store = pya.DeepShapeStore()
store.threads = 4
activ_density = 100.0 * merged_area([ACTIV, ACTIV_MASK, ACTIV_FILLER], store) / die_area
gatpoly_density = 100.0 * merged_area([GATPOLY, GATPOLY_FILLER], store) / die_area
print(f"activ_fill.py: {count} Activ:filler and {count} GatPoly:filler shapes in {top.name}, "
      f"Activ {activ_density:.2f}%, GatPoly {gatpoly_density:.2f}% of the die, {time.time() - start:.0f} s")
