# Functional ECO plan

"""Compare a routed netlist with the netlist synthesized from changed RTL and
write the edits that turn the first into the second.

Usage: eco_plan.py ROUTED.v SYNTH.v PLAN LIBERTY...

Registers, clock gates, macros and ports are the anchors, matched by name.
Every anchor input whose function differs between the two netlists is an
endpoint of the change. Its new cone is copied from the synthesized netlist
back to nets that the routed netlist already has, found by their function,
so that nothing is duplicated that the layout holds. Functions are compared
exhaustively where a net depends on at most 22 anchors, and on random
patterns above that. The plan names each new cell and net, each connection,
and the equivalent routed nets among which the layout stage chooses the
nearest.
"""

import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import netlist  # noqa: E402

PATTERNS = 2048
EXHAUSTIVE = 22
SUPPORT_CAP = 24
MASK = (1 << PATTERNS) - 1


def read_liberty(paths):
    """Give each cell's pin directions, output functions and kind."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 0
            position = match.end() - 1
            while True:
                brace = text.find("{", position + 1)
                close = text.find("}", position + 1)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace
                else:
                    if depth == 0:
                        break
                    depth -= 1
                    position = close
            body = text[match.end():close]
            kind = "comb"
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body):
                kind = "seq"
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                segment = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", segment.split("pin (")[0])
                clock = re.search(r"clock\s*:\s*true", segment.split("pin (")[0])
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                    "clock": bool(clock),
                }
            bus_pins = re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body)
            for bus in bus_pins:
                segment = body[bus.end():bus.end() + 2000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                pins[bus.group(1)] = {"direction": direction.group(1) if direction else "input",
                                      "function": None, "clock": False, "bus": True}
            cells.setdefault(name, {"kind": kind, "pins": pins})
    return cells


def compile_function(expression):
    """Turn a Liberty function into Python on pattern integers."""
    if expression.strip() in ("0", "1"):
        value = MASK if expression.strip() == "1" else 0
        return lambda values: value, []
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
    code = compile(text, expression, "eval")

    def evaluate(values):
        return eval(code, {}, values) & MASK

    return evaluate, names


class Design:
    """A flat gate netlist with drivers, loads and anchors."""

    def __init__(self, path, library, top):
        modules = netlist.read([path])
        module = modules[top]
        self.module = module
        self.library = library

        # Compare names as the database holds them, without escapes
        self.instances = {}
        for name, (master, connections) in module.instances.items():
            self.instances[clean(name)] = (master, {pin: [clean(bit) for bit in bits]
                                                    for pin, bits in connections.items()})
        self.alias = {}
        for left, right in module.aliases.items():
            self.alias[clean(left)] = clean(right)
        self.driver = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = set()
        for name, kind in module.ports.items():
            for bit in module.port_bits(name):
                (self.inputs if kind == "input" else self.outputs).add(bit)
        for name, (master, connections) in self.instances.items():
            cell = library.get(master)
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    bit = self.canonical(bit)
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    direction = self.direction(master, pin)
                    if direction == "output":
                        self.driver[bit] = (name, pin_name)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin_name))

    def canonical(self, bit):
        seen = 0
        while bit in self.alias and seen < 100:
            bit = self.alias[bit]
            seen += 1
        return bit

    def direction(self, master, pin):
        cell = self.library.get(master)
        if cell is None:
            raise SystemExit(f"eco_plan: no Liberty view of {master}")
        if pin not in cell["pins"]:
            raise SystemExit(f"eco_plan: {master} has no pin {pin}")
        return cell["pins"][pin]["direction"]

    def kind(self, name):
        master = self.instances[name][0]
        cell = self.library[master]
        if master.startswith("sg13g2_") and cell["kind"] == "comb":
            outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
            return "comb" if outputs else "physical"
        if not master.startswith("sg13g2_"):
            return "macro"
        return cell["kind"]

    def pin_net(self, name, pin):
        master, connections = self.instances[name]
        if pin in connections:
            bits = connections[pin]
            return self.canonical(bits[0]) if bits else None
        base, _, index = pin.partition("[")
        bits = connections.get(base)
        if not bits:
            return None
        index = int(index.rstrip("]"))
        return self.canonical(bits[len(bits) - 1 - index])


def anchor_key(design, net):
    """Name the anchor that drives a net, or None for a gate output."""
    if net in ("1'b0", "1'b1"):
        return net
    if net in design.inputs and net not in design.driver:
        return "port:" + net
    if net not in design.driver:
        return "open:" + net
    name, pin = design.driver[net]
    kind = design.kind(name)
    if kind == "comb":
        return None
    return f"{kind}:{name}/{pin}"


def clean(name):
    """Give a Verilog name as the layout database holds it, an escaped
    name without its escape and with its brackets marked as part of it."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def split_key(key):
    """Give a flop's inverted output as its true output and a flag."""
    if key.endswith("/Q_N"):
        return key[:-4] + "/Q", True
    return key, False


