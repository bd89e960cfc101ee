import re
import sys

netlist, output, flop = sys.argv[1:4]
with open(netlist) as stream:
    text = stream.read()

tie = re.findall(r"sg13g2_tiehi\s+\S+\s*\(\s*\.L_HI\(([^)]+)\)", text)
if len(tie) != 1:
    sys.exit(f"cut_reset: {len(tie)} tie-high cells in {netlist}, expected one")

cell = re.compile(r"(sg13g2_\w+\s+" + re.escape(flop) + r"\s*\((?:(?!\);).)*?\.RESET_B\()([^)]+)(\))", re.S)
found = cell.findall(text)
if len(found) != 1:
    sys.exit(f"cut_reset: {len(found)} flops named {flop} with a reset pin in {netlist}")
text = cell.sub(lambda match: match.group(1) + tie[0] + match.group(3), text)

with open(output, "w") as stream:
    stream.write(text)
print(f"{flop}: RESET_B from {found[0][1].strip()} to the tie-high net {tie[0].strip()}")
