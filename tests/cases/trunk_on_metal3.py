# Routed DEF with one trunk wire moved to Metal3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Move the first Metal4 wire of the first net under clock_trunk down to
# Metal3, as a router that left the layer range would
net = re.search(r"^    - (\S+) [^;]*?\+ NONDEFAULTRULE clock_trunk[^;]*;", text, re.M | re.S)
wire = re.search(r"NEW Metal4 (\( \d+ \d+ \) \( [\d*]+ [\d*]+ \))", net.group(0))
moved = net.group(0)[:wire.start()] + "NEW Metal3 " + wire.group(1) + net.group(0)[wire.end():]
print(f"trunk-on-metal3: {net.group(1)} wire {wire.group(1)} moved to Metal3")
with open(target, "w") as handle:
    handle.write(text[:net.start()] + moved + text[net.end():])
