import argparse
import csv
import math
import os
import re
import tomllib
from collections import defaultdict

import odb

from checks import Checks

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
BUCKET = 20.0     # um
VIA_REACH = 2.0   # um
FEED_REACH = 15.0  # um, half the side of the square around a supply source
PAD_REACH = 40.0   # um, from a supply source to its pad
SUPPLY_PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}


def read_limits(path):
    """DCCURRENTDENSITY AVERAGE and minimum width of each layer of the technology LEF."""
    limits, widths, kinds = {}, {}, {}
    layer = None
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        checks.stop(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.split("#")[0].strip()
        fields = text.split()
        if not fields:
            continue
        if fields[0] == "LAYER" and len(fields) == 2 and layer is None:
            layer = fields[1]
        elif fields[0] == "END" and len(fields) == 2 and fields[1] == layer:
            layer = None
        elif layer and fields[0] == "TYPE":
            kinds[layer] = fields[1]
        elif layer and fields[0] == "WIDTH" and len(fields) == 3 and fields[2] == ";":
            widths[layer] = float(fields[1])
        elif fields[0] == "DCCURRENTDENSITY":
            match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", text)
            if not layer or not match:
                checks.stop(f"{path}:{number} is a current limit that this check does not read: {text}")
            limits[layer] = float(match.group(1))
    if not limits:
        checks.stop(f"{path} has no DCCURRENTDENSITY")
    return limits, widths, kinds


class Shapes:
    """Rectangles of one net by layer, in um, with a coarse grid for lookup."""

    def __init__(self):
        self.grid = defaultdict(list)

    def add(self, layer, box, owner=None):
        x0, y0, x1, y1 = box
        for column in range(math.floor(x0 / BUCKET), math.floor(x1 / BUCKET) + 1):
            for row in range(math.floor(y0 / BUCKET), math.floor(y1 / BUCKET) + 1):
                self.grid[(layer, column, row)].append((box, owner))

    def near(self, layer, x0, y0, x1, y1):
        found = {}
        for column in range(math.floor(min(x0, x1) / BUCKET), math.floor(max(x0, x1) / BUCKET) + 1):
            for row in range(math.floor(min(y0, y1) / BUCKET), math.floor(max(y0, y1) / BUCKET) + 1):
                for box, owner in self.grid.get((layer, column, row), ()):
                    found[id(box)] = (box, owner)
        return found.values()


def microns(rect, units):
    return (rect.xMin() / units, rect.yMin() / units, rect.xMax() / units, rect.yMax() / units)


def inside(x, y, box, margin=1e-3):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def read_geometry(block, net_name, cut_below):
    """Wires, via enclosures and pad and macro pins of a supply net, and its vias by cut layer."""
    units = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    if net is None:
        checks.stop(f"no net {net_name} in the database")
    wires, vias, pad_pins = Shapes(), Shapes(), Shapes()
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia():
                wires.add(sbox.getTechLayer().getName(), microns(sbox, units))
                continue
            via = sbox.getTechVia() or sbox.getBlockVia()
            origin = via.getBBox()
            dx, dy = sbox.xMin() - origin.xMin(), sbox.yMin() - origin.yMin()
            cuts = defaultdict(int)
            for box in via.getBoxes():
                layer = box.getTechLayer().getName()
                placed = ((box.xMin() + dx) / units, (box.yMin() + dy) / units,
                          (box.xMax() + dx) / units, (box.yMax() + dy) / units)
                if layer in cut_below.values():
                    cuts[layer] += 1
                else:
                    wires.add(layer, placed)
            for layer, count in cuts.items():
                vias.add(layer, microns(sbox, units), count)
    for iterm in net.getITerms():
        inst = iterm.getInst()
        for layer, rect in iterm.getGeometries():
            box = microns(rect, units)
            wires.add(layer.getName(), box)
            if inst.getMaster().getType().startswith("PAD"):
                pad_pins.add(layer.getName(), box, inst.getName())
    pins = []
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins.append(microns(box, units))
                wires.add(box.getTechLayer().getName(), microns(box, units))
    return wires, vias, pad_pins, pins


def wire_width(wires, pad_pins, layer, x0, y0, x1, y1):
    """Narrowest width along the segment of the widest shape under each part of it, or None."""
    horizontal, vertical = y0 == y1, x0 == x1
    if not (horizontal or vertical):
        # The solver joins a cell's pin node to the nearest grid node at a slant, and such a
        # joint is no drawn wire. It takes the widest shape that holds either end, which is
        # the rail or stripe that the current runs in.
        widths = [min(box[2] - box[0], box[3] - box[1]) for box, _ in wires.near(layer, x0, y0, x1, y1)
                  if inside(x0, y0, box) or inside(x1, y1, box)]
        return max(widths) if widths else None
    along = (min(x0, x1), max(x0, x1)) if horizontal else (min(y0, y1), max(y0, y1))
    across = y0 if horizontal else x0
    spans = []
    for box, _ in wires.near(layer, x0, y0, x1, y1):
        low, high = (box[0], box[2]) if horizontal else (box[1], box[3])
        side_low, side_high = (box[1], box[3]) if horizontal else (box[0], box[2])
        if side_low - 1e-3 <= across <= side_high + 1e-3 and low <= along[1] + 1e-3 and high >= along[0] - 1e-3:
            spans.append((max(low, along[0]), min(high, along[1]), side_high - side_low))
    if along[0] == along[1]:
        return max((width for _, _, width in spans), default=None)

    # Uncovered parts are allowed only where the segment runs into a pad's pin, which then sets
    # the width: the solver joins the bond pad to the pad's pin across the pad edge.
    pin_widths = [(box[3] - box[1]) if horizontal else (box[2] - box[0])
                  for box, _ in pad_pins.near(layer, x0, y0, x1, y1)
                  if inside(x0, y0, box) or inside(x1, y1, box)]
    edges = sorted({along[0], along[1]} | {value for span in spans for value in span[:2]})
    narrowest = None
    for low, high in zip(edges, edges[1:]):
        if high - low < 1e-6:
            continue
        middle = (low + high) / 2
        covering = [width for start, end, width in spans if start <= middle <= end]
        if not covering:
            if not pin_widths:
                return None
            covering = [max(pin_widths)]
        narrowest = max(covering) if narrowest is None else min(narrowest, max(covering))
    return narrowest


def via_cuts(vias, cut, x0, y0, x1, y1):
    """Cuts of the via nearest to the segment. The solver's via nodes lie on its own node grid, up
    to about a micron outside the via."""
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    near = [(math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3])), count)
            for box, count in vias.near(cut, x0 - VIA_REACH, y0 - VIA_REACH, x1 + VIA_REACH, y1 + VIA_REACH)
            if inside(x0, y0, box, VIA_REACH) or inside(x1, y1, box, VIA_REACH)]
    return min(near)[1] if near else None


