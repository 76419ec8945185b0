"""Clock trunk layers of a routed DEF."""

import os
import re
import sys

TRUNK_LAYERS = ("Metal4", "Metal5")
LOWER_LAYERS = ("Metal1", "Metal2", "Metal3")
TRUNK_RULE = "clock_trunk"

# Clock pins of registers, clock gates and SRAMs. A clock net that reaches
# one of these is a leaf net.
LEAF_PINS = ("CLK", "A_CLK")

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_sizes():
    lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
    sizes = {}
    with open(lef) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S):
        sizes[name] = (float(width), float(height))
    return sizes


def read_cells(text, units, sizes):
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    boxes = {}
    pattern = r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orientation in re.findall(pattern, section):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x), int(y)
        boxes[name] = (left, bottom, left + round(width * units), bottom + round(height * units))
    return boxes


def read_ports(text, units):
    # Outline of each port's pin shape, by net
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    boxes = {}
    for body in section.split(";\n"):
        net = re.search(r"\+ NET (\S+)", body)
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", body)
        if net and shape and place:
            x, y = int(place.group(1)), int(place.group(2))
            turn = ORIENTATIONS[place.group(3)]
            corners = [turn(int(shape.group(1)), int(shape.group(2))), turn(int(shape.group(3)), int(shape.group(4)))]
            xs = [x + corner[0] for corner in corners]
            ys = [y + corner[1] for corner in corners]
            boxes.setdefault(net.group(1), []).append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


def read_rules(text, units):
    """Width and spacing of each layer under each non-default rule of the DEF, in um."""
    rules = {}
    if "\nNONDEFAULTRULES " not in text:
        return rules
    section = text[text.index("\nNONDEFAULTRULES "):text.index("\nEND NONDEFAULTRULES")]
    for body in section.split(";")[1:]:
        name = re.search(r"-\s+(\S+)", body)
        if not name:
            continue
        layers = {}
        for layer, options in re.findall(r"\+ LAYER (\S+)((?:\s+(?:WIDTH|SPACING|WIREEXT|DIAGWIDTH)\s+\d+)+)", body):
            values = dict((key, int(value) / units) for key, value in re.findall(r"(WIDTH|SPACING)\s+(\d+)", options))
            layers[layer] = values
        rules[name.group(1)] = layers
    return rules


def rule_text(rules, name):
    if name is None:
        return "default", "-", "-"
    layers = rules.get(name, {})
    widths = "/".join(f"{layers[layer]['WIDTH']:.2f}" if "WIDTH" in layers.get(layer, {}) else "?" for layer in TRUNK_LAYERS)
    spacings = "/".join(f"{layers[layer]['SPACING']:.2f}" if "SPACING" in layers.get(layer, {}) else "none" for layer in TRUNK_LAYERS)
    return name, widths, spacings


def read_nets(text):
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for body in section.split(";\n")[1:]:
        body = body.strip()
        if body.startswith("- "):
            yield body


def pieces(body):
    # Each piece starts with ROUTED or NEW: its layer, TAPER for a wire at
    # the default width, then points, and a via or a patch (RECT) at the end
    for piece in re.split(r"\b(?:ROUTED|NEW)\s+", body)[1:]:
        piece = piece.split("+")[0]
        words = piece.split()
        layer = words[0]
        tapered = "TAPER" in words[:2]
        patch = "RECT" in words
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece.split("RECT")[0]):
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y))
        via = re.search(r"\)\s+(Via\w*|TopVia\w*)", piece)
        length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
        yield layer, tapered, patch, via.group(1) if via else None, length, points


