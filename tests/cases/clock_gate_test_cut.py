# Netlist with one clock gate's test enable tied low
import re
import sys

source, target, gate = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

# Tie the SCE pin of the gate's cell, so that scan_en no longer opens it
cells = [cell for cell in re.finditer(r"^ sg13g2_slgcp_\d+ (\\\S+ |\S+) \(.*?\);", text, re.M | re.S)
         if cell.group(1).strip().lstrip("\\") == gate]
if len(cells) != 1:
    sys.exit(f"clock-gate-test-cut: {len(cells)} cells named {gate}")
cell = cells[0]
print(f"clock-gate-test-cut: {gate} takes SCE from 1'b0")
with open(target, "w") as handle:
    handle.write(text[:cell.start()] + re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", cell.group(0)) + text[cell.end():])
