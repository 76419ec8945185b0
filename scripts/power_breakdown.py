#!/usr/bin/env python3
# Power breakdown from sign-off tables

import argparse
import json
import os
import re
import statistics
import sys
from collections import Counter, defaultdict


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def progress(message):
    print(message, flush=True)


# Liberty reader

LIBERTY_TOKEN = re.compile(
    r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\[ \t]*\r?\n|[{}();:,]|[^\s{}();:,"\\]+|\\', re.S)


class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def attr(self, name, default=None):
        values = self.attrs.get(name)
        return values[0] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    if len(token) >= 2 and token[0] == '"' and token[-1] == '"':
        return token[1:-1]
    return token


def read_liberty(path):
    text = open(need(path)).read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if not token.startswith(("/*", "//", "\\"))]
    count = len(tokens)

    def body(index, group):
        while index < count:
            token = tokens[index]
            if token == "}":
                return index + 1
            if token == ";":
                index += 1
                continue
            if index + 1 >= count:
                fail(f"{path}: Liberty ends inside group {group.kind}")
            following = tokens[index + 1]
            if following == ":":
                value = tokens[index + 2]
                index += 3
                if value == "(":
                    depth, parts = 1, ["("]
                    while depth:
                        part = tokens[index]
                        depth += (part == "(") - (part == ")")
                        parts.append(part)
                        index += 1
                    value = " ".join(parts)
                group.attrs.setdefault(token, []).append(unquote(value))
                if index < count and tokens[index] == ";":
                    index += 1
            elif following == "(":
                args, part = [], ""
                index += 2
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        args.append(part)
                        part = ""
                    else:
                        part += unquote(tokens[index])
                    index += 1
                if part:
                    args.append(part)
                index += 1
                if index < count and tokens[index] == "{":
                    child = Group(token, args)
                    index = body(index + 1, child)
                    group.groups.append(child)
                else:
                    group.attrs.setdefault(token, []).append(args)
            else:
                fail(f"{path}: cannot read Liberty statement at '{token} {following}'")
        return index

    root = Group("file", [])
    end = body(0, root)
    if end < count:
        fail(f"{path}: unbalanced braces in Liberty")
    libraries = root.children("library")
    if len(libraries) != 1:
        fail(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(args):
    values = []
    for arg in args:
        values.extend(float(item) for item in re.split(r"[,\s]+", arg.strip()) if item)
    return values


class PowerTable:
    def __init__(self, group):
        rows = group.attrs.get("values")
        if not rows:
            fail(f"power table {group.kind} has no values")
        rows = [numbers(row) for row in rows]
        if len(rows) != 1:
            fail(f"power table {group.kind} has {len(rows)} rows, only one-dimensional tables are read")
        self.values = rows[0]
        index = group.attrs.get("index_1")
        self.index = numbers(index[0]) if index else None
        if self.index is None and len(self.values) != 1:
            fail(f"power table {group.kind} has values without an index")

    def at(self, slew):
        if self.index is None or len(self.index) == 1:
            return self.values[0]
        index, values = self.index, self.values
        position = 1
        while position < len(index) - 1 and slew > index[position]:
            position += 1
        low, high = index[position - 1], index[position]
        share = (slew - low) / (high - low)
        return values[position - 1] + share * (values[position] - values[position - 1])


class InternalPower:
    def __init__(self, group, templates):
        when = group.attr("when")
        self.when = parse_expression(when) if when else None
        self.related = group.attr("related_pin")
        self.tables = {}
        for edge in ("rise_power", "fall_power"):
            tables = group.children(edge)
            if tables:
                table = tables[0]
                if not table.attrs.get("index_1") and table.args and table.args[0] in templates:
                    table.attrs["index_1"] = templates[table.args[0]]
                self.tables[edge] = PowerTable(table)

    def energy(self, slew):
        values = [table.at(slew) for table in self.tables.values()]
        return sum(values) / len(values) if values else 0.0


class LibertyPin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.function = None
        self.clock = False
        self.powers = []


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.sequential = False
        self.gate = False
        self.memory = False
        self.macro = False

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "output"]

    def clock_pins(self):
        return [pin for pin in self.pins.values() if pin.clock and pin.direction == "input"]

    def clock_pin(self):
        clocks = self.clock_pins()
        return clocks[0] if len(clocks) == 1 else None

    def buffer_input(self):
        ins, outs = self.inputs(), self.outputs()
        if len(ins) != 1 or len(outs) != 1 or not outs[0].function:
            return None
        function = outs[0].function.replace(" ", "")
        if function in (ins[0].name, f"!{ins[0].name}", f"{ins[0].name}'", f"!({ins[0].name})"):
            return ins[0].name
        return None


def base_name(name):
    return re.sub(r"\[[^\]]*\]$", "", name)


def cells_of(library):
    templates = {}
    for group in library.groups:
        if group.kind in ("power_lut_template", "lu_table_template") and group.args:
            index = group.attrs.get("index_1")
            if index:
                templates[group.args[0]] = index
    cells = {}
    for group in library.children("cell"):
        cell = LibertyCell(group.args[0])
        cell.sequential = bool(group.children("ff") or group.children("latch")
                               or group.children("statetable"))
        cell.gate = group.attr("clock_gating_integrated_cell") is not None
        cell.memory = bool(group.children("memory"))
        cell.macro = group.attr("is_macro_cell") == "true"

        def add(pin_group, direction):
            name = base_name(pin_group.args[0])
            pin = cell.pins.setdefault(name, LibertyPin(name))
            pin.direction = pin_group.attr("direction", direction) or pin.direction
            pin.function = pin_group.attr("function", pin.function)
            pin.clock = pin.clock or pin_group.attr("clock") == "true"
            for power in pin_group.children("internal_power"):
                pin.powers.append(InternalPower(power, templates))

        for pin_group in group.children("pin"):
            add(pin_group, None)
        for bus in group.children("bus"):
            direction = bus.attr("direction")
            name = bus.args[0]
            pin = cell.pins.setdefault(name, LibertyPin(name))
            pin.direction = direction or pin.direction
            for pin_group in bus.children("pin"):
                add(pin_group, direction)
        cells[cell.name] = cell
    return cells


# Boolean expressions of Liberty 'when' and 'function'

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")


def parse_expression(text):
    tokens, position = [], 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            fail(f"cannot read expression '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    cursor = [0]

    def peek():
        return tokens[cursor[0]] if cursor[0] < len(tokens) else None

    def take():
        cursor[0] += 1
        return tokens[cursor[0] - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def both():
        node = unary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in ("+", "|", "^", ")", "'"):
                return node
            node = ("and", node, unary())

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                fail(f"unbalanced parentheses in '{text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            fail(f"cannot read expression '{text}'")
        return ("pin", token)

    node = either()
    if cursor[0] != len(tokens):
        fail(f"cannot read expression '{text}'")
    return node


def probability(node, duty):
    kind = node[0]
    if kind == "pin":
        return duty(node[1])
    if kind == "const":
        return float(node[1])
    if kind == "not":
        return 1.0 - probability(node[1], duty)
    left, right = probability(node[1], duty), probability(node[2], duty)
    if kind == "and":
        return left * right
    if kind == "or":
        return left + right - left * right
    return left + right - 2.0 * left * right


def truth(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return bool(node[1])
    if kind == "not":
        return not truth(node[1], values)
    left, right = truth(node[1], values), truth(node[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def expression_pins(node, found=None):
    found = set() if found is None else found
    if node[0] == "pin":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            expression_pins(child, found)
    return found


# Sign-off tables

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"{path}:{number}: cannot read '{line[:80]}'")
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
        else:
            fail(f"{path}: the block that applies the activity is missing")
    return activity


INSTANCE_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


def read_instances(path):
    rows = {}
    with open(need(path)) as lines:
        header = lines.readline().rstrip("\n")
        if header != INSTANCE_HEADER:
            fail(f"{path}:1: unexpected header '{header}'")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    return rows


def read_groups(path):
    groups = {"sequential": set(), "clock": set()}
    clocks = {}
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in groups:
                groups[fields[1]].add(fields[2])
            elif len(fields) == 4 and fields[0] == "CLOCK":
                clocks[fields[1]] = (float(fields[2]), int(fields[3]))
            elif fields == ["SCRIPT", "FINISHED"]:
                pass
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    return groups, clocks


def read_libraries(path):
    text = open(need(path)).read()
    match = re.search(r"set ::so::libs \[list ((?:\"[^\"]*\"\s*)+)\]", text)
    if not match:
        fail(f"{path}: no list of Liberty files")
    return re.findall(r'"([^"]*)"', match.group(1))


# Netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:=]")


def read_netlist(path, cells):
    text = open(need(path)).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    ports = {}
    instances = {}
    aliases = []
    for number, statement in enumerate(text.split(";"), 1):
        tokens = [token[1:] if token.startswith("\\") else token
                  for token in VERILOG_TOKEN.findall(statement)]
        if tokens and tokens[0] == "endmodule":
            tokens = tokens[1:]
        if not tokens:
            continue
        head = tokens[0]
        if head == "module":
            continue
        if head in ("input", "output", "inout", "wire"):
            if head == "wire":
                continue
            if tokens[1] == "[":
                high, low = int(tokens[2]), int(tokens[4])
                step = 1 if high >= low else -1
                for name in tokens[6:]:
                    if name != ",":
                        for bit in range(high, low - step, -step):
                            ports[f"{name}[{bit}]"] = head
            else:
                for name in tokens[1:]:
                    if name != ",":
                        ports[name] = head
            continue
        if head == "assign":
            if len(tokens) != 4 or tokens[2] != "=":
                fail(f"{path}: statement {number}: only plain assignments are read")
            aliases.append((tokens[1], tokens[3]))
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            fail(f"{path}: statement {number}: cannot read '{' '.join(tokens[:6])}'")
        cell, name = head, tokens[1]
        if cell not in cells:
            fail(f"{path}: instance {name} is of cell {cell}, which no Liberty file holds")
        pins = {}
        position = 3

        def expression():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                nets = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    nets.extend(expression())
                position += 1
                return nets
            if re.match(r"\d+'", token):
                position += 1
                return []
            position += 1
            if position < len(tokens) and tokens[position] == "[":
                if tokens[position + 2] == ":":
                    high, low = int(tokens[position + 1]), int(tokens[position + 3])
                    position += 5
                    step = 1 if high >= low else -1
                    return [f"{token}[{bit}]" for bit in range(high, low - step, -step)]
                bit = tokens[position + 1]
                position += 3
                return [f"{token}[{bit}]"]
            return [token]

        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                fail(f"{path}: instance {name}: cannot read its connections")
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                fail(f"{path}: instance {name}: cannot read pin {pin}")
            position += 3
            nets = [] if tokens[position] == ")" else expression()
            if tokens[position] != ")":
                fail(f"{path}: instance {name}: cannot read pin {pin}")
            position += 1
            pins[pin] = nets
        instances[name] = (cell, pins)

    # join assigned nets
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)
    if parent:
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                pins[pin] = [root(net) for net in nets]
        ports = {root(port): direction for port, direction in ports.items()}
    return ports, instances


class Netlist:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (cell_name, pins) in instances.items():
            cell = cells[cell_name]
            for pin, nets in pins.items():
                liberty_pin = cell.pins.get(pin)
                if liberty_pin is None:
                    fail(f"instance {name}: cell {cell_name} has no pin {pin}")
                for net in nets:
                    if liberty_pin.direction == "output":
                        self.driver[net] = (name, pin)
                    elif liberty_pin.direction == "input":
                        self.loads[net].append((name, pin))

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def outputs(self, instance):
        cell_name, pins = self.instances[instance]
        cell = self.cells[cell_name]
        return [net for pin, nets in pins.items() if cell.pins[pin].direction == "output" for net in nets]


# Analysis

def hierarchy(name):
    return name.split(".")[:-1]


def unit_keys(name, level):
    path = hierarchy(name)
    if not path:
        return (f"{level} own logic", f"{level} own logic")
    second = ".".join(path[:2]) if len(path) > 1 else f"{path[0]} own logic"
    return (path[0], second)


def bank_of(name):
    if name.startswith("spare_"):
        return "spare flops"
    return re.sub(r"(\[\d+\])+$", "", name.split("$")[0])


def sram_enable(cell, clock):
    groups = [power for power in clock.powers if power.when is not None]
    names = sorted(set().union(*(expression_pins(power.when) for power in groups))) if groups else []
    if not names:
        fail(f"SRAM {cell.name}: its clock pin's power has no conditions to find the enable from")

    # Count rise and fall, as a clock cycle has both.
    def energy(values):
        return 2.0 * sum(power.energy(0.0) for power in groups if truth(power.when, values))

    def assignments(fixed):
        free = [name for name in names if name not in fixed]
        for bits in range(1 << len(free)):
            values = dict(fixed)
            values.update({name: bool(bits >> shift & 1) for shift, name in enumerate(free)})
            yield values

    best = None
    for name in names:
        for level in (False, True):
            idle = max(energy(values) for values in assignments({name: level}))
            if best is None or idle < best[0]:
                best = (idle, name, not level)
    idle, enable, active = best
    others = [name for name in names if name != enable]
    write = next((name for name in others if re.search(r"W(E|EN|R)?B?$", name.upper())), None)
    read = next((name for name in others if name != write and re.search(r"(R|RE|REN|OE)B?$", name.upper())), None)
    access = {}
    if read and write:
        quiet = {name: False for name in names}
        access["read"] = energy({**quiet, enable: active, read: True})
        access["write"] = energy({**quiet, enable: active, write: True})
    return enable, active, read, write, access, idle


def flop_clock_energy(cell, pin_duty, slew):
    clock = cell.clock_pin()
    total = 0.0
    for power in clock.powers:
        if power.related:
            continue
        duty = 1.0 if power.when is None else probability(power.when, pin_duty)
        total += power.energy(slew) * duty
    return total


def calibrate_slew(references, cells, duty_of):
    if not references:
        return None
    candidates = [round(step * 0.002, 3) for step in range(2, 301)]
    terms = []
    for name, cell, density, internal in references:
        duty = duty_of(name)
        powers = [(power, 1.0 if power.when is None else probability(power.when, duty))
                  for power in cells[cell].clock_pin().powers if not power.related]
        terms.append((powers, 1e-12 * density / internal))
    # Take the smallest slew that fits, because the tables dip and two slews can fit equally.
    best = None
    for slew in candidates:
        ratios = [sum(power.energy(slew) * duty for power, duty in powers) * scale for powers, scale in terms]
        error = abs(statistics.median(ratios) - 1.0)
        if error < 0.001:
            return slew
        if best is None or error < best[0]:
            best = (error, slew)
    return best[1]


def analyse(folder, options):
    level = os.path.basename(os.path.normpath(folder))
    power_folder = os.path.join(folder, "power")
    activity_folder = os.path.join(folder, "activity")
    report = json.load(open(need(os.path.join(folder, "report.json"))))
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{folder}/report.json has no power_mw")
    top = report.get("top", level)

    progress(f"{level}: reading Liberty files named in power.tcl")
    cells = {}
    libraries = read_libraries(os.path.join(power_folder, "power.tcl"))
    for path in libraries:
        cells.update(cells_of(read_liberty(path)))
    progress(f"{level}: {len(cells)} cells from {len(libraries)} Liberty files")

    rows = read_instances(os.path.join(power_folder, "instances.tsv"))
    progress(f"{level}: {len(rows)} instances in instances.tsv")
    groups, clocks = read_groups(os.path.join(power_folder, "clocks.log"))
    activity = read_activity(os.path.join(activity_folder, "activity.tcl"))
    progress(f"{level}: {len(activity)} pins and ports in activity.tcl")
    ports, instances = read_netlist(os.path.join(folder, "layout", "final.v"), cells)
    netlist = Netlist(ports, instances, cells)
    progress(f"{level}: {len(instances)} instances and {len(ports)} port bits in final.v")

    partitions = {}
    for cell_name, partition_folder in options.partition:
        partition_report = json.load(open(need(os.path.join(partition_folder, "report.json"))))
        partitions[cell_name] = (os.path.basename(os.path.normpath(partition_folder)),
                                 partition_report["figures"]["power_mw"] * 1e-3)

    def pin_activity(instance, pin):
        key = f"{instance}.{pin}".replace("/", ".")
        if key not in activity:
            fail(f"{level}: no activity for pin {instance}/{pin}")
        return activity[key]

    def duty_for(instance):
        return lambda pin: pin_activity(instance, pin)[1]

    hardened = sorted({cell_name for cell_name, *_ in rows.values()
                       if cell_name in cells and cells[cell_name].macro and not cells[cell_name].memory
                       and cell_name not in partitions})
    if hardened:
        fail(f"{level}: the hardened block {hardened[0]} has no power here, give --partition {hardened[0]}=FOLDER")

    # sort instances into kinds
    kind = {}
    for name, (cell_name, *_) in rows.items():
        cell = cells.get(cell_name)
        if cell_name in partitions:
            kind[name] = "partition"
        elif cell is not None and cell.memory:
            kind[name] = "sram"
        elif name in groups["clock"]:
            kind[name] = "clock"
        elif cell is not None and cell.sequential and not cell.gate:
            kind[name] = "register"
        else:
            kind[name] = "logic"
    unknown = [cell_name for name, (cell_name, *_) in rows.items()
               if cell_name not in cells and rows[name][4] > 0]
    if unknown:
        fail(f"{level}: {len(unknown)} instances with power have no Liberty cell, first {unknown[0]}")
    for name, what in kind.items():
        if what in ("register", "clock", "sram", "partition") and name not in instances:
            fail(f"{level}: {what} {name} is missing from final.v")
    unlisted = [name for name in instances if name not in rows]
    if unlisted:
        fail(f"{level}: {len(unlisted)} instances of final.v are missing from instances.tsv, first {unlisted[0]}")

    # trace clock pins to their gate and root
    traced = {}

    def trace(net):
        chain = []
        while net is not None and net not in traced:
            chain.append(net)
            driver = netlist.driver.get(net)
            if driver is None:
                result = (None, f"undriven net {net}")
                break
            if driver[0] == "port":
                result = (None, driver[1])
                break
            instance, pin = driver
            cell = cells[instances[instance][0]]
            if cell.gate:
                result = (instance, None)
                break
            source = cell.buffer_input()
            if source is None:
                result = (None, f"{instance}/{pin}")
                break
            net = netlist.net(instance, source)
        else:
            result = traced.get(net, (None, "unconnected"))
        for item in chain:
            traced[item] = result
        return result

    def clock_source(instance, pin):
        gate, root = trace(netlist.net(instance, pin))
        gates = []
        while gate is not None:
            gates.append(gate)
            gate_clock = cells[instances[gate][0]].clock_pin()
            gate, root = trace(netlist.net(gate, gate_clock.name))
        return gates, root

    roots = {}
    for port in ports:
        if ports[port] == "input" and port in activity and port in clocks:
            roots[port] = activity[port][0] / 2.0
    for clock_name in clocks:
        if clock_name not in roots:
            if clock_name not in activity:
                fail(f"{level}: clock {clock_name} has no activity")
            roots[clock_name] = activity[clock_name][0] / 2.0
    progress(f"{level}: clocks " + ", ".join(f"{name} {rate / 1e6:.2f} MHz" for name, rate in roots.items()))

    # register clock pins and classes
    registers = [name for name, what in kind.items() if what == "register"]
    for name in registers:
        if cells[rows[name][0]].clock_pin() is None:
            fail(f"{level}: register {name} has no single clock pin in its Liberty cell")
    references = []
    for name in registers:
        cell = cells[rows[name][0]]
        clock = cell.clock_pin().name
        others = [pin for pin in instances[name][1] if pin != clock]
        density = pin_activity(name, clock)[0]
        # Allow the reset pin's few toggles, whose energy is far below the clock pin's.
        if density > 0 and rows[name][1] > 0 and all(pin_activity(name, pin)[0] < 1e-3 * density for pin in others):
            references.append((name, cell.name, density, rows[name][1]))
    if options.clock_slew == "auto":
        slew = calibrate_slew(references, cells, duty_for)
        if slew is None:
            fail(f"{level}: no register toggles its clock alone, so the clock slew cannot be set: give --clock-slew")
        slew_source = f"fitted to the {len(references)} registers whose clock pin alone toggles"
    else:
        slew = float(options.clock_slew)
        slew_source = "given"
    ratios = sorted(flop_clock_energy(cells[cell], duty_for(name), slew) * 1e-12 * density / internal
                    for name, cell, density, internal in references)
    progress(f"{level}: clock pins at {slew:.3f} ns slew ({slew_source})")

    flops = {}
    gate_users = defaultdict(list)
    for name in registers:
        cell = cells[rows[name][0]]
        clock = cell.clock_pin().name
        density, _ = pin_activity(name, clock)
        q_rate = sum(pin_activity(name, pin.name)[0] for pin in cell.outputs() if pin.name in instances[name][1])
        gates, root = clock_source(name, clock)
        edges = density / 2.0
        root_edges = roots.get(root)
        clock_w = flop_clock_energy(cell, duty_for(name), slew) * 1e-12 * density
        internal, switching, leakage, total = rows[name][1:]
        if root_edges is None:
            group = "unclocked"
        elif edges < options.closed * root_edges:
            group = "closed"
        elif q_rate < options.still * edges:
            group = "still"
        elif q_rate >= options.often * edges:
            group = "often"
        else:
            group = "between"
        flops[name] = {
            "cell": cell.name, "clock_w": clock_w, "data_w": internal + switching - clock_w,
            "leakage_w": leakage, "total_w": total, "edges": edges, "root": root,
            "open": edges / root_edges if root_edges else 0.0, "q_per_edge": q_rate / edges if edges else 0.0,
            "gate": gates[0] if gates else None, "class": group,
        }
        if gates:
            gate_users[gates[0]].append(name)
    progress(f"{level}: {len(flops)} registers, " + ", ".join(
        f"{count} {group}" for group, count in Counter(flop["class"] for flop in flops.values()).most_common()))

    # clock network
    clock_cells = [name for name, what in kind.items() if what == "clock"]
    gate_cells = [name for name in clock_cells if cells[rows[name][0]].gate]
    buffer_cells = [name for name in clock_cells if not cells[rows[name][0]].gate]
    behind = {}
    for name in buffer_cells:
        cell = cells[rows[name][0]]
        source = cell.buffer_input() or (cell.inputs()[0].name if cell.inputs() else None)
        behind[name] = clock_source(name, source)[0] if source else []
    spare_gates = [name for name, (cell_name, *_) in rows.items()
                   if cells.get(cell_name) is not None and cells[cell_name].gate and kind[name] != "clock"]

    gates = []
    for gate in gate_cells:
        cell = cells[rows[gate][0]]
        clock = cell.clock_pin().name
        output = cell.outputs()[0].name
        clock_in = pin_activity(gate, clock)[0]
        clock_out = pin_activity(gate, output)[0]
        users = gate_users.get(gate, [])
        buffers = [name for name, chain in behind.items() if chain and chain[0] == gate]
        under = set(users)
        for name, flop in flops.items():
            chain_gates, _ = clock_source(name, cells[flop["cell"]].clock_pin().name)
            if gate in chain_gates[1:]:
                under.add(name)
        gates.append({
            "gate": gate, "unit": unit_keys(gate, top)[0], "open": clock_out / clock_in if clock_in else 0.0,
            "flops": len(users), "flops_below": len(under), "buffers": len(buffers),
            "gate_w": rows[gate][4], "buffers_w": sum(rows[name][4] for name in buffers),
            "flop_clock_w": sum(flops[name]["clock_w"] for name in users),
        })
    gates.sort(key=lambda item: -item["gate_w"] - item["buffers_w"] - item["flop_clock_w"])

    clock_roots = []
    for root, rate in roots.items():
        mine = [flop for flop in flops.values() if flop["root"] == root]
        root_buffers = [name for name in buffer_cells if clock_source(name, cells[rows[name][0]].buffer_input()
                                                                        or cells[rows[name][0]].inputs()[0].name)[1] == root]
        root_gates = [gate for gate in gates if clock_source(gate["gate"], cells[rows[gate["gate"]][0]].clock_pin().name)[1] == root]
        leaves = {}
        for name in root_buffers:
            if behind[name]:
                continue
            count = sum(1 for net in netlist.outputs(name) for load, _ in netlist.loads.get(net, [])
                        if load != "port" and (kind.get(load) in ("register", "sram", "partition")
                                               or load in gate_cells))
            if count:
                leaves[name] = count
        clock_roots.append({
            "clock": root, "mhz": rate / 1e6, "flops": len(mine),
            "gated": sum(1 for flop in mine if flop["gate"]),
            "closed": sum(1 for flop in mine if flop["class"] == "closed"),
            "buffers": len(root_buffers),
            "buffers_w": sum(rows[name][4] for name in root_buffers),
            "buffers_behind_gates": sum(1 for name in root_buffers if behind[name]),
            "buffers_behind_gates_w": sum(rows[name][4] for name in root_buffers if behind[name]),
            "gates": len(root_gates),
            "gates_w": sum(gate["gate_w"] for gate in root_gates),
            "flop_clock_w": sum(flop["clock_w"] for flop in mine),
            "leaf_buffers": len(leaves), "leaf_sinks": sum(leaves.values()),
            "leaf_w": sum(rows[name][4] for name in leaves),
        })
    other_clock = [name for name in clock_cells if name not in behind and name not in gate_cells]
    if other_clock:
        fail(f"{level}: clock cells neither gates nor buffers: {other_clock[:3]}")
    untraced = sum(1 for flop in flops.values() if flop["root"] not in roots and flop["class"] != "unclocked")
    if untraced:
        fail(f"{level}: {untraced} clocked registers do not trace back to a clock port")

    # SRAMs
    srams = []
    for name, what in kind.items():
        if what != "sram":
            continue
        cell = cells[rows[name][0]]
        clocks = cell.clock_pins()
        if not clocks:
            fail(f"{level}: SRAM {name} has no clock pin")
        clock = max(clocks, key=lambda pin: pin_activity(name, pin.name)[0])
        enable, active, read, write, access, idle = sram_enable(cell, clock)
        clock = clock.name
        clock_rate = pin_activity(name, clock)[0] / 2.0
        enable_density, enable_duty = pin_activity(name, enable)
        accesses = enable_duty if active else 1.0 - enable_duty
        dynamic = rows[name][1] + rows[name][2]
        srams.append({
            "instance": name, "cell": cell.name, "unit": unit_keys(name, top)[0],
            "enable": f"{enable} (active {'high' if active else 'low'})",
            "accesses_per_cycle": accesses,
            "enable_toggles_per_cycle": enable_density / clock_rate if clock_rate else 0.0,
            "read_duty": pin_activity(name, read)[1] if read else None,
            "write_duty": pin_activity(name, write)[1] if write else None,
            "clock_mhz": clock_rate / 1e6,
            "total_w": rows[name][4], "leakage_w": rows[name][3],
            "energy_per_access_pj": dynamic / (accesses * clock_rate) * 1e12 if accesses and clock_rate else None,
            "liberty_read_pj": access.get("read"), "liberty_write_pj": access.get("write"),
            "liberty_idle_pj": idle,
        })
    srams.sort(key=lambda item: -item["total_w"])

    # attribute logic to the sinks that its outputs reach
    sinks = {}
    for name, what in kind.items():
        if name.startswith("spare_"):
            sinks[name] = ("spare", "spare cells")
        elif what == "register":
            sinks[name] = ("bank", bank_of(name))
        elif what in ("sram", "partition"):
            sinks[name] = (what, name)
        elif what == "clock" and cells[rows[name][0]].gate:
            sinks[name] = ("gate", name)
    sink_units = {}
    for name, sink in sinks.items():
        if sink[0] == "spare":
            sink_units[sink] = ("spare cells", "spare cells")
        elif sink[0] == "partition":
            sink_units[sink] = (name, name)
        else:
            sink_units.setdefault(sink, unit_keys(name, top))
    port_sink = ("port", "output ports")
    sink_units[port_sink] = ("output ports", "output ports")
    reached = {}

    def reach(start):
        stack = [(start, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance in reached:
                continue
            loads = [load for net in netlist.outputs(instance) for load, _ in netlist.loads.get(net, [])]
            if not expanded:
                stack.append((instance, True))
                stack.extend((load, False) for load in loads
                             if load != "port" and load not in sinks and load not in reached
                             and kind.get(load) != "clock")
                continue
            found = set()
            for load in loads:
                if load == "port":
                    found.add(port_sink)
                elif load in sinks:
                    found.add(sinks[load])
                elif kind.get(load) != "clock":
                    found |= reached.get(load, frozenset())
            reached[instance] = frozenset(found)
        return reached[start]

    units = defaultdict(Counter)
    bank_logic = Counter()
    for name, (cell_name, internal, switching, leakage, total) in rows.items():
        what = kind[name]
        if what == "clock":
            continue
        if what == "partition":
            units[(name, name)]["partition_w"] += partitions[cell_name][1]
            continue
        if name in sinks:
            keys = sink_units[sinks[name]]
            units[keys]["register_w" if what == "register" else "sram_w" if what == "sram" else "logic_w"] += total
            if what == "register":
                units[keys]["flops"] += 1
                units[keys][flops[name]["class"]] += 1
            continue
        targets = reach(name) if name in instances and total > 0 else frozenset()
        if not targets:
            keys = unit_keys(name, top) if hierarchy(name) else ("no load", "no load")
            units[keys]["logic_w"] += total
            continue
        share = total / len(targets)
        for target in targets:
            units[sink_units[target]]["logic_w"] += share
            if target[0] == "bank":
                bank_logic[target[1]] += share

    def roll(depth):
        table = defaultdict(Counter)
        for keys, values in units.items():
            table[keys[depth - 1]].update(values)
        result = []
        for key, values in table.items():
            row = {"unit": key}
            for field in ("flops", "closed", "still", "often", "between", "unclocked"):
                row[field] = int(values[field])
            for field in ("register_w", "logic_w", "sram_w", "partition_w"):
                row[field] = values[field]
            row["total_w"] = values["register_w"] + values["logic_w"] + values["sram_w"] + values["partition_w"]
            result.append(row)
        result.sort(key=lambda item: -item["total_w"])
        return result

    # register banks
    banks = defaultdict(list)
    for name, flop in flops.items():
        banks[bank_of(name)].append(flop)
    bank_rows = []
    for bank, members in banks.items():
        gated = sorted({flop["gate"] for flop in members if flop["gate"]})
        bank_rows.append({
            "bank": bank, "flops": len(members),
            "clock": "no clock" if all(flop["class"] == "unclocked" for flop in members)
            else (f"gated, {100 * statistics.mean(flop['open'] for flop in members):.2f}% of edges" if gated
                  else "ungated"),
            "gates": gated,
            "open": statistics.mean(flop["open"] for flop in members),
            "q_per_edge": statistics.mean(flop["q_per_edge"] for flop in members),
            "q_per_edge_max": max(flop["q_per_edge"] for flop in members),
            "closed": sum(flop["class"] == "closed" for flop in members),
            "still": sum(flop["class"] == "still" for flop in members),
            "often": sum(flop["class"] == "often" for flop in members),
            "between": sum(flop["class"] == "between" for flop in members),
            "unclocked": sum(flop["class"] == "unclocked" for flop in members),
            "clock_w": sum(flop["clock_w"] for flop in members),
            "data_w": sum(flop["data_w"] for flop in members),
            "leakage_w": sum(flop["leakage_w"] for flop in members),
            "total_w": sum(flop["total_w"] for flop in members),
            "logic_w": bank_logic.get(bank, 0.0),
        })
    bank_rows.sort(key=lambda item: -item["total_w"])

    # kinds and totals
    def group_sum(what, field):
        index = {"internal": 1, "switching": 2, "leakage": 3, "total": 4}[field]
        return sum(rows[name][index] for name, item in kind.items() if item == what)

    dynamic = lambda what: group_sum(what, "internal") + group_sum(what, "switching")
    clock_pins = sum(flop["clock_w"] for flop in flops.values())
    partition_w = sum(partitions[rows[name][0]][1] for name, what in kind.items() if what == "partition")
    leakage = sum(row[3] for row in rows.values())
    kinds = [
        {"kind": "Register clock pins", "w": clock_pins, "estimate": True,
         "method": f"Liberty internal power of each register's clock pin, weighted by its conditions at the pins' duties, at {slew:.3f} ns slew, times the pin's toggle rate"},
        {"kind": "Register data and internal", "w": dynamic("register") - clock_pins, "estimate": True,
         "method": "the registers' internal and switching power less the clock-pin estimate"},
        {"kind": "Clock network buffers and gates", "w": dynamic("clock"), "estimate": False,
         "method": "the sign-off's figures of the cells whose output carries a clock"},
        {"kind": "Combinational", "w": dynamic("logic"), "estimate": False,
         "method": "the sign-off's figures of every other cell"},
        {"kind": "SRAMs", "w": dynamic("sram"), "estimate": False,
         "method": "the sign-off's figures of the macros"},
    ]
    if partitions:
        kinds.append({"kind": "Partitions", "w": partition_w, "estimate": False,
                      "method": "each instance at the power_mw of its own sign-off run"})
    kinds.append({"kind": "Leakage", "w": leakage, "estimate": False,
                  "method": "the sign-off's leakage of every cell"})
    total = sum(item["w"] for item in kinds)
    zero_partitions = [name for name, what in kind.items() if what == "partition" and rows[name][4] != 0]
    if zero_partitions:
        fail(f"{level}: partition instance {zero_partitions[0]} already has power in instances.tsv")
    reported = figures["power_mw"] * 1e-3
    deviation = (total - reported) / reported
    progress(f"{level}: total {total * 1e3:.3f} mW against {reported * 1e3:.3f} mW in report.json ({100 * deviation:+.3f}%)")
    if abs(deviation) > 0.005:
        fail(f"{level}: the breakdown adds up to {total * 1e3:.3f} mW, report.json gives {reported * 1e3:.3f} mW")

    signoff_groups = []
    for label, what, figure in (("Clock", ("clock",), "clock_power_mw"), ("Sequential", ("register",), "sequential_power_mw"),
                                ("Combinational", ("logic",), "combinational_power_mw"),
                                ("Macro", ("sram", "partition"), "macro_power_mw")):
        mine = sum(group_sum(item, "total") for item in what)
        if "partition" in what:
            mine += partition_w
        signoff_groups.append({"group": label, "w": mine, "report_w": figures.get(figure, 0.0) * 1e-3})

    classes = Counter(flop["class"] for flop in flops.values())
    class_power = defaultdict(float)
    for flop in flops.values():
        class_power[flop["class"]] += flop["total_w"]
    return {
        "level": level, "top": top, "folder": os.path.abspath(folder), "run": options.run,
        "report_power_mw": figures["power_mw"], "total_mw": total * 1e3, "deviation_pct": 100 * deviation,
        "workload_ns": figures.get("workload_ns"),
        "clocks_mhz": {name: rate / 1e6 for name, rate in roots.items()},
        "thresholds": {"closed_below": options.closed, "still_below": options.still, "often_from": options.often},
        "clock_slew_ns": slew, "clock_slew_source": slew_source,
        "reference_registers": len(references),
        "reference_ratio": [ratios[0], statistics.median(ratios), ratios[-1]] if ratios else None,
        "kinds": [{**item, "mw": item.pop("w") * 1e3} for item in kinds],
        "signoff_groups": [{"group": item["group"], "mw": item["w"] * 1e3, "report_mw": item["report_w"] * 1e3}
                           for item in signoff_groups],
        "partitions": {cell: {"run": run, "mw": power * 1e3,
                              "count": sum(1 for name, what in kind.items() if what == "partition" and rows[name][0] == cell)}
                       for cell, (run, power) in partitions.items()},
        "registers": {"count": len(flops), **{group: classes.get(group, 0) for group in
                                              ("closed", "still", "often", "between", "unclocked")},
                      "power_mw": {group: value * 1e3 for group, value in class_power.items()}},
        "units": [scale(row) for row in roll(1)],
        "units2": [scale(row) for row in roll(2)] if options.depth >= 2 else [],
        "clock_network_mw": group_sum("clock", "total") * 1e3,
        "banks": [scale(row) for row in bank_rows],
        "srams": [scale(row) for row in srams],
        "clock_roots": [scale(row) for row in clock_roots],
        "gates": [scale(row) for row in gates],
        "spare_gates": len(spare_gates),
    }


def scale(row):
    result = {}
    for key, value in row.items():
        if key.endswith("_w"):
            result[key[:-2] + "_mw"] = value * 1e3 if value is not None else None
        else:
            result[key] = value
    return result


# Report

def list_table(headers, rows, title=None):
    lines = [f".. list-table::{(' ' + title) if title else ''}", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        for position, cell in enumerate(row):
            lines.append(f"   {'*' if position == 0 else ' '} - {cell}")
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def mw(value, places=3):
    return "" if value is None else f"{value:.{places}f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else ""


CLASS_RULES = {
    "closed": "clock reaches fewer than {closed:.0%} of its root clock's edges, so it sits behind a gate that is mostly closed",
    "still": "clock runs, and Q toggles on fewer than {still:.0%} of its clock edges",
    "often": "clock runs, and Q toggles on {often:.0%} or more of its clock edges",
    "between": "clock runs, and Q toggles on {still:.0%} to {often:.0%} of its clock edges",
    "unclocked": "clock pin tied off (spare cells)",
}
CLASS_NAMES = {"closed": "Behind a mostly closed gate", "still": "Running clock, Q still",
               "often": "Running clock, Q toggles often", "between": "Running clock, in between",
               "unclocked": "No clock"}


def render(data, title, banks):
    total = data["total_mw"]
    lines = heading(title, "-")
    clocks = " and ".join(f"``{name}`` at {rate:.2f} MHz" for name, rate in data["clocks_mhz"].items())
    run = f" of sign-off run {data['run']}" if data.get("run") else ""
    lines += [f"These tables give the power of ``{data['top']}`` in the workload run{run}, which lasts "
              f"{data['workload_ns'] / 1000:.1f} us, in functional mode at the typical corner. They are read from "
              f"the sign-off folder ``{data['level']}``, with {clocks}, and add up to {total:.3f} mW, where "
              f"report.json gives {data['report_power_mw']:.3f} mW ({data['deviation_pct']:+.3f}%).", ""]

    lines += heading("Power by kind", "~")
    lines += list_table(["Kind", "mW", "Share", "Estimate", "How it is found"],
                        [[item["kind"], mw(item["mw"]), share(item["mw"], total),
                          "yes" if item["estimate"] else "no", item["method"]] for item in data["kinds"]]
                        + [["Total", mw(total), "100.0%", "", ""]])
    ratio = data.get("reference_ratio")
    check = (f" On the {data['reference_registers']} registers whose clock pin is the only pin that toggles, "
             f"the estimate is {ratio[0]:.3f} to {ratio[2]:.3f} times the sign-off's internal power "
             f"(median {ratio[1]:.3f})." if ratio else " No register toggles its clock pin alone, so the estimate is unchecked.")
    lines += [f"The split of the registers' power between the clock pin and the rest is an estimate. "
              f"The clock pin's energy is read from the Liberty at {data['clock_slew_ns']:.3f} ns of input slew "
              f"({data['clock_slew_source']}), because the sign-off keeps no slew for each pin.{check} "
              f"Every other row is the sum of the sign-off's own figures for each instance.", ""]
    lines += list_table(["Sign-off group", "This breakdown (mW)", "report.json (mW)"],
                        [[item["group"], mw(item["mw"]), mw(item["report_mw"])] for item in data["signoff_groups"]])

    registers = data["registers"]
    thresholds = {"closed": data["thresholds"]["closed_below"], "still": data["thresholds"]["still_below"],
                  "often": data["thresholds"]["often_from"]}
    lines += heading("Registers by class", "~")
    lines += [f"Each register is put in one class by its clock pin's and Q's toggle rates in the workload run. "
              f"An edge is a rising edge of the register's own clock pin.", ""]
    lines += list_table(["Class", "Rule", "Registers", "mW"],
                        [[CLASS_NAMES[group], CLASS_RULES[group].format(**thresholds), registers[group],
                          mw(registers["power_mw"].get(group, 0.0))]
                         for group in ("closed", "still", "often", "between", "unclocked")]
                        + [["All", "", registers["count"], mw(sum(registers["power_mw"].values()))]])

    def unit_table(rows, caption):
        partitions = any(row["partition_mw"] for row in rows)
        headers = ["Unit", "Flops", "Closed", "Still", "Often", "Registers (mW)", "Logic (mW)", "SRAMs (mW)"]
        headers += ["Partitions (mW)"] if partitions else []
        headers += ["Total (mW)", "Share"]
        body = []
        for row in rows:
            if not row["flops"] and abs(row["total_mw"]) < 0.0005:
                continue
            name = row["unit"]
            if name.startswith("u_"):
                name = f"``{name[:-len(' own logic')]}`` own logic" if name.endswith(" own logic") else f"``{name}``"
            cells = [name, row["flops"],
                     row["closed"], row["still"], row["often"],
                     mw(row["register_mw"]), mw(row["logic_mw"]), mw(row["sram_mw"])]
            cells += [mw(row["partition_mw"])] if partitions else []
            body.append(cells + [mw(row["total_mw"]), share(row["total_mw"], total)])
        clock = ["clock network", "", "", "", "", "", "", ""] + ([""] if partitions else [])
        body.append(clock + [mw(data["clock_network_mw"]), share(data["clock_network_mw"], total)])
        return list_table(headers, body, caption)

    lines += heading("Power by unit", "~")
    lines += [f"A unit is a top-level instance of ``{data['top']}``, and its own registers and named cells form "
              f"the row of the level's own logic. A cell that synthesis, buffering or repair named without a "
              f"hierarchy is shared equally among the register banks, SRAMs, gates and ports that its outputs reach "
              f"through other such cells, and each share goes to the unit that holds that sink. The clock network "
              f"has its own row.", ""]
    lines += unit_table(data["units"], None)
    if data.get("units2"):
        lines += heading("Power by unit, second level", "~")
        lines += unit_table(data["units2"], None)

    lines += heading(f"Register banks, the {banks} of most power", "~")
    lines += [f"A bank is the set of registers whose names differ only in their bit index. The clock column "
              f"gives the share of the root clock's edges that reach the bank.", ""]
    lines += list_table(["Bank", "Flops", "Clock", "Q toggles per edge", "Closed", "Still", "Often",
                         "Clock pins (mW)", "Data (mW)", "Total (mW)"],
                        [[f"``{row['bank']}``", row["flops"], row["clock"],
                          f"{row['q_per_edge']:.3f} (at most {row['q_per_edge_max']:.3f})",
                          row["closed"], row["still"], row["often"],
                          mw(row["clock_mw"]), mw(row["data_mw"]), mw(row["total_mw"])]
                         for row in data["banks"][:banks]])

    if data["srams"]:
        lines += heading("SRAMs", "~")
        lines += [f"Accesses per cycle are the duty of each macro's enable pin at its active level, since an "
                  f"access takes place at every rising clock edge with the enable asserted. The enable and its "
                  f"level are found from the conditions of the clock pin's power in the macro's Liberty. The "
                  f"sign-off's energy per access is the macro's internal and switching power over its accesses.", ""]
        lines += list_table(["Instance", "Macro", "Enable", "Accesses per cycle", "Read enable duty",
                             "Write enable duty", "mW", "pJ per access", "Liberty read (pJ)", "Liberty write (pJ)"],
                            [[f"``{row['instance']}``", row["cell"], row["enable"], f"{row['accesses_per_cycle']:.4f}",
                              "" if row["read_duty"] is None else f"{row['read_duty']:.4f}",
                              "" if row["write_duty"] is None else f"{row['write_duty']:.4f}",
                              mw(row["total_mw"]), mw(row["energy_per_access_pj"], 2),
                              mw(row["liberty_read_pj"], 2), mw(row["liberty_write_pj"], 2)]
                             for row in data["srams"]])

    lines += heading("Clock network", "~")
    lines += [f"Buffers and gates are the cells whose output carries a clock. A register is behind a gate when "
              f"its clock pin traces back through buffers to a gate's output. The register clock pins are the "
              f"estimate of the first table. {data['spare_gates']} spare gates drive no clock.", ""]
    lines += list_table(["Clock", "MHz", "Buffers", "Buffers (mW)", "Buffers behind gates", "Leaf buffers",
                         "Leaf (uW per clock pin)", "Gates", "Gates (mW)", "Registers", "Behind gates",
                         "Behind closed gates", "Register clock pins (mW)"],
                        [[f"``{row['clock']}``", f"{row['mhz']:.2f}", row["buffers"], mw(row["buffers_mw"]),
                          f"{row['buffers_behind_gates']} ({mw(row['buffers_behind_gates_mw'])} mW)",
                          f"{row['leaf_buffers']} ({mw(row['leaf_mw'])} mW, {row['leaf_sinks']} clock pins)",
                          mw(1e3 * row["leaf_mw"] / row["leaf_sinks"], 2) if row["leaf_sinks"] else "",
                          row["gates"], mw(row["gates_mw"]), row["flops"],
                          f"{row['gated']} ({share(row['gated'], row['flops'])})", row["closed"],
                          mw(row["flop_clock_mw"])] for row in data["clock_roots"]])
    lines += ["A leaf buffer is an ungated buffer that drives register, SRAM, partition or gate clock pins "
              "directly, and its power per clock pin is what a clock pin that a new gate takes off the running "
              "tree saves at the leaves.", ""]
    if data["gates"]:
        lines += list_table(["Gate", "Open share of edges", "Registers", "Registers below", "Buffers behind",
                             "Gate (mW)", "Buffers (mW)", "Register clock pins (mW)"],
                            [[f"``{row['gate']}``", f"{100 * row['open']:.2f}%", row["flops"], row["flops_below"],
                              row["buffers"], mw(row["gate_mw"], 4), mw(row["buffers_mw"], 4),
                              mw(row["flop_clock_mw"], 4)] for row in data["gates"]])
    return lines


# Before and after

def change(before, after):
    if before is None or after is None:
        return ""
    return f"{after - before:+.3f}"


def compare(before, after, before_label, after_label, banks):
    lines = heading(f"{after_label} against {before_label}", "-")
    lines += [f"The power at the workload run, typical corner, is {before['total_mw']:.3f} mW in {before_label} "
              f"and {after['total_mw']:.3f} mW in {after_label}, a change of "
              f"{after['total_mw'] - before['total_mw']:+.3f} mW. The sign-off folders are ``{before['level']}`` "
              f"and ``{after['level']}``.", ""]
    result = {"before": before_label, "after": after_label,
              "total_mw": [before["total_mw"], after["total_mw"]], "tables": {}}

    def joined(key, name, fields, label):
        first = {row[name]: row for row in before.get(key, [])}
        second = {row[name]: row for row in after.get(key, [])}
        names = list(first) + [item for item in second if item not in first]
        rows, records = [], []
        for item in names:
            old, new = first.get(item, {}), second.get(item, {})
            cells = [f"``{item}``" if str(item).startswith("u_") else item]
            record = {label: item}
            for field in fields:
                cells += [mw(old.get(field)) if field in old else "none", mw(new.get(field)) if field in new else "none",
                          change(old.get(field), new.get(field))]
                record[field] = [old.get(field), new.get(field)]
            rows.append(cells)
            records.append(record)
        result["tables"][key] = records
        return rows

    lines += heading("Power by kind", "~")
    lines += list_table(["Kind", "Before (mW)", "After (mW)", "Change (mW)"],
                        [row[:1] + row[1:] for row in joined("kinds", "kind", ["mw"], "kind")]
                        + [["Total", mw(before["total_mw"]), mw(after["total_mw"]),
                            change(before["total_mw"], after["total_mw"])]])
    lines += heading("Registers by class", "~")
    rows = []
    for group in ("closed", "still", "often", "between", "unclocked"):
        rows.append([CLASS_NAMES[group], before["registers"][group], after["registers"][group],
                     after["registers"][group] - before["registers"][group],
                     mw(before["registers"]["power_mw"].get(group, 0.0)),
                     mw(after["registers"]["power_mw"].get(group, 0.0)),
                     change(before["registers"]["power_mw"].get(group, 0.0),
                            after["registers"]["power_mw"].get(group, 0.0))])
    rows.append(["All", before["registers"]["count"], after["registers"]["count"],
                 after["registers"]["count"] - before["registers"]["count"], "", "", ""])
    lines += list_table(["Class", "Before", "After", "Change", "Before (mW)", "After (mW)", "Change (mW)"], rows)
    lines += heading("Power by unit", "~")
    lines += list_table(["Unit", "Before (mW)", "After (mW)", "Change (mW)"],
                        joined("units", "unit", ["total_mw"], "unit"))
    if before.get("units2") or after.get("units2"):
        lines += heading("Power by unit, second level", "~")
        lines += list_table(["Unit", "Before (mW)", "After (mW)", "Change (mW)"],
                            joined("units2", "unit", ["total_mw"], "unit"))
    if before["srams"] or after["srams"]:
        lines += heading("SRAMs", "~")
        first = {row["instance"]: row for row in before["srams"]}
        second = {row["instance"]: row for row in after["srams"]}
        rows = []
        for name in list(first) + [item for item in second if item not in first]:
            old, new = first.get(name), second.get(name)
            rows.append([f"``{name}``",
                         f"{old['accesses_per_cycle']:.4f}" if old else "none",
                         f"{new['accesses_per_cycle']:.4f}" if new else "none",
                         mw(old["total_mw"]) if old else "none", mw(new["total_mw"]) if new else "none",
                         change(old and old["total_mw"], new and new["total_mw"])])
        lines += list_table(["Instance", "Accesses per cycle before", "after", "Before (mW)", "After (mW)",
                             "Change (mW)"], rows)
    lines += heading("Clock network", "~")
    first = {row["clock"]: row for row in before["clock_roots"]}
    second = {row["clock"]: row for row in after["clock_roots"]}
    rows = []
    for name in list(first) + [item for item in second if item not in first]:
        old, new = first.get(name, {}), second.get(name, {})
        for label, field in (("buffers", "buffers"), ("buffers (mW)", "buffers_mw"), ("gates", "gates"),
                             ("gates (mW)", "gates_mw"), ("registers behind gates", "gated"),
                             ("register clock pins (mW)", "flop_clock_mw")):
            value_old, value_new = old.get(field), new.get(field)
            show = (lambda value: mw(value)) if field.endswith("_mw") else (lambda value: "" if value is None else str(value))
            rows.append([f"``{name}`` {label}", show(value_old), show(value_new),
                         change(value_old, value_new) if field.endswith("_mw") else
                         ("" if value_old is None or value_new is None else f"{value_new - value_old:+d}")])
    lines += list_table(["Figure", "Before", "After", "Change"], rows)
    lines += heading("Register banks", "~")
    first = {row["bank"]: row for row in before["banks"]}
    second = {row["bank"]: row for row in after["banks"]}
    names = set(list(first)[:banks]) | set(list(second)[:banks])
    ordered = sorted(names, key=lambda name: (second.get(name, {}).get("total_mw", 0.0)
                                              - first.get(name, {}).get("total_mw", 0.0)))
    rows = []
    for name in ordered:
        old, new = first.get(name), second.get(name)
        rows.append([f"``{name}``", old["flops"] if old else "none", new["flops"] if new else "none",
                     old["clock"] if old else "none", new["clock"] if new else "none",
                     mw(old["total_mw"]) if old else "none", mw(new["total_mw"]) if new else "none",
                     change(old["total_mw"] if old else 0.0, new["total_mw"] if new else 0.0)])
    result["tables"]["banks"] = [{"bank": name, "total_mw": [first.get(name, {}).get("total_mw"),
                                                             second.get(name, {}).get("total_mw")]}
                                 for name in ordered]
    lines += [f"The banks among the {banks} of most power at either side, largest saving first.", ""]
    lines += list_table(["Bank", "Flops before", "after", "Clock before", "after", "Before (mW)", "After (mW)",
                         "Change (mW)"], rows)
    return lines, result


# Command line

def options_parser():
    parser = argparse.ArgumentParser(description="Break a sign-off run's power down by kind, unit, register bank, "
                                                 "SRAM and clock network, or compare two such breakdowns.")
    modes = parser.add_subparsers(dest="mode", required=True)
    single = modes.add_parser("breakdown", help="one level's sign-off folder")
    single.add_argument("folder", help="sign-off folder with report.json, power/, activity/ and layout/")
    single.add_argument("--title", help="heading of the fragment")
    pair = modes.add_parser("compare", help="two breakdowns, as JSON files or sign-off folders")
    pair.add_argument("before")
    pair.add_argument("after")
    pair.add_argument("--before-label")
    pair.add_argument("--after-label")
    for mode in (single, pair):
        mode.add_argument("--output", required=True, help="RST file to write; the JSON goes beside it")
        mode.add_argument("--run", default="", help="name of the sign-off run, for the text")
        mode.add_argument("--partition", action="append", default=[], metavar="CELL=FOLDER",
                          help="count each instance of CELL at the power_mw of FOLDER/report.json")
        mode.add_argument("--depth", type=int, default=1, choices=(1, 2), help="unit levels to tabulate")
        mode.add_argument("--banks", type=int, default=25, help="register banks to list")
        mode.add_argument("--clock-slew", default="auto", help="slew in ns for the clock pins' Liberty power")
        mode.add_argument("--closed", type=float, default=0.5, help="edge share under which a gate is mostly closed")
        mode.add_argument("--still", type=float, default=0.01, help="Q toggles per edge under which a register is still")
        mode.add_argument("--often", type=float, default=0.1, help="Q toggles per edge from which a register toggles often")
    return parser


def load(source, options):
    if os.path.isdir(source):
        return analyse(source, options)
    with open(need(source)) as handle:
        return json.load(handle)


def main(argv=None):
    options = options_parser().parse_args(argv)
    try:
        partitions = []
        for item in options.partition:
            if "=" not in item:
                fail(f"--partition takes CELL=FOLDER, not '{item}'")
            partitions.append(tuple(item.split("=", 1)))
        options.partition = partitions
        base = os.path.splitext(options.output)[0]
        if options.mode == "breakdown":
            data = analyse(options.folder, options)
            lines = render(data, options.title or f"{data['top']} ({data['level']})", options.banks)
        else:
            before, after = load(options.before, options), load(options.after, options)
            lines, data = compare(before, after,
                                  options.before_label or before.get("run") or before["level"],
                                  options.after_label or after.get("run") or after["level"], options.banks)
        os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
        with open(options.output, "w") as handle:
            handle.write("\n".join(lines).rstrip("\n") + "\n")
        with open(base + ".json", "w") as handle:
            json.dump(data, handle, indent=1)
            handle.write("\n")
    except Failure as error:
        print(f"FAIL: {error}", flush=True)
        return 1
    print(f"PASS: wrote {options.output} and {base}.json", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
