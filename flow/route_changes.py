# Wiring changes between two routed DEFs

"""Usage: route_changes.py START_DEF FINAL_DEF [EXPECTED_NETS]

Without a list of expected nets, no net of the start may change. With one,
only the nets that it names may, and the layers that their old and new
wiring use are listed.
"""

import re
import sys


def wiring(path):
    text = open(path).read()
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        start = text.find(f"\n{section} ")
        if start < 0:
            continue
        end = text.index(f"END {section}", start)
        for block in text[start:end].split(";")[1:]:
            match = re.search(r"-\s+(\S+)", block)
            if not match:
                continue
            routed = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)", block, maxsplit=1)
            body = routed[1] if len(routed) > 1 else ""
            pieces = re.split(r"\s+NEW\s+", body)
            nets[(section, match.group(1))] = frozenset(" ".join(piece.split()) for piece in pieces if piece.strip())
    return nets


def layers(pieces):
    """Metal and via names in a net's wiring."""
    found = set()
    for piece in pieces:
        for word in re.findall(r"\b(Metal\d|TopMetal\d|Via\d|TopVia\d)", piece):
            found.add(word)
    return found


def main():
    start_path, final_path = sys.argv[1:3]
    expected = None
    if len(sys.argv) > 3:
        expected = {line.strip().replace("\\", "") for line in open(sys.argv[3]) if line.strip()}
    start = wiring(start_path)
    final = wiring(final_path)
    changed = sorted(key for key in start if key in final and start[key] != final[key])
    gone = sorted(key for key in start if key not in final)
    added = sorted(key for key in final if key not in start)
    for section, name in changed:
        print(f"route_changes: changed {section} {name}")
    for section, name in gone:
        print(f"route_changes: gone {section} {name}")
    print(f"route_changes: {len(start)} nets at the start, {len(changed)} changed, {len(gone)} gone, "
          f"{len(added)} new ({sum(1 for key in added if final[key])} of them routed)")
    if not start:
        print("route_changes: FAIL the start has no nets")
        sys.exit(1)
    if expected is not None:
        touched = changed + gone + added
        old_layers = set().union(*[layers(start[key]) for key in changed + gone]) if changed or gone else set()
        new_layers = set().union(*[layers(final[key]) for key in changed + added if key in final]) if touched else set()
        print(f"route_changes: layers of the old wiring {' '.join(sorted(old_layers))}")
        print(f"route_changes: layers of the new wiring {' '.join(sorted(new_layers))}")
        unexpected = [name for section, name in changed + gone if name.replace("\\", "") not in expected]
        for name in unexpected:
            print(f"route_changes: FAIL {name} changed, and the change does not name it")
        if unexpected:
            sys.exit(1)
        print(f"route_changes: PASS, {len(changed) + len(added)} nets routed by the change")
        return
    if changed or gone:
        print("route_changes: FAIL nets of the start were rerouted or removed")
        sys.exit(1)
    print("route_changes: PASS")


if __name__ == "__main__":
    main()
