import argparse

import klayout.db as kdb

from checks import KIT_LAYERS, Checks, read_layer_table

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4", "TopVia1"]
DEVICES = ["Activ", "GatPoly"]

# The corner takes the kit's metal fill and the flow's Activ and GatPoly fill like the rest of the die.
# Fill is told from routing by the kit's fill purpose (datatype 22) and counted apart.
FILL = "filler"


def read_boxes(path):
    boxes = {}
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if len(fields) != 5:
                    checks.stop(f"{path}:{number} is not a name and four coordinates")
                boxes[fields[0]] = [float(value) for value in fields[1:]]
    except OSError as error:
        checks.stop(f"cannot read the corner box {path}: {error}")
    except ValueError:
        checks.stop(f"{path} holds a coordinate that is not a number")
    for name in ("die", "core", "corner"):
        if name not in boxes:
            checks.stop(f"{path} has no {name} box")
    return boxes


def to_box(layout, coordinates):
    return kdb.Box(*(round(value / layout.dbu) for value in coordinates))


def shapes_in(layout, top, layer_index, box):
    """Shapes of the layer whose area meets the inside of the box, texts left out."""
    found = []
    region = kdb.Region(box)
    iterator = kdb.RecursiveShapeIterator(layout, top, layer_index, box, True)
    while not iterator.at_end():
        shape = iterator.shape()
        if not shape.is_text() and shape.polygon is not None:
            polygon = shape.polygon.transformed(iterator.trans())
            if not (kdb.Region(polygon) & region).is_empty():
                found.append(polygon)
        iterator.next()
    return found


def any_shape(layout, top, layer_index, box):
    iterator = kdb.RecursiveShapeIterator(layout, top, layer_index, box, True)
    while not iterator.at_end():
        if not iterator.shape().is_text():
            return True
        iterator.next()
    return False


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("box_file")
parser.add_argument("--layers", default=KIT_LAYERS)
arguments = parser.parse_args()
checks = Checks("kept_corner_gds", pending=True)

table = read_layer_table(arguments.layers, checks)
boxes = read_boxes(arguments.box_file)
layout = kdb.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    checks.stop(f"cannot read {arguments.gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    checks.stop(f"{arguments.gds} has {len(tops)} top cells")
top = tops[0]
print(f"Kept corner check of {arguments.gds}, top cell {top.name}")

corner = to_box(layout, boxes["corner"])
core = to_box(layout, boxes["core"])
print("Kept corner {:.2f} {:.2f} {:.2f} {:.2f} um".format(*boxes["corner"]))

# ALIGNMENT
# The layout must cover the database's core, and every counted layer must have shapes in it, so
# that a shifted layout or a wrong layer number cannot pass.
if not top.bbox().contains(core.p1) or not top.bbox().contains(core.p2):
    checks.stop(f"the top cell's extent {top.dbbox()} does not cover the core {core.to_dtype(layout.dbu)}")

corner_region = kdb.Region(corner)
groups = {"kept_corner_gds_metal": METALS, "kept_corner_gds_devices": DEVICES}
for key, layers in groups.items():
    found = {}
    fill = {}
    for layer in layers:
        if (layer, "drawing") not in table:
            checks.stop(f"no {layer}.drawing in {arguments.layers}")
        number, datatype = table[(layer, "drawing")]
        drawing = layout.find_layer(number, datatype)
        if drawing is None or not any_shape(layout, top, drawing, core):
            checks.stop(f"no {layer} ({number}/{datatype}) shape in the core")

        # SHAPES IN THE CORNER
        purposes = {value[1]: purpose for (name, purpose), value in table.items() if name == layer}
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            if info.layer != number:
                continue
            purpose = purposes.get(info.datatype, str(info.datatype))
            inside = shapes_in(layout, top, layer_index, corner)
            if purpose == "boundary":
                inside = [polygon for polygon in inside if polygon.bbox() != corner]
            if inside and purpose == FILL:
                covered = (kdb.Region(inside) & corner_region).merged()
                fill[f"{layer}.{purpose}"] = (len(inside), 100.0 * covered.area() / corner.area())
            elif inside:
                found[f"{layer}.{purpose}"] = len(inside)
    total = sum(found.values())
    detail = ", ".join(f"{name} {count}" for name, count in sorted(found.items()))
    checks.report(key, total == 0,
                  f"{total} shapes of {', '.join(layers)} in the corner" + (f" ({detail})" if detail else ""))

    # FILL IN THE CORNER
    fill_total = sum(count for count, _ in fill.values())
    detail = ", ".join(f"{name} {count} at {density:.1f}%" for name, (count, density) in sorted(fill.items()))
    print(f"INFO {key}_fill: {fill_total} fill shapes in the corner" + (f" ({detail})" if detail else ""))

checks.finish("Kept corner layout check")
