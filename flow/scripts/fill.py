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
METAL2 = (10, 0)
METAL2_PIN = (10, 2)
METAL2_FILLER = (10, 22)
METAL2_NOFILL = (10, 23)
METAL2_SLIT = (10, 24)
NO_METAL_FILLER = (160, 0)
OUTLINES = [(189, 0), (189, 4)]
BOND_PAD = "bondpad"

# ACTIV AND GATPOLY FILL PATTERN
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

# METAL2 FILL PATTERN
# Each 1 um square (M2Fil.a1) stands in a 1.42 um footprint, so that squares in one footprint grid
# keep the 0.42 um filler space (M2Fil.b), and squares in different gaps keep it too, since each
# lies 0.21 um inside its gap. The keep-out distances are less the half space that the footprint
# adds. Layers in one group are merged before they are sized, which saves the pins' own pass over
# the die.
SQUARE = 1.0
SPACE = 0.42
HALF_SPACE = SPACE / 2
METAL2_SPACES = [
    ([METAL2, METAL2_PIN], SPACE - HALF_SPACE),  # M2Fil.c
    ([METAL2_FILLER], SPACE - HALF_SPACE),  # M2Fil.b
    ([TRANS], 1.0 - HALF_SPACE),  # M2Fil.d
    ([METAL2_NOFILL, METAL2_SLIT, NO_METAL_FILLER], 0.0),
]
PASSES = 4
TILE = 50.0


def fail(text):
    print(f"fill.py: {text}")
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

# ACTIV AND GATPOLY FILL FRAME
# Outlines come from the child cells only, because the top cell's own outline covers the die.
# Bond pads have no outline, so their boxes are cut out as well.
seal = shapes(EDGESEAL)
seal.merge()
frame = seal.holes()
if frame.is_empty():
    fail(f"{input} has no seal ring on EdgeSeal {EDGESEAL[0]}/{EDGESEAL[1]}")  # noqa: F821
seal_frame = frame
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

# ACTIV AND GATPOLY FILL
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

# METAL2 FILL
# The kit's metal fill steps its squares from one origin per gap, so most of the narrow gaps
# between routes keep none, and one 800 um window over bank 5 and the egress strip held 24.976%
# of Metal2 against 25% (M2Fil.h, 43645b4 run). Each pass here fits its grid to every gap left by
# the last one. The frame is cut into tiles with a space between them, because one gap region
# over the whole die is a single polygon with millions of holes, and the fill had not ended on it
# after 20 minutes.
if shapes(METAL2_FILLER).is_empty():
    fail(f"{input} has no Metal2 fill yet; the kit's metal fill runs first")  # noqa: F821
tiles = pya.Region()
box = seal_frame.bbox()
for x in range(box.left, box.right, micron(TILE)):
    for y in range(box.bottom, box.top, micron(TILE)):
        tiles.insert(pya.Box(x, y, x + micron(TILE - SPACE), y + micron(TILE - SPACE)))
keepout = pya.Region()
for layers, space in METAL2_SPACES:
    group = pya.Region()
    for layer in layers:
        group += shapes(layer)
    keepout += group.sized(micron(space))
gaps = (seal_frame & tiles) - keepout

# The squares stand on a scratch layer until they join the kit's fill.
scratch = layout.layer(pya.LayerInfo("metal_fill_scratch"))
square_cell = layout.create_cell("Met2_GAP_FILL_CELL")
square_cell.shapes(scratch).insert(
    pya.DBox(HALF_SPACE, HALF_SPACE, HALF_SPACE + SQUARE, HALF_SPACE + SQUARE))
step = micron(SQUARE + SPACE)
for _ in range(PASSES):
    left = pya.Region()
    top.fill_region(gaps, square_cell.cell_index(), pya.Box(0, 0, step, step), pya.Vector(step, 0),
                    pya.Vector(0, step), None, left, pya.Vector(0, 0), None, pya.Box())
    if left.area() == gaps.area():
        break
    gaps = left

squares = 0
for instance in top.each_inst():
    if instance.cell_index == square_cell.cell_index():
        squares += instance.cell_inst.size()
target = top.shapes(layout.layer(*METAL2_FILLER))
before = target.size()
target.insert(pya.Region(top.begin_shapes_rec(scratch)))
layout.delete_cell(square_cell.cell_index())
layout.delete_layer(scratch)
if target.size() - before != squares:
    fail(f"{squares} Metal2 squares placed but {target.size() - before} written")

layout.write(output)  # noqa: F821

# DENSITY
# The die area is the seal ring's boundary when the layout has one, as in the kit's density deck.
die = shapes(EDGESEAL_BOUNDARY)
die_area = die.area() if not die.is_empty() else top.bbox().area()
store = pya.DeepShapeStore()
store.threads = 4
activ_density = 100.0 * merged_area([ACTIV, ACTIV_MASK, ACTIV_FILLER], store) / die_area
gatpoly_density = 100.0 * merged_area([GATPOLY, GATPOLY_FILLER], store) / die_area
print(f"fill.py: {count} Activ:filler and {count} GatPoly:filler shapes and {squares} Metal2:filler "
      f"squares in {top.name}, Activ {activ_density:.2f}%, GatPoly {gatpoly_density:.2f}% of the die, "
      f"{time.time() - start:.0f} s")
