"""Clock trunk layers of a routed DEF."""

import os
import re
import sys

TRUNK_LAYERS = ("Metal4", "Metal5")

# A piece below Metal4 that lies within this distance of a cell on its net
# is the way down to that cell's pin, not part of the trunk.
ACCESS_REACH_UM = 2.0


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
        width, height = sizes.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        boxes[name] = (left, bottom, left + width, bottom + height)
    return boxes


def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for body in section.split(";\n")[1:]:
        body = body.strip()
        if body.startswith("- "):
            yield body


def segments(body):
    # Each routed piece starts with ROUTED or NEW, then its layer, points and vias
    for piece in re.split(r"\b(?:ROUTED|NEW)\s+", body)[1:]:
        layer = piece.split()[0]
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y))
        length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
        yield layer, length, points


def near(points, box, units):
    left, bottom, right, top = box
    return all(
        left - ACCESS_REACH_UM <= x / units <= right + ACCESS_REACH_UM
        and bottom - ACCESS_REACH_UM <= y / units <= top + ACCESS_REACH_UM
        for x, y in points
    )


def main():
    def_path = sys.argv[1]
    units = 1000
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break

    with open(def_path) as handle:
        boxes = read_cells(handle.read(), units, read_sizes())

    trunks = 0
    lengths = {}
    access = {}
    exceptions = []
    for body in read_nets(def_path):
        name = body.split()[1]
        if "NONDEFAULTRULE clock_trunk" not in body:
            continue
        trunks += 1
        cells = [boxes[cell] for cell in re.findall(r"\( (\S+) \S+ \)", body.split("+")[0]) if cell in boxes]
        for layer, length, points in segments(body):
            if length == 0:
                continue
            if layer in TRUNK_LAYERS:
                lengths[layer] = lengths.get(layer, 0) + length
            elif any(near(points, box, units) for box in cells):
                access[layer] = access.get(layer, 0) + length
            else:
                exceptions.append((name, layer, length / units))

    print(f"trunk: {def_path}")
    print(f"trunk: {trunks} nets under clock_trunk")
    print(f"{'Layer':<10}{'Trunk (um)':>12}{'Pin access (um)':>18}")
    for layer in sorted(set(lengths) | set(access)):
        print(f"{layer:<10}{lengths.get(layer, 0) / units:>12.1f}{access.get(layer, 0) / units:>18.1f}")
    for name, layer, length in exceptions:
        print(f"trunk: exception {name} {layer} {length:.2f} um")
    print(f"trunk: {len(exceptions)} segments off Metal4 and Metal5")
    return 1 if exceptions or not trunks else 0


if __name__ == "__main__":
    sys.exit(main())
