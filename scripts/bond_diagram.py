import argparse
import json
import os

import klayout.db as db
import klayout.lay as lay

import package
from checks import Checks

BOND_PAD = 70.0  # um
WIRE_WIDTH = 25.0  # um, drawn only

checks = Checks("bond_diagram")


def read_bonds(path):
    try:
        with open(path) as stream:
            data = json.load(stream)
        width, height = [float(value) for value in data["die"]]
        pins = {}
        for entry in data["pins"]:
            pin = int(entry["pin"])
            if pin in pins or not 1 <= pin <= package.PINS:
                checks.stop(f"{path} gives pin {pin} twice or off the package")
            pins[pin] = entry
    except (OSError, ValueError, KeyError, TypeError) as error:
        checks.stop(f"cannot read {path}: {error!r}")
    if len(pins) != package.PINS:
        checks.stop(f"{path} gives {len(pins)} pins, not {package.PINS}")
    return data["run"], width, height, pins


def turn(a, b, c):
    return (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])


def within(a, b, c):
    return min(a[0], b[0]) <= c[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= c[1] <= max(a[1], b[1])


def cross(first, second):
    """True when two segments meet, touching and overlapping included."""
    a, b = first
    c, d = second
    turns = turn(a, b, c), turn(a, b, d), turn(c, d, a), turn(c, d, b)
    if (turns[0] > 0) != (turns[1] > 0) and (turns[2] > 0) != (turns[3] > 0) and 0 not in turns:
        return True
    return any(value == 0 and within(*segment, point) for value, segment, point in
               zip(turns, (first, first, second, second), (c, d, a, b)))


def around(x, y, width, height):
    """Distance counter-clockwise along the die's edge from its north-west corner, for a point near it."""
    distances = {"west": x, "south": y, "east": width - x, "north": height - y}
    side = min(distances, key=distances.get)
    if side == "west":
        return height - y
    if side == "south":
        return height + x
    if side == "east":
        return height + width + y
    return 2 * height + width + (width - x)


def label(text, x, y):
    shape = db.DText(text, db.DTrans(db.DVector(x, y)))
    shape.halign = db.HAlign.HAlignCenter
    shape.valign = db.VAlign.VAlignCenter
    return shape


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bonds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=1600)
    arguments = parser.parse_args()

    run, width, height, pins = read_bonds(arguments.bonds)
    wires = {}
    for pin, entry in sorted(pins.items()):
        if entry["bond"] is None:
            continue
        x, y = entry["bond"]
        wires[pin] = ((x - width / 2, y - height / 2), package.pin_point(pin))

    # WIRE ORDER
    order = sorted(wires, key=lambda pin: around(*pins[pin]["bond"], width, height))
    misplaced = [f"{pins[pin]['instance']} on pin {pin}" for previous, pin in zip(order, order[1:])
                 if pin < previous]
    checks.report("bond_order", not misplaced, f"{len(order)} bonded pins in pad order round the die"
                  if not misplaced else f"pad order breaks at {' '.join(misplaced[:6])}")

    # CROSSINGS
    crossings = [(first, second) for index, first in enumerate(sorted(wires))
                 for second in sorted(wires)[index + 1:] if cross(wires[first], wires[second])]
    checks.report("bond_crossings", not crossings, f"no two of {len(wires)} wires cross" if not crossings else
                  f"{len(crossings)} crossing pairs, first pins " + " ".join(f"{a}/{b}" for a, b in crossings[:6]))

    lengths = {pin: package.wire_length(pin, *wires[pin][0]) for pin in wires}
    longest = max(lengths, key=lengths.get)
    if checks.failures:
        checks.stop(f"{checks.failures} checks failed, {arguments.out} not written")

    # SHAPES
    picture = db.Layout()
    picture.dbu = 0.01
    cell = picture.create_cell("bond_diagram")
    kinds = ["body", "lead", "die", "bond", "wire", "mark", "label"]
    layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds)}
    half = package.BODY / 2
    cell.shapes(layers["body"]).insert(db.DPath([db.DPoint(-half, -half), db.DPoint(half, -half),
                                                 db.DPoint(half, half), db.DPoint(-half, half),
                                                 db.DPoint(-half, -half)], 30))
    cell.shapes(layers["die"]).insert(db.DBox(-width / 2, -height / 2, width / 2, height / 2))
    for pin in range(1, package.PINS + 1):
        cell.shapes(layers["lead"]).insert(db.DBox(*package.lead_box(pin)))
        x, y = package.pin_point(pin, half + 220)
        cell.shapes(layers["label"]).insert(label(str(pin), x, y))
    for pin, (start, end) in wires.items():
        x, y = start
        cell.shapes(layers["bond"]).insert(db.DBox(x - BOND_PAD / 2, y - BOND_PAD / 2,
                                                   x + BOND_PAD / 2, y + BOND_PAD / 2))
        cell.shapes(layers["wire"]).insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], WIRE_WIDTH))
    x, y = package.pin_point(1, half - 900)
    cell.shapes(layers["mark"]).insert(db.DPolygon.ellipse(db.DBox(x - 150, y - 150 + 300, x + 150, y + 150 + 300), 32))
    cell.shapes(layers["label"]).insert(label("die, north side up", 0, 0))
    cell.shapes(layers["label"]).insert(label(f"CROWBAR-RSQ bond diagram, pad ring of {run}", 0, -half - 450))
    cell.shapes(layers["label"]).insert(label(
        f"{package.PINS}-lead QFN {package.BODY / 1000:g} x {package.BODY / 1000:g} mm seen from the top, "
        f"longest wire {lengths[longest]:.0f} um (pin {longest})", 0, -half - 600))

    # PICTURE
    styles = {"body": (0x404040, 0), "lead": (0xb08030, 0), "die": (0x2050c0, 1), "bond": (0x202020, 0),
              "wire": (0xc02020, 0), "mark": (0x404040, 0), "label": (0x000000, 0)}
    scratch = arguments.out + ".gds"
    picture.write(scratch)
    view = lay.LayoutView()
    view.load_layout(scratch, True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.max_hier()
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        color, dither = styles[kinds[int(properties.source.split("/")[0])]]
        properties.frame_color = color
        properties.fill_color = color
        properties.dither_pattern = dither
        properties.width = 1
        node.next()
    view.zoom_box(db.DBox(-half - 700, -half - 700, half + 700, half + 700))
    view.save_image(arguments.out, arguments.size, arguments.size)
    os.remove(scratch)
    print(f"PASS bond_diagram: {arguments.out} written from the pad ring of {run}, longest wire "
          f"{lengths[longest]:.0f} um at pin {longest} ({pins[longest]['instance']})")


main()
