import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
UNITS = {"FF": 1.0, "PF": 1e3, "OHM": 1.0, "KOHM": 1e3}


def stop(text):
    print(f"FAIL layer_rc_fit: {text}")
    sys.exit(1)


def read_lengths(path):
    lengths = {}
    with open(path) as stream:
        header = stream.readline().split()
        columns = [f"{layer}_wl" for layer in LAYERS]
        if header[:5] != ["tool", "net", "total_wl", "#pins", "#vias"] or header[5:] != columns:
            stop(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.split()
            if len(fields) != 5 + len(LAYERS) or fields[0] != "drt:":
                stop(f"{path}:{number}: unparsed line")
            lengths[fields[1].replace("\\", "")] = np.array([float(value) for value in fields[5:] + fields[4:5]])
    if not lengths:
        stop(f"{path}: no nets")
    return lengths


# Capacitance is read at 1 PF whatever the SPEF's C_UNIT says, so that a corner's scale factor in
# C_UNIT drops out and the fit is nominal.
def read_spef(path):
    names, nets = {}, {}
    net, section = None, None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                capacitance_unit = UNITS[fields[2].upper()]
            elif key == "*R_UNIT":
                resistance_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*D_NET":
                net = names.get(fields[1], fields[1]).replace("\\", "")
                nets[net] = [float(fields[2]) * capacitance_unit, 0.0]
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net, section = None, None
            elif section == "*RES":
                nets[net][1] += float(fields[3]) * resistance_unit
            elif net is None and re.fullmatch(r"\*\d+", key) and len(fields) == 2:
                names[key] = fields[1]
    if not nets:
        stop(f"{path}: no *D_NET sections")
    return nets


def fit(matrix, values):
    free = list(range(matrix.shape[1]))
    while True:
        solution = np.zeros(matrix.shape[1])
        solution[free] = np.linalg.lstsq(matrix[:, free], values, rcond=None)[0]
        negative = [column for column in free if solution[column] < 0]
        if not negative:
            return solution
        free.remove(min(negative, key=lambda column: solution[column]))


parser = argparse.ArgumentParser()
parser.add_argument("--lengths", required=True, help="CSV of scripts/layer_rc_lengths.tcl")
parser.add_argument("--spef", required=True)
parser.add_argument("--min-length", type=float, default=20.0, help="um")
arguments = parser.parse_args()

lengths = read_lengths(arguments.lengths)
parasitics = read_spef(arguments.spef)
nets = [net for net, row in lengths.items() if row[:-1].sum() >= arguments.min_length and net in parasitics]
if len(nets) < 1000:
    stop(f"only {len(nets)} routed nets of {arguments.min_length} um or more are in both files")

# The last column is the net's via count
matrix = np.array([lengths[net] for net in nets])
wires = matrix[:, :-1]
capacitance = np.array([parasitics[net][0] for net in nets])
resistance = np.array([parasitics[net][1] for net in nets])
print(f"{len(nets)} nets of {arguments.min_length:g} um or more")
print(f"{'layer':10} {'length um':>11} {'ohm/um':>8} {'fF/um':>8}")

# Capacitance against length alone, so that via capacitance is folded into the layers
capacitance_fit = fit(wires, capacitance)
resistance_fit = fit(matrix, resistance)
for index, layer in enumerate(LAYERS):
    print(f"{layer:10} {wires[:, index].sum():11.0f} {resistance_fit[index]:8.4f} {capacitance_fit[index]:8.4f}")
print(f"{'via':10} {matrix[:, -1].sum():11.0f} {resistance_fit[-1]:8.2f} ohm")
error = capacitance - wires @ capacitance_fit
print(f"capacitance: rms error {100 * np.sqrt(np.mean(error ** 2)) / capacitance.mean():.1f}% of the mean net")
