import argparse
import json
import math
import os
import sys

from handoff_manifest import sha256

# The report helpers are shared with the checks in scripts.
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir, "scripts"))
from checks import Checks

RESULT_KEYS = {"mode", "corner", "time_unit", "unannotated_drivers", "unannotated_port_drivers",
               "partially_unannotated_drivers", "setup_slack", "hold_slack"}

checks = Checks("handoff_timing")


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def pairs(values, option):
    table = dict(value.split("=", 1) for value in values if "=" in value)
    if len(table) != len(values):
        sys.exit(f"FAIL handoff_timing: {option} takes HANDOFF=SIGNOFF, not {' '.join(values)}")
    return table


def check_sources(lines, inputs, sdc_sources):
    """Sign-off must have judged the views' database and read the constraints they copy."""
    databases = [line.split() for line in lines if line.startswith("database ")]
    if len(databases) != 1 or len(databases[0]) != 4 or databases[0][2] != "sha256":
        checks.report("handoff_signoff_database", False, "the manifest has no database line with its SHA-256")
    else:
        path, digest = databases[0][1], databases[0][3]
        judged = sorted(name for name, value in inputs.items() if name.endswith(".odb"))
        checks.report("handoff_signoff_database", any(inputs[name] == digest for name in judged),
                      f"sign-off judged {' '.join(judged) or 'no database'}, the views come from {path}")
    for mode, path in sdc_sources.items():
        read = [name for name in inputs if os.path.basename(name) == os.path.basename(path)]
        same = len(read) == 1 and os.path.isfile(path) and inputs[read[0]] == sha256(path)
        checks.report(f"handoff_signoff_sdc_{mode}", same,
                      f"{path} {'equals' if same else 'is not'} the file that sign-off read"
                      + (f" ({read[0]})" if len(read) == 1 else ""))


def check_spef(lines, views, signoff_spef):
    """The SPEF views must be sign-off's files, as the manifest says."""
    spef_lines = [line for line in lines if line.startswith("SPEF ")]
    checks.report("handoff_manifest", len(spef_lines) == 1 and "sign-off's parasitics" in spef_lines[0],
                  spef_lines[0] if len(spef_lines) == 1 else f"the manifest has {len(spef_lines)} SPEF lines")
    for corner, path in signoff_spef.items():
        view = os.path.join(views, f"crowbar_rsq_{corner}.spef")
        if not os.path.isfile(view) or not os.path.isfile(path):
            checks.report(f"handoff_spef_{corner}", False,
                          f"{view if not os.path.isfile(view) else path} does not exist")
            continue
        same = sha256(view) == sha256(path)
        checks.report(f"handoff_spef_{corner}", same,
                      f"{os.path.basename(view)} {'equals' if same else 'differs from'} {path}")


def report_figures(folder, modes, corners):
    """Worst slack of each sign-off timing report, under the names of report.json."""
    figures = {}
    for mode in modes:
        for corner in corners:
            for check, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                path = os.path.join(folder, mode, corner, name)
                if not os.path.isfile(path):
                    continue
                slacks = []
                with open(path) as stream:
                    for count, line in enumerate(stream, 1):
                        if "slack" not in line:
                            continue
                        fields = line.split()
                        if len(fields) != 3 or fields[1:] not in (["slack", "(MET)"], ["slack", "(VIOLATED)"]) \
                                or number(fields[0]) is None:
                            sys.exit(f"FAIL handoff_timing: {path}:{count} cannot be read: {line.rstrip()}")
                        slacks.append(number(fields[0]))
                if slacks:
                    figures[f"{check}_slack_{mode}_{corner}_ns"] = min(slacks)
    return figures


