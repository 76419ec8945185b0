# Spare coverage

"""Usage: spare_coverage.py LEVEL DEF REPORT [--pending FILE --name NAME] [--used PLAN] LEF..."""

import os
import re
import sys
from collections import Counter, defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_layout  # noqa: E402

# The island mix of the specification, by the kind in the spares' names
MIX = {"flop": 2, "icg": 1, "buf": 1, "mux2": 1, "xor2": 1, "xnor2": 1, "ao21": 1, "oai21": 1,
       "nand2": 2, "nor2": 2, "inv": 2, "tielo": 5}
KIND_MASTER = {"flop": "sg13g2_sdfrbpq_1", "icg": "sg13g2_slgcp_1", "buf": "sg13g2_buf_8",
               "mux2": "sg13g2_mux2_1", "xor2": "sg13g2_xor2_1", "xnor2": "sg13g2_xnor2_1",
               "ao21": "sg13g2_a21o_1", "oai21": "sg13g2_o21ai_1", "nand2": "sg13g2_nand2_1",
               "nor2": "sg13g2_nor2_1", "inv": "sg13g2_inv_1", "tielo": "sg13g2_tielo"}
FIX_CELLS = 40
FIX_FLOPS = 8


CAP = 0.03


ITEMS = ("control_radius", "datapath_radius", "fix_radius")


def pending_items(path, name):
    """Items of the NAME_ITEM rows in a pending file."""
    items = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words or words[0].startswith("#"):
                continue
            for item in ITEMS:
                if words[0] == f"{name}_{item}":
                    items[item] = words[1].strip() if len(words) > 1 else ""
    return items


def used_spares(path):
    """Spares that a metal-only change's plan uses."""
    used = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "use":
                used.add(words[1])
    if not used:
        raise SystemExit(f"spare_coverage: FAIL {path} uses no spares")
    return used


