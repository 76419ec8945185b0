# Netlist with one gate of a product's cone changed
import re
import sys
from collections import deque

source, target, register = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as handle:
    text = handle.read()

# Read the cells and their pins
cells = []
for match in re.finditer(r"^\s+(sg13g2_\w+) (\\\S+ |\S+) \((.*?)\);", text, re.M | re.S):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
    cells.append((match, pins))
drivers = {}
for index, (match, pins) in enumerate(cells):
    for pin in ("X", "Y", "Q"):
        if pin in pins:
            drivers[pins[pin]] = index

# Find the register's flop by its output net
net = "\\" + register if not register.startswith("\\") else register
flop = drivers.get(net)
if flop is None or "df" not in cells[flop][0].group(1):
    sys.exit(f"product-gate-swap: no flop drives {register}")

# Walk the data cone back to other flops, keeping each gate's depth
depth = {}
queue = deque([(cells[flop][1]["D"], 1)])
while queue:
    name, level = queue.popleft()
    index = drivers.get(name)
    if index is None or index in depth or "df" in cells[index][0].group(1):
        continue
    depth[index] = level
    queue.extend((value, level + 1) for pin, value in cells[index][1].items() if pin not in ("X", "Y"))

# Turn the deepest two-input NAND or NOR of the cone into the other
swap = {"sg13g2_nand2_1": "sg13g2_nor2_1", "sg13g2_nor2_1": "sg13g2_nand2_1"}
candidates = [index for index in depth if cells[index][0].group(1) in swap]
if not candidates:
    sys.exit(f"product-gate-swap: no NAND or NOR in the cone of {register}")
chosen = max(candidates, key=lambda index: (depth[index], -index))
match = cells[chosen][0]
kind = match.group(1)
print(f"product-gate-swap: {match.group(2).strip()} at depth {depth[chosen]} of {len(depth)} gates "
      f"before {register}, {kind} becomes {swap[kind]}")
with open(target, "w") as handle:
    handle.write(text[:match.start(1)] + swap[kind] + text[match.end(1):])