def read_result(path):
    if not os.path.isfile(path):
        return None, f"{path} does not exist"
    result = {}
    with open(path) as stream:
        for count, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 2 or fields[0] not in RESULT_KEYS or fields[0] in result:
                return None, f"{path}:{count} cannot be read: {line.rstrip()}"
            result[fields[0]] = fields[1]
    missing = RESULT_KEYS - set(result)
    if missing:
        return None, f"{path} lacks {', '.join(sorted(missing))}"
    if result["time_unit"] != "1ns":
        return None, f"{path} gives times in {result['time_unit']}, not 1ns"
    for key in RESULT_KEYS - {"mode", "corner", "time_unit"}:
        if number(result[key]) is None:
            return None, f"{path} gives {key} as {result[key]}, not a number"
        result[key] = number(result[key])
    return result, ""


def main():
    parser = argparse.ArgumentParser()
    figures = parser.add_mutually_exclusive_group(required=True)
    figures.add_argument("--report")
    figures.add_argument("--timing-reports")
    parser.add_argument("--corner", action="append", required=True, metavar="HANDOFF=SIGNOFF")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--signoff-spef", action="append", required=True, metavar="HANDOFF=FILE")
    parser.add_argument("--sdc-source", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--tolerance-ns", type=float, default=0.010)
    arguments = parser.parse_args()

    corners = pairs(arguments.corner, "--corner")
    signoff_spef = pairs(arguments.signoff_spef, "--signoff-spef")
    sdc_sources = pairs(arguments.sdc_source, "--sdc-source")
    if set(signoff_spef) != set(corners):
        sys.exit("FAIL handoff_timing: --signoff-spef does not name the corners of --corner")

    # Sign-off writes report.json when its whole run ends. Its timing reports exist much earlier
    # and give the same worst slack, but name no database, so the sources go unchecked.
    if arguments.timing_reports:
        source = arguments.timing_reports
        figures = report_figures(source, arguments.mode, corners.values())
        inputs = None
    else:
        source = arguments.report
        try:
            with open(source) as stream:
                signoff = json.load(stream)
            figures, inputs = dict(signoff["figures"]), dict(signoff["inputs"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            checks.stop(f"cannot read the figures of {source}: {error!r}")

    print(f"Hand-off timing against {source}, within {1000 * arguments.tolerance_ns:.0f} ps")
    try:
        with open(arguments.manifest) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        lines = []
        checks.report("handoff_manifest", False, f"cannot read {arguments.manifest}: {error}")
    if inputs is None:
        print("INFO handoff_signoff_database: not checked, the timing reports name no database")
        for mode in sdc_sources:
            print(f"INFO handoff_signoff_sdc_{mode}: not checked, the timing reports name no constraint file")
    else:
        check_sources(lines, inputs, sdc_sources)
    check_spef(lines, arguments.views, signoff_spef)
    for mode in arguments.mode:
        for corner, signoff_corner in corners.items():
            name = f"{mode}_{corner}"
            result, problem = read_result(os.path.join(arguments.results, f"timing_{name}.txt"))
            if result is None:
                checks.report(f"handoff_timing_{name}", False, problem)
                continue
            if (result["mode"], result["corner"]) != (mode, corner):
                checks.report(f"handoff_timing_{name}", False,
                              f"the result is of {result['mode']} at {result['corner']}")
                continue

            # Sign-off's SPEF leaves some drivers without full parasitics, and sign-off's own
            # session reads it alike. Only the slack decides, so the count is not judged.
            ports = int(result["unannotated_port_drivers"])
            cells = int(result["unannotated_drivers"]) - ports + int(result["partially_unannotated_drivers"])
            print(f"INFO handoff_parasitics_{name}: {cells} cell outputs and {ports} ports "
                  "without full parasitics from the SPEF")

            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{signoff_corner}_ns"
                own = result[f"{check}_slack"]
                if key not in figures or number(str(figures[key])) is None:
                    checks.report(f"handoff_{check}_{name}", False, f"{source} gives no figure {key}")
                    continue
                signoff = float(figures[key])
                difference = own - signoff
                checks.report(f"handoff_{check}_{name}", abs(difference) <= arguments.tolerance_ns + 1e-9,
                              f"{own:.4f} ns against sign-off's {signoff:.4f} ns, {1000 * difference:+.1f} ps")

    checks.finish("Hand-off timing check")


if __name__ == "__main__":
    main()
