import argparse
import json
import os
import re
import textwrap

import odb

import package
from checks import Checks

SIDES = ["north", "east", "south", "west"]
SUPPLY_CELLS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD",
                "sg13g2_IOPadIOVss": "IOVSS"}
RING_PINS = {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}
VOLTAGES = {"VDD": "1.2 V core supply", "VSS": "core ground", "IOVDD": "3.3 V IO supply",
            "IOVSS": "IO ground"}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
SLOT_TOLERANCE = 1.0  # um

checks = Checks("pad_list")


def read_list(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        checks.stop(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["side", "position", "instance", "cell"]:
        checks.stop(f"{path} does not begin with the header side, position, instance, cell")
    entries = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in SIDES or not fields[1].isdigit():
            checks.stop(f"{path}:{number} is not a pad list line: {line!r}")
        side, position, instance, cell = fields[0], int(fields[1]), fields[2], fields[3]
        if (instance == "-") != (cell == "no-connect"):
            checks.stop(f"{path}:{number} pairs instance {instance} with cell {cell}")
        entries.append({"side": side, "position": position, "instance": instance, "cell": cell})
    for side in SIDES:
        positions = sorted(entry["position"] for entry in entries if entry["side"] == side)
        if positions != list(range(package.LEADS_PER_SIDE)):
            checks.stop(f"{path} does not give the {side} side exactly positions 0 to "
                        f"{package.LEADS_PER_SIDE - 1}")
    names = [entry["instance"] for entry in entries if entry["instance"] != "-"]
    if len(names) != len(set(names)):
        checks.stop(f"{path} lists an instance twice")
    return entries


def read_ring(path):
    if not os.path.exists(path):
        checks.stop(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = (die.xMax() - die.xMin()) / units, (die.yMax() - die.yMin()) / units
    pads, bonds, corners = {}, {}, {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        box = inst.getBBox()
        x = ((box.xMin() + box.xMax()) / 2 - die.xMin()) / units
        y = ((box.yMin() + box.yMax()) / 2 - die.yMin()) / units
        nets = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            nets[iterm.getMTerm().getName()] = net.getName() if net else None
        record = {"cell": master, "x": x, "y": y, "nets": nets}
        if master.startswith("sg13g2_IOPad"):
            distances = {"west": x, "east": width - x, "south": y, "north": height - y}
            record["side"] = min(distances, key=distances.get)
            record["along"] = x if record["side"] in ("north", "south") else y
            pads[inst.getName()] = record
        elif master.startswith("bondpad") and inst.getName().startswith("IO_BOND_"):
            bonds[inst.getName()[len("IO_BOND_"):]] = record
        elif master == "sg13g2_Corner":
            corners[inst.getName()] = record
    if not pads:
        checks.stop(f"{path} holds no pad cell")
    directions = {bterm.getName(): bterm.getIoType() for bterm in block.getBTerms()}
    return width, height, pads, bonds, corners, directions


def check(entries, width, height, pads, bonds, corners, directions):
    listed = {entry["instance"]: entry for entry in entries if entry["instance"] != "-"}

    missing = sorted(set(listed) - set(pads))
    extra = sorted(set(pads) - set(listed))
    checks.report("pad_instances", not missing and not extra,
                  f"{len(listed)} listed, {len(pads)} placed"
                  + (f", not placed: {' '.join(missing)}" if missing else "")
                  + (f", not listed: {' '.join(extra)}" if extra else ""))

    common = sorted(set(listed) & set(pads))
    wrong = [f"{name} ({pads[name]['cell']}, listed {listed[name]['cell']})"
             for name in common if pads[name]["cell"] != listed[name]["cell"]]
    checks.report("pad_cells", not wrong, "every placed pad has its listed cell" if not wrong else " ".join(wrong))

    wrong = [f"{name} ({pads[name]['side']}, listed {listed[name]['side']})"
             for name in common if pads[name]["side"] != listed[name]["side"]]
    checks.report("pad_sides", not wrong, "every placed pad is on its listed side" if not wrong else " ".join(wrong))

    for side in SIDES:
        expected = [entry["instance"] for entry in sorted(entries, key=lambda entry: entry["position"])
                    if entry["side"] == side and entry["instance"] in pads]
        placed = [name for name in sorted(pads, key=lambda name: pads[name]["along"])
                  if pads[name]["side"] == side and name in listed]
        if placed == expected:
            checks.report(f"pad_order_{side}", True, f"{len(placed)} pads in list order")
        else:
            first = next((index for index, pair in enumerate(zip(placed, expected)) if pair[0] != pair[1]),
                         min(len(placed), len(expected)))
            checks.report(f"pad_order_{side}", False,
                          f"placed {' '.join(placed[first:first + 3])} where the list has "
                          f"{' '.join(expected[first:first + 3])}")
            continue

        # Positions must also land on their own slots, or moving no-connects would shift every pin.
        length = width if side in ("north", "south") else height
        on_side = [(listed[name]["position"], pads[name]["along"]) for name in placed]
        (first_position, first_along), (last_position, last_along) = on_side[0], on_side[-1]
        pitch = (last_along - first_along) / (last_position - first_position)
        off = [f"position {position} at {along:.1f}" for position, along in on_side
               if abs(along - first_along - pitch * (position - first_position)) > SLOT_TOLERANCE]
        middle = first_along + pitch * ((package.LEADS_PER_SIDE - 1) / 2 - first_position)
        centred = abs(middle - length / 2) <= pitch / 4
        checks.report(f"pad_slots_{side}", not off and centred,
                      f"{package.LEADS_PER_SIDE} slots on a {pitch:.1f} um pitch, middle at {middle:.1f} um of "
                      f"{length:.1f}" + (f", off pitch: {' '.join(off)}" if off else ""))

    unbonded = [name for name in common if name not in bonds]
    checks.report("bond_pads", not unbonded, "every pad has its bond pad" if not unbonded else
                  f"no bond pad: {' '.join(unbonded)}")

    wrong = []
    for name in common:
        cell, nets = pads[name]["cell"], pads[name]["nets"]
        bond_net = bonds[name]["nets"].get("pad") if name in bonds else None
        if cell in SUPPLY_CELLS:
            if bond_net != SUPPLY_CELLS[cell]:
                wrong.append(f"{name} bonds {bond_net}")
            continue
        signal = nets.get("pad")
        direction = directions.get(signal)
        wanted = "INPUT" if cell == "sg13g2_IOPadIn" else "OUTPUT" if "Out" in cell else None
        if signal is None or direction != wanted or bond_net != signal:
            wrong.append(f"{name} ({signal}, {direction}, bond pad on {bond_net})")
    checks.report("pad_signals", not wrong, "every signal pad drives its port in the cell's direction and every "
                  "supply pad bonds its own net" if not wrong else " ".join(wrong))

    cells = {name: pads[name] for name in common} | corners
    wrong = [f"{name}.{pin}={cells[name]['nets'].get(pin)}" for name in cells for pin, net in RING_PINS.items()
             if cells[name]["nets"].get(pin) != net]
    checks.report("pad_supplies", len(corners) == 4 and not wrong,
                  f"{len(corners)} corner cells; "
                  + ("every pad's and corner's vdd, vss, iovdd and iovss are on VDD, VSS, IOVDD and IOVSS"
                     if not wrong else " ".join(wrong[:8])))


def rows(entries, width, height, pads, bonds, directions):
    table = []
    for entry in entries:
        name, cell = entry["instance"], entry["cell"]
        row = {"pin": package.pin_number(entry["side"], entry["position"]), "side": entry["side"],
               "position": entry["position"], "instance": name, "cell": cell}
        if name == "-":
            row.update(signal=None, direction="no-connect", drive="-", supply="-", bond=None, wire=None)
        else:
            bond = bonds[name]
            x, y = bond["x"] - width / 2, bond["y"] - height / 2
            row["bond"] = [round(bond["x"], 3), round(bond["y"], 3)]
            row["wire"] = package.wire_length(row["pin"], x, y)
            if cell in SUPPLY_CELLS:
                net = SUPPLY_CELLS[cell]
                row.update(signal=net, direction="supply", drive="-",
                           supply="VDD / VSS (core)" if net in ("VDD", "VSS") else "IOVDD / IOVSS (IO)")
            else:
                signal = pads[name]["nets"]["pad"]
                drive = re.search(r"Out(\d+)mA", cell)
                row.update(signal=signal, direction=DIRECTIONS[directions[signal]],
                           drive=f"{drive.group(1)} mA" if drive else "-", supply="IOVDD / IOVSS (IO)")
        table.append(row)
    table.sort(key=lambda row: row["pin"])
    if [row["pin"] for row in table] != list(range(1, package.PINS + 1)):
        checks.stop("the pin numbers do not run from 1 to 88 once each")
    return table


def runs(pins):
    groups = []
    for pin in pins:
        if groups and pin == groups[-1][1] + 1:
            groups[-1][1] = pin
        else:
            groups.append([pin, pin])
    parts = [f"{first} to {last}" if last > first else str(first) for first, last in groups]
    return ", ".join(parts[:-1]) + " and " + parts[-1] if len(parts) > 1 else "".join(parts)


def blank(value):
    return "\\-" if value in (None, "-") else value


def literal(value):
    return "\\-" if value in (None, "-") else f"``{value}``"


def wrap(paragraph):
    return textwrap.wrap(paragraph, 100, break_on_hyphens=False)


def write_document(path, table, run):
    bonded = [row for row in table if row["wire"] is not None]
    longest = max(bonded, key=lambda row: row["wire"])
    shortest = min(bonded, key=lambda row: row["wire"])
    unconnected = [row["pin"] for row in table if row["instance"] == "-"]
    supplies = {}
    for row in table:
        if row["direction"] == "supply":
            supplies.setdefault(row["signal"], []).append(str(row["pin"]))
    directions = {"west": "down", "south": "east along", "east": "up", "north": "west along"}
    last = package.LEADS_PER_SIDE - 1

    lines = [".. Generated by scripts/pad_list.py (make pad-list). Edit the pad list and run it again.", "",
             "CROWBAR-RSQ pad list", "====================", ""]
    lines += wrap(f"The chip is assembled in an {package.PINS}-lead QFN, one lead for each position of the pad "
                  f"ring. The ring holds {len(bonded)} pads and {len(unconnected)} no-connect positions, "
                  f"{package.LEADS_PER_SIDE} on each side. The die is mounted at the centre of the package with "
                  "its north side up, so each side of the ring faces the package side of the same name.")
    lines += [""]
    lines += wrap("This page is generated by ``scripts/pad_list.py`` from the flow's pad list and the placed pad "
                  f"ring of {run}. The script stops without writing it when the two disagree on an instance, "
                  "its cell, its side, its order along the side or its slot.")
    lines += ["", "Pin numbering", "-------------", ""]
    lines += wrap("Pin 1 is the top lead of the west side, and the pins are numbered counter-clockwise seen "
                  "from the top, as usual for a QFN:")
    lines += [""]
    for side in ("west", "south", "east", "north"):
        ends = sorted([package.pin_number(side, 0), package.pin_number(side, last)])
        first_position = 0 if ends[0] == package.pin_number(side, 0) else last
        lines += [f"- pins {ends[0]} to {ends[1]} {directions[side]} the {side} side ({side} positions "
                  f"{first_position} to {last - first_position}),"]
    lines[-1] = lines[-1][:-1] + "."
    lines += [""]
    lines += wrap("Pad positions count from the south on the west and east sides and from the west on the north "
                  "and south sides. The pins therefore run round the package in the same direction as the pads "
                  "run round the die, and straight bond wires do not cross. The bond diagram checks this on the "
                  f"placed bond pads. The no-connect pins are {runs(unconnected)}.")
    lines += ["", "Package", "-------", ""]
    lines += wrap(f"The package is not chosen yet. We assume the usual {package.PINS}-lead QFN and draw the bond "
                  "diagram on it.")
    lines += ["", ".. list-table::", "   :header-rows: 1", "",
              "   * - item", "     - assumed",
              "   * - body", f"     - {package.BODY / 1000:g} x {package.BODY / 1000:g} mm",
              "   * - lead pitch", f"     - {package.PITCH / 1000:g} mm, {package.LEADS_PER_SIDE} leads a side, "
              "centred on the side",
              "   * - lead", f"     - {package.LEAD_WIDTH / 1000:g} mm wide, {package.LEAD_LENGTH / 1000:g} mm long",
              "   * - bond point", f"     - on the lead's centre line, {package.BOND_INSET / 1000:g} mm in from "
              "its inner end",
              "   * - die", "     - at the body's centre, north side up", ""]
    lines += wrap("Each wire runs straight from the centre of its bond pad to its bond point. The wires are "
                  f"{shortest['wire'] / 1000:.2f} mm (pin {shortest['pin']}) to {longest['wire'] / 1000:.2f} mm "
                  f"(pin {longest['pin']}, ``{longest['instance']}``) long. The longest run from the pads near "
                  "the die's corners to the outer leads, because the die is small for the body. Their lengths "
                  "must be agreed with the assembly house.")
    lines += ["", ".. image:: bond_diagram.png", "   :width: 100%", ""]
    lines += ["Supplies", "--------", ""]
    lines += wrap("The pad ring is one supply domain. Every pad's and corner cell's ``vdd``, ``vss``, ``iovdd`` "
                  "and ``iovss`` pins are on the ring nets VDD, VSS, IOVDD and IOVSS, which the cells join by "
                  "abutment. Signal pads take their drivers and receivers from the IO pair IOVDD / IOVSS and "
                  "their core-side levels from VDD / VSS.")
    lines += ["", ".. list-table::", "   :header-rows: 1", "",
              "   * - net", "     - use", "     - pads", "     - pins"]
    for net in ("VDD", "VSS", "IOVDD", "IOVSS"):
        pins = supplies.get(net, [])
        lines += [f"   * - {net}", f"     - {VOLTAGES[net]}", f"     - {len(pins)}", f"     - {', '.join(pins)}"]
    lines += ["", "Pins", "----", "",
              "Drive is the output pad's rated current. Input, supply and no-connect pins have none.", ""]
    header = ["pin", "side", "position", "pad instance", "IO cell", "signal", "dir", "drive", "supply pair",
              "wire (mm)"]
    cells = []
    for row in table:
        cells.append([str(row["pin"]), row["side"], str(row["position"]), literal(row["instance"]), row["cell"],
                      literal(row["signal"]), row["direction"], blank(row["drive"]), blank(row["supply"]),
                      f"{row['wire'] / 1000:.2f}" if row["wire"] is not None else "\\-"])
    widths = [max(len(line[column]) for line in cells + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in cells]
    lines += [rule]
    scratch = path + ".new"
    with open(scratch, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(scratch, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bonds", required=True)
    parser.add_argument("--run", required=True)
    arguments = parser.parse_args()

    entries = read_list(arguments.list)
    width, height, pads, bonds, corners, directions = read_ring(arguments.odb)
    check(entries, width, height, pads, bonds, corners, directions)
    if checks.failures:
        checks.stop(f"{checks.failures} checks failed, {arguments.out} not written")

    table = rows(entries, width, height, pads, bonds, directions)
    write_document(arguments.out, table, arguments.run)
    with open(arguments.bonds, "w") as stream:
        json.dump({"run": arguments.run, "die": [width, height],
                   "pins": [{key: row[key] for key in ("pin", "side", "position", "instance", "bond")}
                            for row in table]}, stream, indent=1)
    longest = max((row for row in table if row["wire"] is not None), key=lambda row: row["wire"])
    print(f"PASS pad_list: {arguments.out} and {arguments.bonds} written, longest wire "
          f"{longest['wire']:.0f} um at pin {longest['pin']} ({longest['instance']})")


main()
