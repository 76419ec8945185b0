# Metal-only change tables

"""Tables of a metal-only change for its run record: the used spares with
their distance to the logic that each joins and the wire length of the net
that each drives, and the wire length of every rerouted net before and
after.

Usage: metal_record.py PLAN START_DEF FINAL_DEF ROUTED_NETS OUTPUT
"""

import re
import sys


def net_lengths(path):
    """Routed wire length of each net in um, vias left out."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    lengths = {}
    drivers = {}
    for block in text[start:end].split(";")[1:]:
        match = re.search(r"-\s+(\S+)", block)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        parts = re.split(r"\+\s+ROUTED", block, maxsplit=1)
        drivers[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0])
        total = 0.0
        if len(parts) > 1:
            routing = re.split(r"\+\s+(?:USE|WEIGHT|SOURCE|PROPERTY)\b", parts[1])[0]
            for piece in re.split(r"\bNEW\b", routing):
                last = None
                for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece):
                    if last is not None:
                        px = last[0] if x == "*" else int(x)
                        py = last[1] if y == "*" else int(y)
                        total += abs(px - last[0]) + abs(py - last[1])
                        last = (px, py)
                    else:
                        last = (int(x), int(y))
        lengths[name] = total / units
    return lengths, drivers


def main():
    plan_path, start_path, final_path, routed_path, output_path = sys.argv[1:6]
    used = [line.split()[1:] for line in open(plan_path) if line.startswith("use ")]
    connections = [line.split()[1:] for line in open(plan_path) if line.startswith("connect ")]
    before, _ = net_lengths(start_path)
    after, _ = net_lengths(final_path)
    routed = [line.strip().replace("\\", "") for line in open(routed_path) if line.strip()]
    outputs = {}
    for instance, pin, net in connections:
        if pin in ("Y", "X", "Q"):
            outputs[instance] = net.replace("\\", "")
    lines = ["Used spares", "-----------", "",
             f"Written by scripts/metal_record.py from {plan_path} and {final_path}.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Spare", "     - Island", "     - Cell of the difference", "     - Farthest logic joined (um)",
             "     - Net driven", "     - Its wire (um)"]
    for spare, cell, master, distance in used:
        island = spare.split("_")[1]
        net = outputs.get(spare, "")
        lines += [f"   * - ``{spare}``", f"     - {island}", f"     - ``{cell}`` ({master})", f"     - {float(distance):.0f}",
                  f"     - ``{net}``", f"     - {after.get(net, 0.0):.0f}"]
    lines += ["", "Rerouted nets", "-------------", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Net", "     - Wire before (um)", "     - Wire after (um)"]
    for net in sorted(routed):
        lines += [f"   * - ``{net}``", f"     - {before[net]:.0f}" if net in before else "     - new",
                  f"     - {after.get(net, 0.0):.0f}"]
    new_total = sum(after.get(net, 0.0) for net in routed if net not in before)
    changed_before = sum(before[net] for net in routed if net in before)
    changed_after = sum(after.get(net, 0.0) for net in routed if net in before)
    lines += ["", f"New nets: {sum(1 for net in routed if net not in before)}, {new_total:.0f} um of wire. "
              f"Released and tie nets routed again: {sum(1 for net in routed if net in before)}, "
              f"{changed_before:.0f} um before and {changed_after:.0f} um after. "
              f"Whole layout: {sum(before.values()):.0f} um before and {sum(after.values()):.0f} um after.", ""]
    with open(output_path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"metal_record: {len(used)} spares and {len(routed)} rerouted nets written to {output_path}")


if __name__ == "__main__":
    main()
