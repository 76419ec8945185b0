# Netlist with one spare flop clocked but on no chain
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Clock the first spare flop from the first chained flop's clock net
spare = re.search(r"^ sg13g2_sdf\w+ (spare_i\d+_flop_\d+) \(.*?\);", text, re.M | re.S)
clock = re.search(r"^ sg13g2_sdf\w+ (?!spare_)(?:\\\S+ |\S+) \(.*?\.CLK\(([^)]+)\)", text, re.M | re.S).group(1)
cell = re.sub(r"\.CLK\([^)]*\)", f".CLK({clock})", spare.group(0))
print(f"spare-flop-used: {spare.group(1)} takes CLK from {clock}")
with open(target, "w") as handle:
    handle.write(text[:spare.start()] + cell + text[spare.end():])
