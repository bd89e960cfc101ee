import argparse

import klayout.db as kdb

from checks import KIT_LAYERS, Checks, read_layer_table

# TM2.bR, one of the kit's recommended rules, which sign-off's deck does not run. The kit's own
# coding of it shields each line by its own drawn shape and finds nothing even between two 10 um
# lines 4 um apart, so the rule is measured here with shielding off.
WIDE = 5.0
RUN = 50.0
SPACE = 5.0

checks = Checks("drc_recommended")
parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--topcell", default="crowbar_rsq")
args = parser.parse_args()

layers = read_layer_table(KIT_LAYERS, checks)
if ("TopMetal2", "drawing") not in layers:
    checks.stop(f"no TopMetal2 drawing layer in {KIT_LAYERS}")

layout = kdb.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    checks.stop(f"cannot read {args.gds}: {error}")
top = layout.cell(args.topcell)
if top is None:
    checks.stop(f"{args.gds} has no cell {args.topcell}")
metal = kdb.Region(top.begin_shapes_rec(layout.layer(*layers[("TopMetal2", "drawing")])))
if metal.is_empty():
    checks.stop(f"{args.gds} has no TopMetal2 drawing shapes")
metal.merge()

# WIDE LINES
# A line wider than 5 um keeps a core after it is shrunk by half that width.
half = round(WIDE / 2 / layout.dbu)
wide = metal.sized(-half).sized(half)
print(f"INFO drc_recommended_wide: {wide.count()} TopMetal2 shapes wider than {WIDE} um of {metal.count()}")

# SPACE BESIDE THEM
markers = metal.separation_check(wide, round(SPACE / layout.dbu), False, kdb.Metrics.Euclidian, None,
                                 round(RUN / layout.dbu) + 1, None, False)
# Each gap is found from both sides when both lines are wide, and counted once.
found = []
seen = set()
for pair in markers.each():
    box = pair.bbox()
    if box in seen:
        continue
    seen.add(box)
    found.append(f"({box.center().x * layout.dbu:.2f}, {box.center().y * layout.dbu:.2f}) "
                 f"{pair.distance() * layout.dbu:.2f} um apart")
detail = f"{len(found)} gaps under {SPACE} um beside a TopMetal2 line wider than {WIDE} um, over a run of " \
         f"more than {RUN} um"
if found:
    detail += ": " + ", ".join(found[:6])
checks.report("drc_recommended_TM2.bR", not found, detail)

checks.finish("drc recommended")