def anchor_value(key):
    if key == "1'b1":
        return MASK
    if key == "1'b0":
        return 0
    return random.Random(key).getrandbits(PATTERNS) & MASK


class Evaluator:
    """Pattern values and anchor supports of a design's nets."""

    def __init__(self, design):
        self.design = design
        self.values = {}
        self.supports = {}
        self.functions = {}

    def gate(self, name):
        master, connections = self.design.instances[name]
        if master not in self.functions:
            cell = self.design.library[master]
            output = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
            if len(output) != 1 or cell["pins"][output[0]]["function"] is None:
                raise SystemExit(f"eco_plan: {master} is not a one-output gate")
            self.functions[master] = compile_function(cell["pins"][output[0]]["function"])
        return self.functions[master]

    def inputs_of(self, net):
        name, pin = self.design.driver[net]
        function, names = self.gate(name)
        return name, function, [(pin_name, self.design.pin_net(name, pin_name)) for pin_name in names]

    def value(self, net, overrides=None):
        """Value of a net on the random patterns, or on overrides of anchors."""
        cache = self.values if overrides is None else {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            key = anchor_key(self.design, current)
            if key is not None:
                base, inverted = split_key(key)
                if overrides is None or base.startswith("1'b"):
                    result = anchor_value(base)
                else:
                    result = overrides.get(base, 0)
                cache[current] = ~result & MASK if inverted else result
                stack.pop()
                continue
            _, function, pins = self.inputs_of(current)
            missing = [input_net for _, input_net in pins if input_net not in cache]
            if missing:
                stack.extend(missing)
                continue
            cache[current] = function({pin: cache[input_net] for pin, input_net in pins})
            stack.pop()
        return cache[net]

    def support(self, net):
        """Anchors that a net depends on, or None beyond the cap."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            key = anchor_key(self.design, current)
            if key is not None:
                base = split_key(key)[0]
                self.supports[current] = frozenset() if base.startswith("1'b") else frozenset([base])
                stack.pop()
                continue
            _, _, pins = self.inputs_of(current)
            missing = [input_net for _, input_net in pins if input_net not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            union = set()
            for _, input_net in pins:
                part = self.supports[input_net]
                if part is None or len(union) > SUPPORT_CAP:
                    union = None
                    break
                union |= part
            self.supports[current] = None if union is None or len(union) > SUPPORT_CAP else frozenset(union)
            stack.pop()
        return self.supports[net]


def exhaustive_equal(first, first_net, second, second_net):
    """Compare two nets over every assignment of their joint support."""
    support_first = first.support(first_net)
    support_second = second.support(second_net)
    if support_first is None or support_second is None:
        return None
    keys = sorted(support_first | support_second)
    if len(keys) > EXHAUSTIVE:
        return None
    size = 1 << len(keys)
    full = (1 << size) - 1
    overrides = {}
    for index, key in enumerate(keys):
        block = 1 << index
        pattern = 0
        unit = ((1 << block) - 1) << block
        period = 2 * block
        while period < size:
            unit |= unit << period
            period *= 2
        pattern = unit & full
        overrides[key] = pattern
    global MASK
    saved = MASK
    MASK = full
    try:
        for evaluator in (first, second):
            for master in list(evaluator.functions):
                del evaluator.functions[master]
        equal = first.value(first_net, overrides) == second.value(second_net, overrides)
    finally:
        MASK = saved
        for evaluator in (first, second):
            for master in list(evaluator.functions):
                del evaluator.functions[master]
    return equal


def exhaustive_implies(first, first_net, second, second_net):
    """Whether the first net is 1 only where the second is, on every
    assignment of their joint support."""
    keys = sorted(first.support(first_net) | second.support(second_net))
    size = 1 << len(keys)
    full = (1 << size) - 1
    overrides = {}
    for index, key in enumerate(keys):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        period = 2 * block
        while period < size:
            unit |= unit << period
            period *= 2
        overrides[key] = unit & full
    global MASK
    saved = MASK
    MASK = full
    try:
        for evaluator in (first, second):
            evaluator.functions.clear()
        result = not (first.value(first_net, overrides) & ~second.value(second_net, overrides) & full)
    finally:
        MASK = saved
        for evaluator in (first, second):
            evaluator.functions.clear()
    return result


def same_function(first, first_net, second, second_net, strict=False):
    """Compare two nets. A strict comparison, for reusing a net, trusts
    random patterns only where the net's value is well mixed on them."""
    value = first.value(first_net)
    if value != second.value(second_net):
        return False
    exact = exhaustive_equal(first, first_net, second, second_net)
    if exact is not None:
        return exact
    if not strict:
        return True
    if (first.support(first_net) is None) != (second.support(second_net) is None):
        return False
    ones = bin(value).count("1")
    return PATTERNS // 32 <= ones <= PATTERNS - PATTERNS // 32


def clock_source(design, net):
    """Clock gate or port behind a clock net, through buffers and inverters."""
    inverted = False
    for _ in range(64):
        if net in design.inputs and net not in design.driver:
            return f"port:{net}", inverted
        if net not in design.driver:
            return f"open:{net}", inverted
        name, pin = design.driver[net]
        kind = design.kind(name)
        if kind == "gate":
            return f"gate:{name}", inverted
        master = design.instances[name][0]
        function = design.library[master]["pins"][pin]["function"]
        if kind != "comb" or function not in ("A", "!(A)"):
            return f"cell:{name}", inverted
        inverted ^= function == "!(A)"
        net = design.pin_net(name, "A")
    raise SystemExit(f"eco_plan: clock path too deep at {net}")


def main():
    routed_path, synth_path, plan_path = sys.argv[1:4]
    library = read_liberty(sys.argv[4:])
    top = os.environ["LEVEL"]
    routed = Design(routed_path, library, top)
    synth = Design(synth_path, library, top)
    old = Evaluator(routed)
    new = Evaluator(synth)
    print(f"eco_plan: routed {len(routed.instances)} cells, synthesized {len(synth.instances)} cells")

    # Index the routed nets by their pattern values
    by_value = {}
    for net in list(routed.driver) + sorted(routed.inputs):
        if net in routed.driver and routed.kind(routed.driver[net][0]) == "physical":
            continue
        by_value.setdefault(old.value(net), []).append(net)

    # Anchors of the synthesized netlist and their routed counterparts
    anchors = [name for name in synth.instances if synth.kind(name) in ("seq", "gate", "macro")]
    added = [name for name in anchors if name not in routed.instances]
    for name in anchors:
        if name in routed.instances and synth.kind(name) != routed.kind(name):
            raise SystemExit(f"eco_plan: {name} changed kind")
    removed = [name for name in routed.instances
               if routed.kind(name) in ("seq", "gate", "macro") and name not in synth.instances]
    if removed:
        raise SystemExit(f"eco_plan: registers or gates removed, which the ECO does not handle: {removed[:5]}")
    print(f"eco_plan: {len(anchors)} anchors, {len(added)} new: {', '.join(sorted(added)[:6])}{' ...' if len(added) > 6 else ''}")

    # Endpoints whose function changed
    endpoints = []
    clock_pins = []
    for name in anchors:
        master, connections = synth.instances[name]
        cell = library[master]
        for pin, bits in connections.items():
            pin_data = cell["pins"].get(pin)
            if pin_data is None or pin_data["direction"] == "output":
                continue
            for index, bit in enumerate(bits):
                pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                new_net = synth.canonical(bit)
                if pin_data["clock"] or (synth.kind(name) == "gate" and pin == "CLK"):
                    clock_pins.append((name, pin_name, new_net))
                    continue
                if name in added:
                    endpoints.append((name, pin_name, new_net))
                    continue
                old_net = routed.pin_net(name, pin_name)
                if old_net is None or not same_function(new, new_net, old, old_net):
                    endpoints.append((name, pin_name, new_net))
    # Scan outputs are tied low in the RTL and driven by the chains in layout
    for port in sorted(synth.outputs):
        if port.startswith("scan_out"):
            continue
        new_net = synth.canonical(port)
        if not same_function(new, new_net, old, routed.canonical(port)):
            endpoints.append(("port", port, new_net))
    print(f"eco_plan: {len(endpoints)} endpoints changed, {len(endpoints) - sum(name in added for name, _, _ in endpoints)} "
          "of them on existing registers and gates")
    for name, pin, _ in endpoints:
        if name not in added:
            print(f"eco_plan: changed {name}/{pin}")

    # A new clock gate may also take its clock behind a released gate whose
    # enable, as changed, holds whenever its own does
    released_gates = [name for name in routed.instances if routed.kind(name) == "gate"]

    def implies(first, first_net, second, second_net):
        if first.value(first_net) & ~second.value(second_net) & MASK:
            return False
        support_first = first.support(first_net)
        support_second = second.support(second_net)
        if support_first is None or support_second is None:
            return False
        keys = support_first | support_second
        if len(keys) > EXHAUSTIVE:
            return False
        return exhaustive_implies(first, first_net, second, second_net)

    def compatible_gates(name):
        enable = synth.pin_net(name, "GATE")
        found = []
        for gate in released_gates:
            gate_enable = synth.pin_net(gate, "GATE")
            if gate_enable is not None and implies(new, enable, new, gate_enable):
                found.append(gate)
        return found

    # Clock pins of existing anchors must keep their source
    clock_lines = []
    for name, pin, new_net in clock_pins:
        source, inverted = clock_source(synth, new_net)
        if name not in added:
            old_source = clock_source(routed, routed.pin_net(name, pin))
            if old_source != (source, inverted):
                raise SystemExit(f"eco_plan: clock of {name}/{pin} moves from {old_source} to {source}")
            continue
        if inverted:
            raise SystemExit(f"eco_plan: inverted clock at {name}/{pin}")
        kind, _, source_name = source.partition(":")
        if kind == "port":
            gates = compatible_gates(name) if synth.kind(name) == "gate" else []
            clock_lines.append(f"clock {clean(name)} {pin} root {clean(source_name)}"
                               + "".join(f" {clean(gate)}" for gate in gates))
        elif kind == "gate" and source_name in added:
            clock_lines.append(f"clock {clean(name)} {pin} gate {clean(source_name)}")
        elif kind == "gate":
            clock_lines.append(f"clock {clean(name)} {pin} leaf {clean(source_name)}")
        else:
            raise SystemExit(f"eco_plan: unsupported clock source {source} at {name}/{pin}")

    # Copy cones, reusing routed nets of the same function
    plan = []
    built = {}
    cell_count = 0
    reused = 0

    def build(net):
        nonlocal cell_count, reused
        if net in built:
            return built[net]
        key = anchor_key(synth, net)
        if key is not None and key.startswith(("seq:", "gate:", "macro:")):
            owner, _, pin = key.split(":", 1)[1].rpartition("/")
            if owner in added:
                built[net] = ("new", new_outputs[(owner, pin)])
                return built[net]
        value = new.value(net)
        matches = [candidate for candidate in by_value.get(value, [])
                   if same_function(new, net, old, candidate, strict=True)]
        if matches:
            reused += 1
            built[net] = ("routed", matches)
            return built[net]
        if key is not None:
            raise SystemExit(f"eco_plan: no routed net carries anchor {key}")
        name, _, pins = new.inputs_of(net)
        master = synth.instances[name][0]
        cell_count += 1
        cell = f"eco_cell_{cell_count}"
        output_pin = synth.driver[net][1]
        target = f"eco_net_{cell_count}"
        built[net] = ("new", target)
        plan.append(f"cell {cell} {master}")
        plan.append(f"net {target}")
        plan.append(f"connect {cell} {output_pin} {target}")
        plan.append(f"near {cell} {clean(near)}")
        for pin, input_net in pins:
            connect(cell, pin, build(input_net))
        return built[net]

    def connect(cell, pin, source):
        kind, where = source
        if kind == "new":
            plan.append(f"connect {clean(cell)} {pin} {where}")
        else:
            plan.append(f"choose {clean(cell)} {pin} " + " ".join(clean(net) for net in where))

    # New anchors first, so that their outputs exist
    new_outputs = {}
    for name in sorted(added):
        master = synth.instances[name][0]
        plan.append(f"cell {clean(name)} {master}")
        for pin, data in library[master]["pins"].items():
            if data["direction"] == "output" and synth.pin_net(name, pin) is not None:
                # Keep a register's output name where the layout has no net of that name
                target = synth.pin_net(name, pin)
                if target in routed.driver or target in routed.loads or target in routed.inputs or target.startswith("_"):
                    target = f"eco_net_r{len(new_outputs) + 1}"
                new_outputs[(name, pin)] = target
                plan.append(f"net {target}")
                plan.append(f"connect {clean(name)} {pin} {target}")
    near = None
    for name, pin, new_net in endpoints:
        if name == "port":
            raise SystemExit(f"eco_plan: output port {pin} changed, which the ECO does not handle")
        near = name
        source = build(new_net)
        connect(name, pin, source)
    plan.extend(clock_lines)

    # Cells that lose every load stay in place, and are listed
    moved = {}
    for name, pin, _ in endpoints:
        if name not in added:
            old_net = routed.pin_net(name, pin)
            moved[old_net] = moved.get(old_net, 0) + 1
    dead = []
    for net, count in moved.items():
        if net in routed.driver and len(routed.loads.get(net, [])) <= count and not routed.outputs & {net}:
            dead.append(routed.driver[net][0])
    for name in dead:
        plan.append(f"dead {clean(name)}")

    with open(plan_path, "w") as handle:
        handle.write("\n".join(plan) + "\n")
    print(f"eco_plan: {len(added)} new registers and clock gates, {cell_count} new gates, "
          f"{reused} routed nets reused, {len(clock_lines)} clock pins, {len(dead)} cells left without loads")
    print(f"eco_plan: wrote {plan_path}")


if __name__ == "__main__":
    main()
