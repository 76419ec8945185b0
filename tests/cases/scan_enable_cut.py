# Netlist with one scan flop's enable tied low
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Tie the SCE pin of the 100th chained scan flop, so that it captures D in
# shift. Spare flops are on no chain, so they are passed over.
flops = [flop for flop in re.finditer(r"^ sg13g2_sdf\w+ (\\\S+ |\S+) \(.*?\);", text, re.M | re.S)
         if not flop.group(1).startswith("spare_")]
flop = flops[99]
cell = re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", flop.group(0))
print(f"scan-enable-cut: {flop.group(1).strip()} takes SCE from 1'b0")
with open(target, "w") as handle:
    handle.write(text[:flop.start()] + cell + text[flop.end():])
