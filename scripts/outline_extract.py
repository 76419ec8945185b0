#!/usr/bin/env python3
# Outline and pin extract

"""Write the die area, rows, macros and pins of a routed DEF into a DEF of
their own. Standard cells, nets and wiring are left out.

Usage: outline_extract.py ROUTED_DEF OUTPUT_DEF RELEASE
"""

import sys

HEADER_KEYS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    routed, output, release = sys.argv[1:4]
    header = []
    rows = []
    macros = []
    pins = []
    in_pins = False
    in_components = False
    with open(routed) as handle:
        for line in handle:
            word = line.split()[0] if line.split() else ""
            if in_components:
                if word == "END":
                    in_components = False
                elif word == "-" and not line.split()[2].startswith("sg13g2_"):
                    macros.append(line)
                    if not line.rstrip().endswith(";"):
                        raise SystemExit(f"outline: FAIL component line of {routed} spans lines: {line.strip()}")
                continue
            if word == "COMPONENTS":
                in_components = True
            elif word == "ROW":
                rows.append(line)
            elif in_pins:
                pins.append(line)
                if word == "END" and line.split()[1:2] == ["PINS"]:
                    in_pins = False
            elif word == "PINS":
                in_pins = True
                pins.append(line)
            elif word in HEADER_KEYS:
                header.append(line)
    found = {line.split()[0] for line in header}
    missing = [key for key in HEADER_KEYS if key not in found]
    if missing or not pins or in_pins or not rows or not macros:
        raise SystemExit(f"outline: FAIL {routed} lacks {' '.join(missing) or 'rows, macros or a complete PINS section'}")

    # Write the extract with the routed DEF's own lines
    with open(output, "w") as handle:
        handle.write(f"# Die area, rows, macros and pins of release {release}, written by scripts/outline_extract.py\n")
        handle.writelines(header)
        handle.write("\n")
        handle.writelines(rows)
        handle.write(f"\nCOMPONENTS {len(macros)} ;\n")
        handle.writelines(macros)
        handle.write("END COMPONENTS\n\n")
        handle.writelines(pins)
        handle.write("\nEND DESIGN\n")
    count = pins[0].split()[1]
    print(f"outline: {output} holds {len(rows)} rows, {len(macros)} macros and {count} pins of {routed}")


if __name__ == "__main__":
    main()
