import os
import sys
import xml.etree.ElementTree as ElementTree

KIT_LAYERS = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")


def pending_keys():
    """Keys that signoff/pending holds open, read from the checkout the check runs in."""
    keys = set()
    if os.path.exists("signoff/pending"):
        with open("signoff/pending") as stream:
            for line in stream:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    keys.add(fields[0])
    return keys


class Checks:
    """PASS and FAIL lines of one check and its count of failures. With pending set, a failing key
    that signoff/pending holds open is printed as PENDING and not counted."""

    def __init__(self, name, pending=False):
        self.name = name
        self.failures = 0
        self.pending = pending_keys() if pending else set()

    def report(self, key, passed, detail):
        if passed:
            print(f"PASS {key}: {detail}")
        elif key in self.pending:
            print(f"PENDING {key}: {detail}")
        else:
            print(f"FAIL {key}: {detail}")
            self.failures += 1

    def stop(self, text):
        print(f"FAIL {self.name}: {text}")
        sys.exit(1)

    def finish(self, title):
        print(f"{title}: {self.failures} failed")
        sys.exit(1 if self.failures else 0)


def read_layer_table(path, checks):
    """Layer number and datatype of each name.purpose in the kit's layer properties."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        checks.stop(f"cannot read the layer table {path}: {error}")
    table = {}
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "." in name:
            number, datatype = source.split("@")[0].split("/")
            table[tuple(name.split(".", 1))] = (int(number), int(datatype))
    return table
