import argparse
import json
import re
import sys


def turn_pin(source, output, pin):
    text = open(source).read()
    match = re.search(rf'pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{\s*direction\s*:\s*(input|output)\s*;', text)
    if not match:
        sys.exit(f"{source} has no pin {pin} with a direction")
    turned = "input" if match.group(1) == "output" else "output"
    start, end = match.span(1)
    open(output, "w").write(text[:start] + turned + text[end:])
    print(f"{pin} turned from {match.group(1)} to {turned}")


def second_top(source, output):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(source)
    stray = layout.create_cell("crowbar_rsq_stray")
    stray.shapes(layout.layer(8, 0)).insert(kdb.Box(0, 0, 1000, 1000))
    layout.write(output)


def no_seal(source, output):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(source)
    for datatype in (0, 4):
        index = layout.find_layer(39, datatype)
        if index is None:
            sys.exit(f"{source} has no EdgeSeal 39/{datatype}")
        layout.clear_layer(index)
    layout.write(output)


def shift_figure(source, output, key, delta):
    report = json.load(open(source))
    if key not in report["figures"]:
        sys.exit(f"{source} has no figure {key}")
    if delta is None:
        del report["figures"][key]
    else:
        report["figures"][key] += delta
    json.dump(report, open(output, "w"), indent=1)


def bad_line(source, output):
    lines = open(source).readlines()
    lines.insert(len(lines) // 2, "worst slack max -1.0\n")
    open(output, "w").writelines(lines)


parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["turn-pin", "second-top", "no-seal", "shift-figure", "drop-figure", "bad-line"])
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--name")
parser.add_argument("--delta", type=float)
arguments = parser.parse_args()

if arguments.fault == "turn-pin":
    turn_pin(arguments.source, arguments.output, arguments.name)
elif arguments.fault == "second-top":
    second_top(arguments.source, arguments.output)
elif arguments.fault == "no-seal":
    no_seal(arguments.source, arguments.output)
elif arguments.fault == "shift-figure":
    shift_figure(arguments.source, arguments.output, arguments.name, arguments.delta)
elif arguments.fault == "drop-figure":
    shift_figure(arguments.source, arguments.output, arguments.name, None)
else:
    bad_line(arguments.source, arguments.output)
