import argparse
import os
import re
import sys

import klayout.db as kdb

# The report helpers are shared with the checks in scripts.
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir, "scripts"))
from checks import KIT_LAYERS, Checks, read_layer_table

TOP = "crowbar_rsq"

# The kit's seal ring is drawn on EdgeSeal and closed on every metal, inside an EdgeSeal
# boundary box that the flow sizes to the die. Its metal ring lies 32 um inside the die edge.
RING_LAYERS = ["EdgeSeal", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
EDGE_BAND_UM = 60.0

checks = Checks("handoff_gds")


def read_die(path):
    """Width and height of the LEF's macro crowbar_rsq, in um."""
    try:
        text = open(path).read()
    except OSError as error:
        checks.stop(f"cannot read {path}: {error}")
    macro = re.search(rf"^MACRO {TOP}\s*$(.*?)^END {TOP}\s*$", text, re.MULTILINE | re.DOTALL)
    if not macro:
        checks.stop(f"{path} has no macro {TOP}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.MULTILINE)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(1), re.MULTILINE)
    if not size:
        checks.stop(f"{path} gives no SIZE for {TOP}")
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        checks.stop(f"{path} places {TOP} at ORIGIN {origin.group(1)} {origin.group(2)}")
    return float(size.group(1)), float(size.group(2))


def region_of(layout, top, layer, within):
    """Shapes of the layer that overlap the region, from the whole hierarchy."""
    index = layout.find_layer(*layer)
    if index is None:
        return kdb.Region()
    shapes = kdb.RecursiveShapeIterator(layout, top, index, within, True)
    return kdb.Region(shapes).merged()


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("lef")
parser.add_argument("--layers", default=KIT_LAYERS)
arguments = parser.parse_args()

table = read_layer_table(arguments.layers, checks)
width, height = read_die(arguments.lef)
layout = kdb.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    checks.stop(f"cannot read {arguments.gds}: {error}")
print(f"Hand-off layout check of {arguments.gds} against the die of {arguments.lef}, {width:g} by {height:g} um")

# TOP CELL
tops = [cell.name for cell in layout.top_cells()]
checks.report("handoff_gds_top", tops == [TOP],
              f"top cells {' '.join(tops) if tops else 'none'}, expected {TOP} alone")
if TOP not in tops:
    checks.finish("Hand-off layout check")
top = layout.cell(TOP)

# SEAL RING
die = kdb.DBox(0, 0, width, height).to_itype(layout.dbu)
band_width = round(EDGE_BAND_UM / layout.dbu)
band = kdb.Region(die) - kdb.Region(die.enlarged(-band_width, -band_width))

for name in ("boundary", "drawing"):
    if ("EdgeSeal", name) not in table:
        checks.stop(f"no EdgeSeal.{name} in {arguments.layers}")
boundary = region_of(layout, top, table[("EdgeSeal", "boundary")], kdb.Region(top.bbox()))
boxes = [polygon.bbox() for polygon in boundary.each()]
checks.report("handoff_gds_seal_boundary", len(boxes) == 1 and boundary.is_box() and boxes[0] == die,
              f"EdgeSeal.boundary {' '.join(str(box.to_dtype(layout.dbu)) for box in boxes) or 'absent'}, "
              f"die {die.to_dtype(layout.dbu)}")

for layer in RING_LAYERS:
    if (layer, "drawing") not in table:
        checks.stop(f"no {layer}.drawing in {arguments.layers}")
    shapes = region_of(layout, top, table[(layer, "drawing")], band) & band
    rings = [polygon for polygon in shapes.merged().each() if polygon.holes() > 0
             and polygon.bbox().width() > die.width() - 2 * band_width
             and polygon.bbox().height() > die.height() - 2 * band_width]
    checks.report(f"handoff_gds_seal_{layer}", len(rings) >= 1,
                  f"{len(rings)} closed {layer}.drawing ring{'' if len(rings) == 1 else 's'} "
                  f"within {EDGE_BAND_UM:g} um of the die edge")

checks.finish("Hand-off layout check")