def inside(point, box):
    x, y = point
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def main():
    def_path = sys.argv[1]
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = read_cells(text, units, read_sizes())
    ports = read_ports(text, units)
    rules = read_rules(text, units)
    print(f"trunk: {def_path}")
    print("trunk: a trunk net is a clock net that reaches no CLK or A_CLK pin (register, clock gate, SRAM)")
    print("trunk: a trunk segment is every routed wire of such a net with a length, on any layer and at any width")
    print("trunk: a segment must lie on Metal4 or Metal5 at the clock_trunk width, and the net must carry that rule")
    print("trunk: left out is the pin access, the vias, patches and wires that lie wholly inside")
    print("trunk: the outline of a cell or port pin of the same net; its length is listed by layer")

    trunks = 0
    nets = []
    lengths = {}
    access = {}
    exceptions = []
    for body in read_nets(text):
        header = body.split("+")[0]
        name = header.split()[1]
        clock = "USE CLOCK" in body or f"NONDEFAULTRULE {TRUNK_RULE}" in body
        connections = re.findall(r"\( (\S+) (\S+) \)", header)
        if not clock or any(pin in LEAF_PINS for _, pin in connections):
            continue
        trunks += 1
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
        net_lengths = {}
        nets.append((name, rule.group(1) if rule else None, net_lengths, len(exceptions)))
        if f"NONDEFAULTRULE {TRUNK_RULE}" not in body:
            exceptions.append((name, "-", 0.0, f"not under {TRUNK_RULE}"))
        outlines = [boxes[cell] for cell, _ in connections if cell in boxes] + ports.get(name, [])
        for layer, tapered, patch, via, length, points in pieces(body):
            trunk_wire = length > 0 and layer in TRUNK_LAYERS and not tapered
            if trunk_wire:
                lengths[layer] = lengths.get(layer, 0) + length
                net_lengths[layer] = net_lengths.get(layer, 0) + length
                continue
            if length == 0 and layer not in LOWER_LAYERS:
                continue
            if points and any(all(inside(point, box) for point in points) for box in outlines):
                access[layer] = access.get(layer, 0) + length
            elif length > 0:
                reason = "wire at the default width" if layer in TRUNK_LAYERS else "wire below Metal4"
                exceptions.append((name, layer, length / units, reason))
            else:
                where = f"at {points[0][0] / units:.2f} {points[0][1] / units:.2f}"
                exceptions.append((name, layer, 0.0, f"{via or 'patch'} below Metal4 off the net's pins {where}"))

    print(f"trunk: {trunks} trunk nets")
    print(f"{'Layer':<10}{'Trunk wire (um)':>18}{'Pin access (um)':>18}")
    for layer in LOWER_LAYERS + TRUNK_LAYERS:
        print(f"{layer:<10}{lengths.get(layer, 0) / units:>18.1f}{access.get(layer, 0) / units:>18.1f}")

    # List every trunk net with its rule as the DEF gives it
    print(f"trunk: width and spacing on {' and '.join(TRUNK_LAYERS)} in um; a rule without SPACING in the DEF shows none")
    print(f"{'Net':<40}{'Metal4 (um)':>13}{'Metal5 (um)':>13}  {'Rule':<13}{'Width':<11}{'Spacing':<11}{'Exceptions':>10}")
    ends = [first for _, _, _, first in nets[1:]] + [len(exceptions)]
    for (name, rule, net_lengths, first), end in zip(nets, ends):
        rule_name, widths, spacings = rule_text(rules, rule)
        print(f"{name:<40}{net_lengths.get('Metal4', 0) / units:>13.2f}{net_lengths.get('Metal5', 0) / units:>13.2f}  "
              f"{rule_name:<13}{widths:<11}{spacings:<11}{end - first:>10}")

    for name, layer, length, reason in exceptions:
        print(f"trunk: exception {name} {layer} {length:.2f} um, {reason}")
    if not trunks:
        print("trunk: FAIL no trunk nets found")
        return 1
    if exceptions:
        print(f"trunk: FAIL {len(exceptions)} exceptions in {trunks} trunk nets")
        return 1
    print(f"trunk: PASS every segment of {trunks} trunk nets on Metal4 or Metal5 under {TRUNK_RULE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
