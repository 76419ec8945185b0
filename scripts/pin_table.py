#!/usr/bin/env python3
# Pin tables from a DEF

import argparse
import re
import sys
from collections import defaultdict

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER_RECT = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LOCATION = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


def fail(message):
    print(f"pin_table: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    # Find the units and the die
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS (\d+)\s*;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    # Split the section into pins, one statement each
    statements = [part.strip() for part in section.group(2).split(";") if part.strip()]
    pins = []
    for statement in statements:
        lines = statement.splitlines()
        head = PIN_START.match(lines[0])
        if not head:
            fail(f"unparsed pin statement: {lines[0]}")
        rest = " ".join(lines)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", rest)
        use = re.search(r"\+\s*USE\s+(\S+)", rest)
        location = LOCATION.search(rest)
        shapes = LAYER_RECT.findall(rest)
        if not (direction and location and shapes):
            fail(f"pin {head.group(1)} has no direction, location or shape")
        if location.group(3) != "N":
            fail(f"pin {head.group(1)} has orientation {location.group(3)}, only N is handled")
        origin_x, origin_y = int(location.group(1)), int(location.group(2))
        rects = []
        for layer, x0, y0, x1, y1 in shapes:
            rects.append((layer, (origin_x + int(x0)) / scale, (origin_y + int(y0)) / scale,
                          (origin_x + int(x1)) / scale, (origin_y + int(y1)) / scale))
        pins.append({
            "name": head.group(1),
            "direction": {"INPUT": "in", "OUTPUT": "out"}.get(direction.group(1), direction.group(1).lower()),
            "use": use.group(1).lower() if use else "signal",
            "rects": rects,
        })
    if len(pins) != int(section.group(1)):
        fail(f"PINS declares {section.group(1)} pins, {len(pins)} read")
    return die_box, pins


def side_of(rect, die_box):
    _, x0, y0, x1, y1 = rect
    left, bottom, right, top = die_box
    if x0 <= left:
        return "west", (y0 + y1) / 2
    if x1 >= right:
        return "east", (y0 + y1) / 2
    if y0 <= bottom:
        return "south", (x0 + x1) / 2
    if y1 >= top:
        return "north", (x0 + x1) / 2
    return None, None


def bit_key(name):
    bus = BUS_BIT.match(name)
    return (bus.group(1), int(bus.group(2))) if bus else (name, -1)


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Write a level's pin tables from its DEF.")
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--run", required=True, help="run that made the DEF, named in the captions")
    options = parser.parse_args()

    print(f"pin_table: reading {options.def_file}")
    die_box, pins = read_def(options.def_file)
    signals = [pin for pin in pins if pin["use"] not in ("power", "ground")]
    supplies = [pin for pin in pins if pin["use"] in ("power", "ground")]
    print(f"pin_table: {len(signals)} signal pins and {len(supplies)} supply pins on a "
          f"{die_box[2] - die_box[0]:.2f} x {die_box[3] - die_box[1]:.2f} um die")

    # Place every signal pin on an edge
    placed = []
    for pin in sorted(signals, key=lambda pin: bit_key(pin["name"])):
        if len(pin["rects"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['rects'])} shapes")
        rect = pin["rects"][0]
        side, position = side_of(rect, die_box)
        if side is None:
            fail(f"signal pin {pin['name']} touches no die edge")
        width = min(rect[3] - rect[1], rect[4] - rect[2])
        placed.append(dict(pin, side=side, position=position, layer=rect[0], width=width,
                           x=(rect[1] + rect[3]) / 2, y=(rect[2] + rect[4]) / 2))

    # Group the bits of each port
    ports = defaultdict(list)
    for pin in placed:
        ports[bit_key(pin["name"])[0]].append(pin)
    port_rows = []
    for name, bits in sorted(ports.items(), key=lambda item: (item[1][0]["side"], min(bit["position"] for bit in item[1]))):
        sides = sorted({bit["side"] for bit in bits})
        layers = sorted({bit["layer"] for bit in bits})
        low = min(bit["position"] for bit in bits)
        high = max(bit["position"] for bit in bits)
        span = f"{low:.2f}" if len(bits) == 1 else f"{low:.2f} to {high:.2f}"
        label = f"``{name}``" if len(bits) == 1 else f"``{name}[{len(bits) - 1}:0]``"
        port_rows.append([label, bits[0]["direction"], str(len(bits)), ", ".join(sides), ", ".join(layers), span])

    # List every bit
    bit_rows = [[f"``{pin['name']}``", pin["side"], pin["layer"], f"{pin['width']:.2f}", f"{pin['x']:.2f}", f"{pin['y']:.2f}"]
                for pin in placed]

    # Summarize the supply pins by net and layer
    supply_rows = []
    for pin in supplies:
        by_layer = defaultdict(list)
        for rect in pin["rects"]:
            by_layer[rect[0]].append(rect)
        for layer, rects in sorted(by_layer.items()):
            vertical = sum(1 for rect in rects if rect[4] - rect[2] > rect[3] - rect[1])
            widths = sorted({round(min(rect[3] - rect[1], rect[4] - rect[2]), 2) for rect in rects})
            runs = "vertical" if vertical == len(rects) else "horizontal" if vertical == 0 else "mixed"
            supply_rows.append([f"``{pin['name']}``", layer, str(len(rects)), runs,
                                ", ".join(f"{width:.2f}" for width in widths)])

    # Write the tables
    command = f"python3 scripts/pin_table.py {options.level} {options.def_file} {options.output} --run {options.run}"
    lines = [f".. Generated by scripts/pin_table.py from {options.def_file} (run {options.run}).",
             f"   Do not edit. Rerun after a new layout with: {command}", ""]
    lines += list_table(f"{options.level} ports, run {options.run} (positions in um along the edge, "
                        "from the south-west corner)",
                        ["Port", "Dir", "Bits", "Side", "Layer", "Position (um)"], port_rows, [30, 8, 6, 8, 12, 36])
    lines += list_table(f"{options.level} supply pins, run {options.run}",
                        ["Net", "Layer", "Shapes", "Run", "Width (um)"], supply_rows, [16, 16, 12, 16, 40])
    lines += list_table(f"{options.level} pins by bit, run {options.run} (pin centre in um)",
                        ["Pin", "Side", "Layer", "Width (um)", "x (um)", "y (um)"], bit_rows, [34, 10, 12, 14, 15, 15])
    with open(options.output, "w") as output:
        output.write("\n".join(lines))
    print(f"pin_table: wrote {len(port_rows)} ports, {len(bit_rows)} bits and {len(supply_rows)} supply rows to {options.output}")
    print("pin_table: PASS")


if __name__ == "__main__":
    main()
