# Netlist with a flop added at the far end of one scan chain, in front of
# its scan_out port, that shifts in scan and holds its value outside it
import re
import sys

source, target, port, name = sys.argv[1:5]
with open(source) as handle:
    text = handle.read()

instances = list(re.finditer(r"^ (sg13g2_\w+) (\\\S+ |\S+) \((.*?)\);", text, re.M | re.S))


def pin(instance, pin_name):
    found = re.search(r"\." + pin_name + r"\(([^)]*)\)", instance.group(3))
    return found.group(1).strip() if found else None


# The output buffer of the port and the flop behind its buffers and inverters
driver = {}
for instance in instances:
    for output in ("X", "Y", "Q"):
        net = pin(instance, output)
        if net:
            driver[net] = instance
buffer = driver.get(port)
if buffer is None or not buffer.group(1).startswith("sg13g2_buf"):
    sys.exit(f"flop-hold: no output buffer drives {port}")
tail = driver.get(pin(buffer, "A"))
while tail is not None and not tail.group(1).startswith("sg13g2_sdf"):
    if not re.match(r"sg13g2_(buf|inv)_", tail.group(1)):
        sys.exit(f"flop-hold: {port} is driven through {tail.group(1)}")
    tail = driver.get(pin(tail, "A"))
if tail is None:
    sys.exit(f"flop-hold: no scan flop behind {port}")

# The new flop takes the old end of the chain as its scan input and its own
# output as its data, with the old end's clock, scan enable and reset pin
chain_end = pin(buffer, "A")
held = f"{name}_q"
flop = (f" sg13g2_sdfrbpq_1 {name} (.Q({held}),\n    .CLK({pin(tail, 'CLK')}),\n"
        f"    .RESET_B({pin(tail, 'RESET_B')}),\n    .SCD({chain_end}),\n    .D({held}),\n"
        f"    .SCE({pin(tail, 'SCE')}));\n")
rewired = re.sub(r"\.A\([^)]*\)", lambda _: f".A({held})", buffer.group(0))
print(f"flop-hold: {name} between {chain_end} and {port}, after {tail.group(2).strip()}, holding its value")
with open(target, "w") as handle:
    handle.write(text[:buffer.start()] + f" wire {held};\n" + flop + rewired + text[buffer.end():])
