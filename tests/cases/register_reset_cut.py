# Netlist with one register's reset pins tied inactive
import re
import sys

source, target, register = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

# Tie RESET_B of every bit of the register, so that a reset leaves it as it was
flops = [flop for flop in re.finditer(r"^ sg13g2_sdf\w+ (\\\S+ |\S+) \(.*?\);", text, re.M | re.S)
         if re.fullmatch(re.escape(register) + r"(\[\d+\])?\$\w+", flop.group(1).strip().lstrip("\\"))]
if not flops:
    sys.exit(f"register-reset-cut: no flops of {register}")
pieces = []
end = 0
for flop in flops:
    pieces += [text[end:flop.start()], re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", flop.group(0))]
    end = flop.end()
print(f"register-reset-cut: {register} takes RESET_B from 1'b1 in {len(flops)} of its bits")
with open(target, "w") as handle:
    handle.write("".join(pieces) + text[end:])
