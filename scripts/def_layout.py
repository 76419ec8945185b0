# Cells, nets and regions of a DEF

import math
import re
from collections import defaultdict

# Control units by level ("Spare cells" in the specification)
CONTROL_UNITS = {
    "quadrant": ("u_config_registers.", "u_readout_port."),
    "phasemeter": ("u_control.", "u_datapath.u_pilot_correction."),
}

# Cells that carry no logic
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)|^sg13g2_.*(tap|welltap)")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")
CLOCK_PINS = {"CLK", "GATE_N", "A_CLK", "B_CLK"}
NOT_DATA_PORTS = ("clk", "rst", "scan_")
SPARE_NAME = re.compile(r"^spare_(i\d+)_([a-z0-9]+)_(\d+)$")


def read_lef_pins(paths):
    """Pin directions and sizes of each macro in LEF files."""
    directions = defaultdict(dict)
    sizes = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, sizes


def unescape(name):
    return name.replace("\\", "")


class Layout:
    """Components, nets and rows of one DEF."""

    def __init__(self, def_path, lef_paths):
        self.directions, self.sizes = read_lef_pins(lef_paths)
        text = open(def_path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.cells = {}
        start = text.index("\nCOMPONENTS")
        end = text.index("END COMPONENTS", start)
        for match in re.finditer(r"- (\S+) (\S+)(.*?);", text[start:end], re.S):
            name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if not place:
                raise ValueError(f"def_layout: {name} is not placed")
            if master not in self.sizes:
                raise ValueError(f"def_layout: no LEF gives the size of {master}")
            width, height = self.sizes[master]
            x = int(place.group(2)) / self.dbu
            y = int(place.group(3)) / self.dbu
            if place.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.cells[name] = {"master": master, "x": x, "y": y, "w": width, "h": height,
                                "cx": x + width / 2, "cy": y + height / 2}
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
            site, x, y, orient, count, step = match.groups()
            self.rows.append({"x": int(x) / self.dbu, "y": int(y) / self.dbu, "orient": orient,
                              "count": int(count), "step": int(step) / self.dbu})
        self.blockages = []
        if "\nBLOCKAGES" in text:
            start = text.index("\nBLOCKAGES")
            end = text.index("END BLOCKAGES", start)
            for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text[start:end]):
                self.blockages.append([int(value) / self.dbu for value in match.groups()])
        self.nets = {}
        self.wiring = {}
        start = text.index("\nNETS")
        end = text.index("END NETS", start)
        for block in text[start:end].split(";"):
            match = re.search(r"- (\S+)", block)
            if not match:
                continue
            routed = re.split(r"\+\s+ROUTED", block, maxsplit=1)
            if len(routed) > 1:
                self.wiring[unescape(match.group(1))] = routed[1]
            head = block.split("+")[0]
            pins = [(unescape(cell), pin) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            self.nets[unescape(match.group(1))] = pins

    def lower_wiring(self, layer="Metal1", vias=("Via1_",)):
        """Boxes of the routed wires on the lowest metal and of the vias
        down to it, in um, from the regular nets' wiring."""
        boxes = []
        half = 0.2
        for net, text in self.wiring.items():
            for piece in re.split(r"\bNEW\b", text):
                words = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|([A-Za-z][\w]*)", piece)
                current = None
                points = []
                last = None
                for px, py, rx0, ry0, rx1, ry1, word in words:
                    if word:
                        if current is None:
                            current = word
                        elif any(word == via.rstrip("_") or word.startswith(via) for via in vias) and last is not None:
                            boxes.append((last[0] - half, last[1] - half, last[0] + half, last[1] + half))
                        continue
                    if rx0:
                        if current == layer and last is not None:
                            boxes.append((last[0] + int(rx0) / self.dbu, last[1] + int(ry0) / self.dbu,
                                          last[0] + int(rx1) / self.dbu, last[1] + int(ry1) / self.dbu))
                        continue
                    x = last[0] if px == "*" else int(px) / self.dbu
                    y = last[1] if py == "*" else int(py) / self.dbu
                    if current == layer and last is not None and points:
                        boxes.append((min(x, last[0]) - half, min(y, last[1]) - half, max(x, last[0]) + half, max(y, last[1]) + half))
                    last = (x, y)
                    points.append(last)
        return boxes

    def direction(self, cell, pin):
        if cell == "PIN":
            return "PORT"
        master = self.cells[cell]["master"]
        found = self.directions.get(master, {}).get(pin)
        if found is None:
            raise ValueError(f"def_layout: no direction for {master}/{pin}")
        return found

    def is_logic(self, name):
        cell = self.cells[name]
        return not PHYSICAL.search(cell["master"]) and not SPARE_NAME.match(name) \
            and cell["master"] in self.directions and not self.is_macro(name)

    def is_macro(self, name):
        return not self.cells[name]["master"].startswith("sg13g2_")

    def is_endpoint(self, name):
        return self.is_macro(name) or SEQUENTIAL.search(self.cells[name]["master"]) is not None

    def connectivity(self):
        """Driver of each net and the input pins of each cell."""
        drivers = {}
        loads = defaultdict(list)
        sinks = defaultdict(list)
        for net, pins in self.nets.items():
            for cell, pin in pins:
                if cell == "PIN" or cell not in self.cells:
                    continue
                if self.direction(cell, pin) == "OUTPUT":
                    drivers[net] = cell
                else:
                    loads[cell].append((pin, net))
                    sinks[net].append((cell, pin))
        return drivers, loads, sinks

    def port_registers(self):
        """Registers that capture from an input port or launch to an output
        port through logic alone."""
        drivers, loads, sinks = self.connectivity()
        outputs = defaultdict(list)
        for net, cell in drivers.items():
            outputs[cell].append(net)
        found = set()
        # Forward from the data input ports, not the clock, reset or scan ones
        def data_port(pins):
            return any(cell == "PIN" and not pin.startswith(NOT_DATA_PORTS) for cell, pin in pins)
        stack = [net for net, pins in self.nets.items() if data_port(pins) and net not in drivers]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in sinks[net]:
                if self.is_endpoint(cell):
                    if pin == "D" and not self.is_macro(cell):
                        found.add(cell)
                elif self.is_logic(cell):
                    stack.extend(outputs[cell])
        # Back from the output ports
        stack = [net for net, pins in self.nets.items() if data_port(pins) and net in drivers]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            cell = drivers.get(net)
            if cell is None:
                continue
            if self.is_endpoint(cell):
                if not self.is_macro(cell):
                    found.add(cell)
            elif self.is_logic(cell):
                stack.extend(input_net for pin, input_net in loads[cell])
        return found

    def regions(self, level):
        """Region of each logic cell: 'control' or 'datapath'."""
        control_units = CONTROL_UNITS[level]
        drivers, loads, sinks = self.connectivity()
        region = {}
        # Control cones first, so that a cell in both takes the tighter radius
        for wanted in ("control", "datapath"):
            stack = []
            for name in self.cells:
                if not self.is_endpoint(name) or SPARE_NAME.match(name):
                    continue
                is_control = name.startswith(control_units)
                if (wanted == "control") != is_control:
                    continue
                for pin, net in loads[name]:
                    if pin not in CLOCK_PINS:
                        stack.append(net)
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                cell = drivers.get(net)
                if cell is None or self.is_endpoint(cell) or not self.is_logic(cell):
                    continue
                region.setdefault(cell, wanted)
                for pin, input_net in loads[cell]:
                    stack.append(input_net)
        for name in self.cells:
            if self.is_logic(name):
                if self.is_endpoint(name):
                    region[name] = "control" if name.startswith(control_units) else "datapath"
                else:
                    region.setdefault(name, "datapath")
        return region


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])
