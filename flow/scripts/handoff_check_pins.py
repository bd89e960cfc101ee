import argparse
import os
import sys

# The report helpers are shared with the checks in scripts.
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir, "scripts"))
from checks import Checks

DIRECTIONS = {"input", "output", "inout"}

checks = Checks("handoff_pins")


def read_listing(path):
    lef = {}
    views = {}
    try:
        stream = open(path)
    except OSError as error:
        checks.stop(f"cannot read {path}: {error}")
    with stream:
        for count, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) == 3 and fields[0] == "lef" and fields[1] not in lef:
                lef[fields[1]] = fields[2]
            elif len(fields) == 2 and fields[0] == "liberty" and fields[1] not in views:
                views[fields[1]] = {}
            elif len(fields) == 4 and fields[0] == "liberty" and fields[1] in views \
                    and fields[2] not in views[fields[1]]:
                views[fields[1]][fields[2]] = fields[3]
            else:
                checks.stop(f"{path}:{count} cannot be read: {line.rstrip()}")
    return lef, views


def compare(view, lef, liberty):
    missing = sorted(set(lef) - set(liberty))
    extra = sorted(set(liberty) - set(lef))
    turned = sorted(pin for pin in set(lef) & set(liberty) if lef[pin] != liberty[pin])
    unknown = sorted(pin for pin in liberty if liberty[pin] not in DIRECTIONS)
    checks.report(f"handoff_pins_{view}", not (missing or extra or turned or unknown),
                  f"{len(liberty)} pins against the LEF's {len(lef)}"
                  + (f", not in the Liberty: {' '.join(missing)}" if missing else "")
                  + (f", not in the LEF: {' '.join(extra)}" if extra else "")
                  + "".join(f", {pin} {liberty[pin]} against the LEF's {lef[pin]}" for pin in turned)
                  + "".join(f", {pin} has direction {liberty[pin]}" for pin in unknown))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("listing")
    parser.add_argument("--view", action="append", required=True)
    arguments = parser.parse_args()

    lef, views = read_listing(arguments.listing)
    unknown = sorted(pin for pin in lef if lef[pin] not in DIRECTIONS)
    checks.report("handoff_pins_lef", bool(lef) and not unknown,
                  f"{len(lef)} pins in the LEF" + "".join(f", {pin} has direction {lef[pin]}" for pin in unknown))
    for view in arguments.view:
        if view not in views:
            checks.report(f"handoff_pins_{view}", False, f"{view} is not in {arguments.listing}")
        else:
            compare(view, lef, views[view])
    for view in sorted(set(views) - set(arguments.view)):
        checks.report(f"handoff_pins_{view}", False, f"{view} was listed but not asked for")

    checks.finish("Hand-off pin check")


if __name__ == "__main__":
    main()
