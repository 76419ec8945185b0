# Spare flops named as registers

"""Copy a routed netlist with each used spare flop named as the patched
netlist's register that it implements, so that the equivalence check pairs
them by name.

Usage: pair_spares.py NETLIST PAIRS OUTPUT
"""

import re
import sys


def main():
    netlist_path, pairs_path, output_path = sys.argv[1:4]
    pairs = [line.split() for line in open(pairs_path) if line.strip()]
    text = open(netlist_path).read()
    for spare, register in pairs:
        pattern = re.compile(r"^(\s*sg13g2_sdfrbpq_1\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + register + " " + match.group(2), text)
        if count != 1:
            print(f"pair_spares: FAIL {spare} found {count} times in {netlist_path}")
            sys.exit(1)
        print(f"pair_spares: {spare} is {register}")
    with open(output_path, "w") as handle:
        handle.write(text)
    print(f"pair_spares: {len(pairs)} flops paired in {output_path}")


if __name__ == "__main__":
    main()
