# Routed DEF with one trunk wire moved to Metal3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Move the longest Metal4 wire of the trunk nets down to Metal3, as a router
# that left the layer range would. The longest is never a stub inside a cell.
best = None
for net in re.finditer(r"^    - (\S+) [^;]*?\+ NONDEFAULTRULE clock_trunk[^;]*;", text, re.M | re.S):
    for wire in re.finditer(r"NEW Metal4 (\( (\d+) (\d+) \) \( \* (\d+) \))", net.group(0)):
        length = abs(int(wire.group(4)) - int(wire.group(3)))
        if best is None or length > best[0]:
            best = (length, net, wire)
length, net, wire = best
start, end = net.start() + wire.start(), net.start() + wire.end()
print(f"trunk-on-metal3: {net.group(1)} wire {wire.group(1)} moved to Metal3")
with open(target, "w") as handle:
    handle.write(text[:start] + "NEW Metal3 " + wire.group(1) + text[end:])