def main():
    arguments = sys.argv[1:]
    pending = {}
    for option in ("--pending", "--name", "--used"):
        if option in arguments:
            index = arguments.index(option)
            pending[option] = arguments[index + 1]
            del arguments[index:index + 2]
    if ("--pending" in pending) != ("--name" in pending):
        raise SystemExit("spare_coverage: FAIL --pending and --name go together")
    used = used_spares(pending.pop("--used")) if "--used" in pending else set()
    open_items = pending_items(pending["--pending"], pending["--name"]) if pending else {}
    level, def_path, report_path = arguments[:3]
    sys.argv = [sys.argv[0]] + arguments
    radius = {"control": float(os.environ["SPARE_RADIUS_CONTROL"]),
              "datapath": float(os.environ["SPARE_RADIUS_DATAPATH"])}
    layout = def_layout.Layout(def_path, sys.argv[4:])
    failures = []
    shortfalls = {}
    lines = []

    # Spares that a change has used leave their island's mix
    islands = defaultdict(list)
    taken = defaultdict(Counter)
    missing = used - set(layout.cells)
    if missing:
        failures.append(f"used spares not in the layout: {', '.join(sorted(missing))}")
    for name, cell in layout.cells.items():
        match = def_layout.SPARE_NAME.match(name)
        if match and name in used:
            taken[match.group(1)][match.group(2)] += 1
            continue
        if match:
            island, kind, serial = match.groups()
            if KIND_MASTER.get(kind) != cell["master"]:
                failures.append(f"{name} is a {cell['master']}, not a {KIND_MASTER.get(kind, 'known kind')}")
            islands[island].append((kind, name, cell))
        elif name.startswith("spare"):
            failures.append(f"{name} does not follow the spares' name pattern")
    if not islands:
        failures.append("the layout has no spare islands")
    else:
        # Islands are numbered from i00 on without gaps: a missing number
        # is an island with no cells left
        last = max(int(island[1:]) for island in islands)
        for number in range(last + 1):
            islands.setdefault(f"i{number:02d}", [])

    lines.append(f"spare_coverage: {level}, {len(islands)} islands" + (f", {len(used)} spares used" if used else ""))
    lines.append("island  centre_x  centre_y  width  height  " + " ".join(MIX))
    spares = defaultdict(list)
    for island in sorted(islands):
        members = islands[island]
        counts = Counter(kind for kind, name, cell in members)
        if not members:
            lines.append(f"{island:6s}  {'-':>8s}  {'-':>8s}  {'-':>5s}  {'-':>6s}  " + " ".join(f"{0:>{len(kind)}d}" for kind in MIX))
            for kind, wanted in MIX.items():
                if wanted - taken[island][kind] > 0:
                    failures.append(f"island {island} has 0 {kind}, the mix has {wanted - taken[island][kind]}")
            continue
        xs = [cell["x"] for kind, name, cell in members] + [cell["x"] + cell["w"] for kind, name, cell in members]
        ys = [cell["y"] for kind, name, cell in members] + [cell["y"] + cell["h"] for kind, name, cell in members]
        centre = (numpy.mean([cell["cx"] for kind, name, cell in members]), numpy.mean([cell["cy"] for kind, name, cell in members]))
        lines.append(f"{island:6s}  {centre[0]:8.1f}  {centre[1]:8.1f}  {max(xs) - min(xs):5.1f}  {max(ys) - min(ys):6.1f}  "
                     + " ".join(f"{counts.get(kind, 0):>{len(kind)}d}" for kind in MIX))
        for kind, wanted in MIX.items():
            wanted -= taken[island][kind]
            if counts.get(kind, 0) < wanted:
                failures.append(f"island {island} has {counts.get(kind, 0)} {kind}, the mix has {wanted}")
        for kind, name, cell in members:
            spares[kind].append((cell["cx"], cell["cy"]))

    regions = layout.regions(level)
    names = sorted(regions)
    points = numpy.array([(layout.cells[name]["cx"], layout.cells[name]["cy"]) for name in names])
    region_of = numpy.array([regions[name] for name in names])
    lines.append("")
    lines.append("region    cells  radius  " + "  ".join(f"{kind:>6s}" for kind in MIX if kind != "tielo") + "   (farthest nearest spare, um)")
    nearest = {}
    for kind in MIX:
        if kind == "tielo" or not spares[kind]:
            continue
        found = numpy.full(len(points), numpy.inf)
        kind_points = numpy.array(spares[kind])
        for start in range(0, len(kind_points), 64):
            chunk = kind_points[start:start + 64]
            found = numpy.minimum(found, numpy.hypot(points[:, None, 0] - chunk[None, :, 0],
                                                     points[:, None, 1] - chunk[None, :, 1]).min(axis=1))
        nearest[kind] = found
    for region in ("control", "datapath"):
        mask = region_of == region
        row = []
        for kind in MIX:
            if kind == "tielo":
                continue
            if kind not in nearest:
                row.append("  none")
                failures.append(f"no spare of kind {kind}")
                continue
            worst = float(nearest[kind][mask].max()) if mask.any() else 0.0
            row.append(f"{worst:6.1f}")
            beyond = int((nearest[kind][mask] > radius[region]).sum())
            if beyond:
                index = numpy.flatnonzero(mask)[int(nearest[kind][mask].argmax())]
                shortfalls.setdefault(f"{region}_radius", []).append(
                    (float(nearest[kind][index]), f"{beyond} {region} cells have no {kind} within {radius[region]:.0f} um, "
                     f"the farthest {names[index]} at {nearest[kind][index]:.1f} um"))
        lines.append(f"{region:8s} {int(mask.sum()):6d}  {radius[region]:6.0f}  " + "  ".join(row))

    # Radius of a fix of 40 cells with eight flops, for the control cells
    mask = region_of == "control"
    if mask.any() and spares:
        logic = numpy.array([point for kind, found in spares.items() if kind != "tielo" for point in found])
        flops = numpy.array(spares.get("flop", []))
        control_points = points[mask]
        if len(logic) >= FIX_CELLS and len(flops) >= FIX_FLOPS:
            cells_radius = numpy.sort(numpy.hypot(control_points[:, None, 0] - logic[None, :, 0],
                                                  control_points[:, None, 1] - logic[None, :, 1]), axis=1)[:, FIX_CELLS - 1]
            flops_radius = numpy.sort(numpy.hypot(control_points[:, None, 0] - flops[None, :, 0],
                                                  control_points[:, None, 1] - flops[None, :, 1]), axis=1)[:, FIX_FLOPS - 1]
            fix = numpy.maximum(cells_radius, flops_radius)
            within = float((fix <= radius["control"]).mean() * 100)
            lines.append("")
            lines.append(f"fix of {FIX_CELLS} cells with {FIX_FLOPS} flops: within {fix.max():.1f} um of every control cell "
                         f"(median {numpy.median(fix):.1f} um), within {radius['control']:.0f} um for {within:.1f}% of them")
            if fix.max() > radius["control"]:
                shortfalls.setdefault("fix_radius", []).append(
                    (float(fix.max()), f"a fix of {FIX_CELLS} cells with {FIX_FLOPS} flops finds its spares within {radius['control']:.0f} um "
                    f"for {within:.1f}% of the control cells, within {fix.max():.1f} um for all"))
        else:
            lines.append(f"fix of {FIX_CELLS} cells with {FIX_FLOPS} flops: the layout has too few spares")
            failures.append(f"the layout has too few spares for a fix of {FIX_CELLS} cells with {FIX_FLOPS} flops")

    total = sum(len(members) for members in islands.values())
    cells = sum(1 for name, cell in layout.cells.items()
                if not cell["master"].startswith("sg13g2_fill") and not layout.is_macro(name))
    lines.append(f"spares and ties: {total} of {cells} cells ({100 * total / max(cells, 1):.2f}%)")
    if total > CAP * cells:
        failures.append(f"{total} spares and ties are more than {CAP:.0%} of {cells} cells")
    for item, entries in sorted(shortfalls.items()):
        bound = None
        if item in open_items:
            match = re.match(r"([0-9.]+) um at most\b", open_items[item])
            if not match:
                failures.append(f"the pending row {pending['--name']}_{item} does not start with its bound, N um at most")
            else:
                bound = float(match.group(1))
        for distance, text in entries:
            if bound is not None and distance <= bound:
                lines.append(f"spare_coverage: OPEN {item}: {text} (pending, {bound:g} um at most)")
            elif bound is not None:
                failures.append(f"{text}, beyond the pending bound of {bound:g} um")
            else:
                failures.append(text)
    for item in sorted(set(open_items) - set(shortfalls)):
        failures.append(f"the pending row {pending['--name']}_{item} has nothing under it")
    for failure in failures:
        lines.append(f"spare_coverage: FAIL {failure}")
    verdict = "FAIL" if failures else ("OPEN" if shortfalls else "PASS")
    lines.append(f"spare_coverage: {level} {verdict}")
    text = "\n".join(lines) + "\n"
    with open(report_path, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
