"""Spacing of other wires from the clock trunks in a routed DEF."""

import re
import sys

TRUNK_RULE = "clock_trunk"
LAYERS = ("Metal4", "Metal5")
BIN = 5000


def read_rule(text):
    # Width and spacing of the trunk rule on each layer, in database units
    section = re.search(r"\nNONDEFAULTRULES .*?\nEND NONDEFAULTRULES", text, re.S)
    if not section:
        raise ValueError("no NONDEFAULTRULES section")
    body = re.search(r"- " + TRUNK_RULE + r"\b(.*?);", section.group(0), re.S)
    if not body:
        raise ValueError(f"no rule {TRUNK_RULE}")
    rule = {}
    for layer in LAYERS:
        found = re.search(r"\+ LAYER " + layer + r" WIDTH (\d+)(?: DIAGWIDTH \d+)?(?: SPACING (\d+))?", body.group(1))
        if not found or not found.group(2):
            raise ValueError(f"rule {TRUNK_RULE} gives no width and spacing on {layer}")
        rule[layer] = (int(found.group(1)), int(found.group(2)))
    return rule


def read_wires(text, rule, default_width):
    # Every wire on Metal4 and Metal5 as a rectangle with its net and kind
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    wires = []
    for body in section.split(";\n")[1:]:
        body = body.strip()
        if not body.startswith("- "):
            continue
        name = body.split()[1]
        trunk = f"NONDEFAULTRULE {TRUNK_RULE}" in body
        for piece in re.split(r"\b(?:ROUTED|NEW)\s+", body)[1:]:
            piece = piece.split("+")[0]
            words = piece.split()
            layer = words[0]
            if layer not in LAYERS or "RECT" in words:
                continue
            tapered = "TAPER" in words[:2]
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
                points.append((x, y))
            width = rule[layer][0] if trunk and not tapered else default_width[layer]
            half = width // 2
            for start, end in zip(points, points[1:]):
                wires.append((layer, min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                              max(start[0], end[0]) + half, max(start[1], end[1]) + half, name, trunk))
    return wires


def main():
    def_path = sys.argv[1]
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    print(f"trunk-spacing: {def_path}")
    try:
        rule = read_rule(text)
    except ValueError as error:
        print(f"trunk-spacing: FAIL {error}")
        return 1
    default_width = {}
    for layer in LAYERS:
        # The DEF does not carry a layer's default width, and the trunk rule
        # is twice it
        default_width[layer] = rule[layer][0] // 2
    wires = read_wires(text, rule, default_width)
    trunks = [wire for wire in wires if wire[6]]
    others = [wire for wire in wires if not wire[6]]
    if not trunks:
        print("trunk-spacing: FAIL no trunk wires found")
        return 1
    bins = {}
    for wire in others:
        for bx in range(wire[1] // BIN, wire[3] // BIN + 1):
            for by in range(wire[2] // BIN, wire[4] // BIN + 1):
                bins.setdefault((wire[0], bx, by), []).append(wire)
    close = []
    nearest = None
    for trunk in trunks:
        spacing = rule[trunk[0]][1]
        seen = set()
        for bx in range((trunk[1] - spacing) // BIN, (trunk[3] + spacing) // BIN + 1):
            for by in range((trunk[2] - spacing) // BIN, (trunk[4] + spacing) // BIN + 1):
                for other in bins.get((trunk[0], bx, by), ()):
                    if id(other) in seen:
                        continue
                    seen.add(id(other))
                    dx = max(other[1] - trunk[3], trunk[1] - other[3], 0)
                    dy = max(other[2] - trunk[4], trunk[2] - other[4], 0)
                    distance = (dx * dx + dy * dy) ** 0.5
                    if nearest is None or distance < nearest:
                        nearest = distance
                    if distance < spacing:
                        close.append((distance, trunk[0], trunk[5], other[5]))
    print(f"trunk-spacing: {len(trunks)} trunk wires and {len(others)} other wires on Metal4 and Metal5")
    for layer in LAYERS:
        print(f"trunk-spacing: rule {TRUNK_RULE} on {layer}: width {rule[layer][0] / units:.2f} um, "
              f"spacing {rule[layer][1] / units:.2f} um")
    if nearest is not None:
        print(f"trunk-spacing: nearest other wire within reach {nearest / units:.3f} um")
    for distance, layer, trunk, other in sorted(close)[:20]:
        print(f"trunk-spacing: {other} {distance / units:.3f} um from trunk {trunk} on {layer}")
    if close:
        print(f"trunk-spacing: FAIL {len(close)} wires closer to a trunk than the rule's spacing")
        return 1
    print("trunk-spacing: PASS no other wire within the rule's spacing of a trunk")
    return 0


if __name__ == "__main__":
    sys.exit(main())
