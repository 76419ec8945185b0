# Routed DEF with a signal wire beside a trunk
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Give the first net without the trunk rule a Metal4 wire 0.6 um beside the
# first Metal4 wire of the first trunk net, 0.3 um from its edge
trunk = re.search(r"^    - (\S+) [^;]*?\+ NONDEFAULTRULE clock_trunk[^;]*;", text, re.M | re.S)
wire = re.search(r"NEW Metal4 \( (\d+) (\d+) \) \( \* (\d+) \)", trunk.group(0))
x, low, high = (int(value) for value in wire.groups())
other = re.search(r"^    - (\S+) [^;+]*\+ USE SIGNAL\s+\+ ROUTED", text, re.M)
added = f"+ ROUTED Metal4 ( {x + 600} {low} ) ( * {high} )\n      NEW"
patched = text[:other.end() - len("+ ROUTED")] + added + text[other.end():]
print(f"wire-beside-trunk: {other.group(1)} gets Metal4 at x {(x + 600) / 1000:.3f} beside trunk {trunk.group(1)}")
with open(target, "w") as handle:
    handle.write(patched)