parser = argparse.ArgumentParser()
parser.add_argument("--ir-dir", required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--sources", default="signoff/crowbar_rsq.sources.toml")
arguments = parser.parse_args()
checks = Checks("current_density", pending=True)
try:
    with open(arguments.sources, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
except (OSError, tomllib.TOMLDecodeError) as error:
    checks.stop(f"cannot read the supply sources in {arguments.sources}: {error}")

limits, minimum_widths, kinds = read_limits(arguments.lef)
if not os.path.exists(arguments.odb):
    checks.stop(f"no database {arguments.odb}")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
tech = database.getTech()

# CUT LAYERS
order = [layer for layer in tech.getLayers() if layer.getType() in ("ROUTING", "CUT")]
cut_below = {}
for below, cut, above in zip(order, order[1:], order[2:]):
    if below.getType() == "ROUTING" and cut.getType() == "CUT" and above.getType() == "ROUTING":
        cut_below[(below.getName(), above.getName())] = cut.getName()
routing = {layer.getName() for layer in order if layer.getType() == "ROUTING"}
print(f"Current density of {arguments.ir_dir} on {arguments.odb}, limits from {arguments.lef}")

worst = {}       # layer: (ratio, text)
counted = defaultdict(int)
assumed = defaultdict(list)
pad_feeds = {}

for net in arguments.nets:
    path = os.path.join(arguments.ir_dir, f"{net}.current.csv")
    if not os.path.exists(path):
        checks.stop(f"no current file {path}")
    if net not in SUPPLY_PADS:
        checks.stop(f"no supply pad cell is known for {net}")
    wires, vias, pad_pins, _ = read_geometry(block, net, cut_below)
    pad_boxes = {}
    for iterm in block.findNet(net).getITerms():
        inst = iterm.getInst()
        if inst.getMaster().getName() == SUPPLY_PADS.get(net):
            pad_boxes[inst.getName()] = microns(inst.getBBox(), block.getDbUnitsPerMicron())

    # SUPPLY FEEDS
    # Sign-off feeds each rail at points on the pad straps beside the pads, so the solver puts
    # no current in a pad's own metal. A pad's current is what leaves a square around its source
    # points, and the segments that cross that square's edge are judged as the pad's feed.
    feeds = []
    for entry in sources.get(net, []):
        try:
            layer, x, y = entry[0], float(entry[1]), float(entry[2])
        except (TypeError, ValueError, IndexError):
            checks.stop(f"{arguments.sources}: source {entry} of {net} is not [layer, x, y]")
        distances = {name: math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                     for name, box in pad_boxes.items()}
        if not distances or min(distances.values()) > PAD_REACH:
            checks.stop(f"{arguments.sources}: source {entry} of {net} lies more than {PAD_REACH:g} um "
                        "from every pad of the net")
        name = min(distances, key=distances.get)
        square = (x - FEED_REACH, y - FEED_REACH, x + FEED_REACH, y + FEED_REACH)
        feeds.append((name, square))
        pad_feeds[(net, name)] = {"current": 0.0, "ratio": 0.0, "text": ""}
    if not feeds:
        checks.stop(f"{arguments.sources} gives {net} no source")
    for name in sorted(set(pad_boxes) - {name for name, _ in feeds}):
        print(f"NOTE current_density: {name} has no source of {net}, so its current is not judged")

    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != HEADER:
            checks.stop(f"{path} does not start with the header {','.join(HEADER)}")
        for number, row in enumerate(rows, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row[0], *map(float, row[1:3]), row[3], *map(float, row[4:7])
            except (ValueError, IndexError):
                checks.stop(f"{path}:{number} is not a segment: {','.join(row)}")
            if len(row) != 7 or layer0 not in routing or layer1 not in routing:
                checks.stop(f"{path}:{number} is not a segment on known layers: {','.join(row)}")
            milliamps = abs(amperes) * 1e3
            where = f"({x0:.2f}, {y0:.2f}) on {net}"

            # WIRE OR VIA
            if layer0 == layer1:
                layer = layer0
                if layer not in limits:
                    checks.stop(f"{path}:{number}: {layer} has no current limit in {arguments.lef}")
                width = wire_width(wires, pad_pins, layer, x0, y0, x1, y1)
                if width is None:
                    if layer not in minimum_widths:
                        checks.stop(f"{path}:{number}: no shape found under the segment and no WIDTH for {layer}")
                    width = minimum_widths[layer]
                    assumed[layer].append(where)
                ratio = milliamps / (limits[layer] * width)
                text = f"{milliamps:.3g} mA in {width:.3g} um at {where}"
            else:
                layer = cut_below.get((layer0, layer1)) or cut_below.get((layer1, layer0))
                if layer is None:
                    checks.stop(f"{path}:{number}: no cut layer joins {layer0} and {layer1}")
                if layer not in limits:
                    checks.stop(f"{path}:{number}: {layer} has no current limit in {arguments.lef}")
                cuts = via_cuts(vias, layer, x0, y0, x1, y1)
                if cuts is None:
                    cuts = 1
                    assumed[layer].append(where)
                ratio = milliamps / (limits[layer] * cuts)
                text = f"{milliamps:.3g} mA in {cuts} cuts at {where}"
            counted[layer] += 1
            if ratio > worst.get(layer, (-1.0, ""))[0]:
                worst[layer] = (ratio, text)

            # PAD FEED
            for name, square in feeds:
                if inside(x0, y0, square, 0) != inside(x1, y1, square, 0):
                    feed = pad_feeds[(net, name)]
                    feed["current"] += milliamps
                    if ratio > feed["ratio"]:
                        feed["ratio"], feed["text"] = ratio, f"{layer} {text}"

# PER LAYER
layer_names = [layer.getName() for layer in order]
for layer in sorted(worst, key=layer_names.index):
    ratio, text = worst[layer]
    unit = "mA per cut" if kinds.get(layer) == "CUT" else "mA/um"
    note = ""
    if assumed[layer]:
        least = "one cut" if kinds.get(layer) == "CUT" else "the minimum width"
        note = f", {len(assumed[layer])} with no shape found judged at {least}, first at {assumed[layer][0]}"
    checks.report(f"current_density_{layer}", ratio <= 1.0,
                  f"worst {100 * ratio:.1f}% of {limits[layer]:g} {unit}, {text}, {counted[layer]} segments{note}")

# PER SUPPLY PAD
for (net, name), feed in sorted(pad_feeds.items()):
    if feed["current"] == 0.0:
        checks.report(f"current_density_{name}", False, f"no current of {net} leaves the pad's sources")
        continue
    checks.report(f"current_density_{name}", feed["ratio"] <= 1.0,
                  f"{net} {feed['current']:.3g} mA from the pad's sources, "
                  f"worst {100 * feed['ratio']:.1f}% of the limit, {feed['text']}")

checks.finish("Current density check")
