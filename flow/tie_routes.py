# Tie-net wiring as a Tcl script

"""Usage: tie_routes.py ROUTED_DEF TIE_NETS OUTPUT_TCL"""

import re
import sys

TOKEN = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


def encode(name, routing):
    lines = [f"set net [$block findNet {{{name}}}]",
             "if {$net eq \"NULL\" || [$net getWire] ne \"NULL\"} { error \"tie_routes: " + name + " is missing or routed\" }",
             "$encoder begin [odb::dbWire_create $net]"]
    for piece in re.split(r"\bNEW\b", routing):
        tokens = TOKEN.findall(piece)
        if not tokens:
            continue
        layer = tokens[0][7]
        if not layer:
            raise ValueError(f"{name}: a path starts without a layer: {piece.strip()[:60]}")
        lines.append(f"$encoder newPath [$tech findLayer {layer}] ROUTED")
        last = None
        for px, py, extension, rx0, ry0, rx1, ry1, word in tokens[1:]:
            if px:
                x = last[0] if px == "*" else int(px)
                y = last[1] if py == "*" else int(py)
                if extension:
                    lines.append(f"$encoder addPoint {x} {y} {int(extension)}")
                else:
                    lines.append(f"$encoder addPoint {x} {y}")
                last = (x, y)
            elif rx0:
                lines.append(f"$encoder addRect {rx0} {ry0} {rx1} {ry1}")
            elif word:
                if word in ("+", "ROUTED", "FIXED", "COVER", "NOSHIELD", "TAPER", "VIRTUAL") or word.startswith("MASK"):
                    raise ValueError(f"{name}: statement {word} is not known")
                lines.append(f"set via [$tech findVia {word}]")
                lines.append("if {$via eq \"NULL\"} { set via [$block findVia " + word + "] ; $encoder addVia $via } else { $encoder addTechVia $via }")
    lines.append("$encoder end")
    return lines


def main():
    routed_path, names_path, output_path = sys.argv[1:4]
    names = [line.strip() for line in open(names_path) if line.strip()]
    text = open(routed_path).read()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    blocks = {}
    for block in text[start:end].split(";")[1:]:
        match = re.search(r"-\s+(\S+)", block)
        if match:
            blocks[match.group(1).replace("\\", "")] = block
    failures = []
    script = ["# Tie nets' wiring, written by flow/tie_routes.py from " + routed_path,
              "set block [ord::get_db_block]", "set tech [[ord::get_db] getTech]", "set encoder [odb::new_dbWireEncoder]"]
    for name in names:
        if name not in blocks:
            failures.append(f"{name} is not in {routed_path}")
            continue
        parts = re.split(r"\+\s+ROUTED", blocks[name], maxsplit=1)
        if len(parts) < 2:
            failures.append(f"{name} has no wiring")
            continue
        routing = re.split(r"\+\s+(?:USE|WEIGHT|SOURCE|PROPERTY)\b", parts[1])[0]
        try:
            script.extend(encode(name, routing))
        except ValueError as problem:
            failures.append(str(problem))
    for failure in failures:
        print(f"tie_routes: FAIL {failure}")
    if failures:
        sys.exit(1)
    with open(output_path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    print(f"tie_routes: {len(names)} tie nets written to {output_path}")


if __name__ == "__main__":
    main()
