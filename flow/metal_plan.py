# Metal-only change plan

"""Map a synthesized logic difference onto the spare cells of a routed
layout.

Usage: metal_plan.py DEF DELTA_NETLIST BINDING PATCHED_NETLIST PLAN PAIRS LEF...

Writes the plan that flow/metal.tcl applies (connections only) and the
pairs of used spare flops and the patched netlist's registers.
"""

import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import def_layout  # noqa: E402
import netlist  # noqa: E402

# Spare kind of each master that the difference may use
KINDS = {
    "sg13g2_dfrbpq_1": "flop",
    "sg13g2_inv_1": "inv",
    "sg13g2_nand2_1": "nand2",
    "sg13g2_nor2_1": "nor2",
    "sg13g2_xor2_1": "xor2",
    "sg13g2_xnor2_1": "xnor2",
    "sg13g2_a21o_1": "ao21",
    "sg13g2_o21ai_1": "oai21",
    "sg13g2_mux2_1": "mux2",
    "sg13g2_buf_8": "buf",
}
OUTPUTS = {"Q", "Y", "X"}
SPARE = re.compile(r"spare_(i\d+)_([a-z0-9]+)_(\d+)$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
CLOCK_GATE = re.compile(r"sg13g2_(slgcp|lgcp)\w*$")
CLOCK_PASS = {"A"}
FANOUT_LIMIT = 8
CLOCK_PORT = "clk_core"
LEAF_BUFFER = re.compile(r"clkbuf_leaf_\d+_clk_core$")


def fail(message):
    print(f"metal_plan: FAIL {message}")
    sys.exit(1)


def read_binding(path):
    binding = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3:
            fail(f"{path}: cannot read '{line.strip()}'")
        port, kind, register = words
        if kind not in ("clock", "reset", "q", "d", "d_pin"):
            fail(f"{path}: unknown binding {kind} for {port}")
        binding[port] = (kind, register)
    return binding


def new_net(name):
    cleaned = re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
    return "answer_limit_" + (cleaned if not cleaned[0].isdigit() else "n" + cleaned)


def main():
    def_path, delta_path, binding_path, patched_path, plan_path, pairs_path = sys.argv[1:7]
    lefs = sys.argv[7:]
    layout = def_layout.Layout(def_path, lefs)
    drivers, loads, sinks = layout.connectivity()
    pin_net = {}
    for net, pins in layout.nets.items():
        for cell, pin in pins:
            pin_net[(cell, pin)] = net
    port_nets = defaultdict(set)
    for net, pins in layout.nets.items():
        for cell, pin in pins:
            if cell == "PIN":
                port_nets[net].add(pin)
    print(f"metal_plan: {len(layout.cells)} cells and {len(layout.nets)} nets in {def_path}")

    # Read the difference and its binding to released nets
    modules = netlist.read([delta_path])
    if len(modules) != 1:
        fail(f"{delta_path} holds {len(modules)} modules, not one")
    delta = next(iter(modules.values()))
    binding = read_binding(binding_path)
    ports = []
    for name in delta.ports:
        ports.extend(delta.port_bits(name))
    unbound = [bit for bit in ports if bit not in binding]
    if unbound:
        fail(f"ports without a binding: {', '.join(unbound)}")
    for port, (kind, register) in binding.items():
        if kind in ("q", "d", "d_pin") and register not in layout.cells:
            fail(f"{port} is bound to {register}, which the layout does not hold")
    cells = {}
    for name, (master, connections) in delta.instances.items():
        if master not in KINDS:
            fail(f"{name} is a {master}, which no spare provides")
        cells[name] = (master, {pin: bits[0] for pin, bits in connections.items() if bits})
    print(f"metal_plan: the difference has {len(cells)} cells: " + ", ".join(
        f"{count} {kind}" for kind, count in sorted(
            {kind: sum(1 for master, _ in cells.values() if KINDS[master] == kind) for kind in set(KINDS.values())}.items())
        if count))

    # Released net that each delta port stands for
    def released_net(bit):
        kind, register = binding[bit]
        if kind == "q":
            return pin_net[(register, "Q")]
        if kind == "d":
            return pin_net[(register, "D")]
        return None

    # Points that the difference joins
    def register_point(register):
        cell = layout.cells[register]
        return cell["cx"], cell["cy"]

    bound_points = defaultdict(list)
    for bit, (kind, register) in binding.items():
        if kind in ("q", "d", "d_pin"):
            bound_points[bit].append(register_point(register))
    all_points = [point for points in bound_points.values() for point in points]
    centre = (sum(x for x, _ in all_points) / len(all_points), sum(y for _, y in all_points) / len(all_points))

    # Free spares by kind, less those at router faults of earlier rounds
    avoid = set()
    if os.environ.get("METAL_AVOID") and os.path.exists(os.environ["METAL_AVOID"]):
        avoid = {line.strip() for line in open(os.environ["METAL_AVOID"]) if line.strip()}
        print(f"metal_plan: {len(avoid)} spares avoided after router faults: {', '.join(sorted(avoid))}")
    spares = defaultdict(list)
    for name, cell in layout.cells.items():
        match = SPARE.match(name)
        if match and match.group(2) != "tielo" and name not in avoid:
            spares[match.group(2)].append(name)
    needed = defaultdict(int)
    for master, _ in cells.values():
        needed[KINDS[master]] += 1
    for kind, count in needed.items():
        if len(spares[kind]) < count:
            fail(f"{count} spares of kind {kind} needed, {len(spares[kind])} in the layout")

    # Place each cell on the nearest free spare of its kind, flops first, twice
    net_cells = defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, bit in connections.items():
            net_cells[bit].append(name)
    order = sorted(cells, key=lambda name: (KINDS[cells[name][0]] != "flop", name))
    chosen = {}
    for _ in range(2):
        placed = dict(chosen)
        chosen = {}
        taken = set()
        for name in order:
            points = []
            for pin, bit in cells[name][1].items():
                points.extend(bound_points.get(bit, []))
                for other in net_cells[bit]:
                    if other != name and other in placed:
                        spare = layout.cells[placed[other]]
                        points.append((spare["cx"], spare["cy"]))
            anchor = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) if points else centre
            kind = KINDS[cells[name][0]]
            free = [spare for spare in spares[kind] if spare not in taken]
            best = min(free, key=lambda spare: (math.hypot(layout.cells[spare]["cx"] - anchor[0],
                                                           layout.cells[spare]["cy"] - anchor[1]), spare))
            chosen[name] = best
            taken.add(best)
            placed[name] = best

    # Distance of each spare from the logic that it joins
    def joined_points(name):
        points = []
        for pin, bit in cells[name][1].items():
            points.extend(bound_points.get(bit, []))
            for other in net_cells[bit]:
                if other != name:
                    spare = layout.cells[chosen[other]]
                    points.append((spare["cx"], spare["cy"]))
        return points

    # Ungated leaves of the core clock, by tracing each driver to the port
    def ungated(net):
        for _ in range(64):
            if CLOCK_PORT in port_nets.get(net, ()):
                return True
            driver = drivers.get(net)
            if driver is None or CLOCK_GATE.match(layout.cells[driver]["master"]):
                return False
            inputs = [pin_net.get((driver, pin)) for pin in CLOCK_PASS]
            inputs = [value for value in inputs if value]
            if len(inputs) != 1:
                return False
            net = inputs[0]
        return False

    flops = [name for name, cell in layout.cells.items()
             if SCAN_FLOP.match(cell["master"]) and not SPARE.match(name) and (name, "CLK") in pin_net]
    core_flops = [name for name in flops if ungated(pin_net[(name, "CLK")])]
    leaves = {pin_net[(name, "CLK")] for name in core_flops}
    print(f"metal_plan: {len(leaves)} ungated leaves of {CLOCK_PORT} with {len(core_flops)} scan flops")

    # Branches above the tree's leaf buffers with room under the fanout
    # limit, where a spare buffer can start a new leaf
    branches = defaultdict(list)
    for name, cell in layout.cells.items():
        if LEAF_BUFFER.match(name) and (name, "A") in pin_net:
            branches[pin_net[(name, "A")]].append(name)
    open_branches = sorted(net for net in branches if len(sinks[net]) < FANOUT_LIMIT and ungated(net))
    print(f"metal_plan: {len(open_branches)} of {len(branches)} branches above the leaves have room for a new leaf")

    def nearest(point, candidates):
        return sorted(candidates, key=lambda name: (math.hypot(layout.cells[name]["cx"] - point[0],
                                                               layout.cells[name]["cy"] - point[1]), name))

    connections = []
    nets_made = set()
    pin_loads = defaultdict(int)

    def connect(cell, pin, net, new=False):
        if new and net not in nets_made:
            nets_made.add(net)
            connections.append(("net", net))
        connections.append(("connect", cell, pin, net))

    # Nets of the difference: released nets for bound inputs, new nets else
    def delta_net(bit):
        if bit in binding:
            kind, register = binding[bit]
            if kind in ("q", "d"):
                return released_net(bit), False
            if kind == "d_pin":
                return new_net(bit), True
            return None, False
        return new_net(bit), True

    q_nets = {}
    used = []
    for name in order:
        master, pins = cells[name]
        spare = chosen[name]
        for pin, bit in sorted(pins.items()):
            if bit in ("1'b0", "1'h0"):
                continue
            if bit in ("1'b1", "1'h1"):
                fail(f"{name}/{pin} is tied high, and the spares have only low ties")
            if bit in binding and binding[bit][0] in ("clock", "reset"):
                continue
            net, new = delta_net(bit)
            connect(spare, pin, net, new)
            if pin == "Q":
                q_nets[spare] = net
        points = joined_points(name)
        spare_cell = layout.cells[spare]
        distance = max(math.hypot(spare_cell["cx"] - x, spare_cell["cy"] - y) for x, y in points) if points else 0.0
        used.append((spare, name, master, distance))

    # Register D pins that move onto the difference's outputs
    for bit, (kind, register) in sorted(binding.items()):
        if kind == "d_pin":
            connect(register, "D", new_net(bit), True)

    # New leaf: the nearest spare buffer, on the nearest branch with room
    spare_flops = [spare for spare, name, master, _ in used if KINDS[master] == "flop"]
    if spare_flops:
        middle = (sum(layout.cells[spare]["cx"] for spare in spare_flops) / len(spare_flops),
                  sum(layout.cells[spare]["cy"] for spare in spare_flops) / len(spare_flops))
        free = [spare for spare in spares["buf"] if spare not in {entry[0] for entry in used}]
        buffer = nearest(middle, free)[0]
        point = (layout.cells[buffer]["cx"], layout.cells[buffer]["cy"])

        def branch_distance(net):
            return min(math.hypot(layout.cells[leaf]["cx"] - point[0], layout.cells[leaf]["cy"] - point[1])
                       for leaf in branches[net])
        if not open_branches:
            fail("no branch of the clock tree has room for a new leaf")
        branch = min(open_branches, key=lambda net: (branch_distance(net), net))
        leaf = new_net("clock")
        connect(buffer, "A", branch)
        connect(buffer, "X", leaf, True)
        reach = max(math.hypot(layout.cells[spare]["cx"] - point[0], layout.cells[spare]["cy"] - point[1]) for spare in spare_flops)
        used.append((buffer, "leaf_buffer", "sg13g2_buf_8", reach))
        print(f"metal_plan: new leaf {leaf} from {buffer} on branch {branch} "
              f"({len(sinks[branch]) + 1} loads, nearest leaf buffer {branch_distance(branch):.0f} um away), "
              f"{len(spare_flops)} flops up to {reach:.0f} um away")

    # Reset, scan enable and chain of each used spare flop from one
    # neighbouring flop of the core clock, whose chain it joins
    chain_inputs = {}
    for spare in spare_flops:
        cell = layout.cells[spare]
        point = (cell["cx"], cell["cy"])
        follower = next((flop for flop in nearest(point, core_flops)
                         if len(sinks[pin_net[(flop, "RESET_B")]]) + pin_loads[pin_net[(flop, "RESET_B")]] < FANOUT_LIMIT
                         and len(sinks[pin_net[(flop, "SCE")]]) + pin_loads[pin_net[(flop, "SCE")]] < FANOUT_LIMIT), None)
        if follower is None:
            fail(f"no flop of the core clock near {spare} has room on its reset and scan enable nets")
        reset = pin_net[(follower, "RESET_B")]
        enable = pin_net[(follower, "SCE")]
        pin_loads[reset] += 1
        pin_loads[enable] += 1
        connect(spare, "CLK", leaf)
        connect(spare, "RESET_B", reset)
        connect(spare, "SCE", enable)

        # Stitch it in ahead of that flop
        scan_in = chain_inputs.get(follower, pin_net[(follower, "SCD")])
        connect(spare, "SCD", scan_in)
        connect(follower, "SCD", q_nets[spare])
        chain_inputs[follower] = q_nets[spare]
        distance = math.hypot(layout.cells[follower]["cx"] - point[0], layout.cells[follower]["cy"] - point[1])
        print(f"metal_plan: {spare} takes reset {reset} and scan enable {enable} from {follower}, "
              f"{distance:.0f} um away, and goes ahead of it in its chain")

    # Pair each used spare flop with the patched netlist's register
    patched = netlist.read([patched_path])
    top = patched.get("phasemeter") or next(iter(patched.values()))
    instances = [instance.lstrip("\\") for instance in top.instances]
    pairs = []
    for spare, name, master, _ in used:
        if KINDS[master] != "flop":
            continue
        base = name.lstrip("\\").split("$")[0]
        matches = [instance for instance in instances
                   if instance.split("$")[0].endswith("." + base) or instance.split("$")[0] == base]
        if len(matches) != 1:
            fail(f"{name} matches {len(matches)} registers of {patched_path}")
        pairs.append((spare, matches[0]))
    new_registers = {instance.split("$")[0] for _, instance in pairs}
    missing = [instance for instance in instances
               if "$_DFF" in instance and instance.split("$")[0] not in new_registers
               and instance not in layout.cells]
    if missing:
        fail(f"the patched netlist has registers that are neither released nor in the difference: {', '.join(missing[:8])}")

    with open(plan_path, "w") as handle:
        handle.write(f"# Metal-only change, written by flow/metal_plan.py from {def_path} and {delta_path}\n")
        handle.write("# use SPARE DELTA_CELL MASTER DISTANCE_UM; net NAME; connect INSTANCE PIN NET\n")
        for spare, name, master, distance in used:
            handle.write(f"use {spare} {name.lstrip(chr(92))} {master} {distance:.1f}\n")
        for entry in connections:
            handle.write(" ".join(entry) + "\n")
    with open(pairs_path, "w") as handle:
        for spare, register in pairs:
            handle.write(f"{spare} {register}\n")
    islands = sorted({SPARE.match(spare).group(1) for spare, _, _, _ in used})
    print(f"metal_plan: {len(used)} spares used in islands {', '.join(islands)}, "
          f"farthest {max(distance for _, _, _, distance in used):.1f} um from the logic that it joins")
    print(f"metal_plan: {len(nets_made)} new nets, {sum(1 for entry in connections if entry[0] == 'connect')} connections, "
          f"{len(pairs)} flops paired")


if __name__ == "__main__":
    main()
