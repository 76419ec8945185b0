# Spare islands on a lattice

"""Usage: spare_lattice.py LEVEL DEF PLAN LEF..."""

import math
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import def_layout  # noqa: E402
from spare_plan import CAP, GROUPS, HALO_GAP, ISLAND, KEEP_OUT, MARGIN, RADIUS, TIE, TIE_FANOUT, TIE_PIN, spare_inputs  # noqa: E402

# Islands that hold a fix of 40 cells with eight flops
FIX_ISLANDS = 4
# Lattice pitches tried, as a share of the pitch that spreads the islands
# evenly over the rows, and offsets tried along each axis
PITCHES = numpy.arange(0.80, 1.40, 0.02)
OFFSETS = 6
# Islands of about 22 x 19 um whose centres are this far apart cannot
# overlap, in um
SEPARATION = 30.0


def row_masks(layout, keep_outs):
    """Free sites of every row on one site grid, with the keep-outs taken
    out, and the grid's origin, step and row height."""
    step = layout.rows[0]["step"]
    height = layout.sizes["sg13g2_fill_1"][1]
    origin_x = min(row["x"] for row in layout.rows)
    origin_y = min(row["y"] for row in layout.rows)
    last_x = max(row["x"] + row["count"] * row["step"] for row in layout.rows)
    sites = int(round((last_x - origin_x) / step))
    count = int(round((max(row["y"] for row in layout.rows) - origin_y) / height)) + 1
    free = numpy.zeros((count, sites), bool)
    orients = [None] * count
    for row in layout.rows:
        index = int(round((row["y"] - origin_y) / height))
        first = int(round((row["x"] - origin_x) / step))
        free[index, first:first + row["count"]] = True
        orients[index] = row["orient"]
    for x0, y0, x1, y1 in keep_outs:
        first_row = max(0, int(math.floor((y0 - origin_y) / height + 1e-6)))
        last_row = min(count, int(math.ceil((y1 - origin_y) / height - 1e-6)))
        first_site = max(0, int(math.floor((x0 - origin_x) / step + 1e-6)))
        last_site = min(sites, int(math.ceil((x1 - origin_x) / step - 1e-6)))
        if first_row < last_row and first_site < last_site:
            free[first_row:last_row, first_site:last_site] = False
    return free, orients, origin_x, origin_y, step, height


def window_free(free, width):
    """Whether the width sites from each site on are all free."""
    total = numpy.zeros((free.shape[0], free.shape[1] + 1), int)
    total[:, 1:] = numpy.cumsum(free, axis=1)
    result = numpy.zeros(free.shape, bool)
    result[:, :free.shape[1] - width + 1] = (total[:, width:] - total[:, :-width]) == width
    return result


def island_centres(free, widths):
    """Sites where an island can stand: its groups in consecutive rows, the
    middle group's row at the centre, each group centred on the centre's
    site. Returns a mask over (row, site) of the middle row."""
    rows, sites = free.shape
    middle = len(widths) // 2
    valid = numpy.ones(free.shape, bool)
    for index, width in enumerate(widths):
        fits = window_free(free, width)
        shift_row = index - middle
        shift_site = width // 2
        moved = numpy.zeros(free.shape, bool)
        row_from, row_to = max(0, -shift_row), min(rows, rows - shift_row)
        moved[row_from:row_to, shift_site:] = fits[row_from + shift_row:row_to + shift_row, :sites - shift_site]
        valid &= moved
    return valid


def lattice(pitch, offset_x, offset_y, box, transpose):
    """Points of a hexagonal lattice over a box, in rows or in columns."""
    x0, y0, x1, y1 = box
    if transpose:
        x0, y0, x1, y1 = y0, x0, y1, x1
    spacing = pitch * math.sqrt(3) / 2
    points = []
    line = 0
    y = y0 + offset_y
    while y <= y1:
        x = x0 + offset_x + (pitch / 2 if line % 2 else 0.0)
        while x <= x1:
            points.append((y, x) if transpose else (x, y))
            x += pitch
        y += spacing
        line += 1
    return points


def main():
    level, def_path, plan_path = sys.argv[1:4]
    layout = def_layout.Layout(def_path, sys.argv[4:])
    masters = {kind: master for kind, master, count in ISLAND}
    masters["tielo"] = TIE
    island_cells = sum(count for kind, master, count in ISLAND) + len(GROUPS)

    # Cap on the island count
    logic_cells = sum(1 for name, cell in layout.cells.items()
                      if not cell["master"].startswith("sg13g2_fill") and not layout.is_macro(name))
    wanted = int(CAP * logic_cells // island_cells)
    if wanted < FIX_ISLANDS:
        raise SystemExit(f"spare_lattice: FAIL {logic_cells} cells allow {wanted} islands under the {CAP:.0%} cap")

    # Keep-outs: blockages and macros with a gap, port buffers and port
    # registers with their zones
    keep_outs = [[x0 - HALO_GAP, y0 - HALO_GAP, x1 + HALO_GAP, y1 + HALO_GAP] for x0, y0, x1, y1 in layout.blockages]
    port_cells = set(layout.port_registers())
    for net, pins in layout.nets.items():
        cells = [cell for cell, pin in pins if cell != "PIN"]
        if len(cells) == 1 and len(cells) < len(pins):
            port_cells.add(cells[0])
    for name, cell in layout.cells.items():
        if layout.is_macro(name):
            keep_outs.append([cell["x"] - HALO_GAP, cell["y"] - HALO_GAP, cell["x"] + cell["w"] + HALO_GAP, cell["y"] + cell["h"] + HALO_GAP])
        elif name in port_cells:
            keep_outs.append([cell["x"] - KEEP_OUT, cell["y"] - KEEP_OUT, cell["x"] + cell["w"] + KEEP_OUT, cell["y"] + cell["h"] + KEEP_OUT])
    free, orients, origin_x, origin_y, step, height = row_masks(layout, keep_outs)

    # Sites where an island fits, by row
    widths = [int(round(sum(layout.sizes[masters[kind]][0] for kind, serial in group) / step)) for group in GROUPS]
    valid = island_centres(free, widths)
    by_row = {row: origin_x + numpy.flatnonzero(valid[row]) * step for row in range(valid.shape[0]) if valid[row].any()}
    if not by_row:
        raise SystemExit("spare_lattice: FAIL no free rows hold an island")
    row_numbers = numpy.array(sorted(by_row))
    print(f"spare_lattice: {len(keep_outs)} keep-outs, {int(valid.sum())} island sites in {len(by_row)} rows, "
          f"{int(free.sum()) * step * height:.0f} um2 of free rows")

    # Logic cells, each against its region's radius less an island's spread
    regions = layout.regions(level)
    names = sorted(regions)
    points = numpy.array([(layout.cells[name]["cx"], layout.cells[name]["cy"]) for name in names])
    reach = numpy.array([RADIUS[regions[name]] - MARGIN for name in names])
    control = numpy.array([regions[name] == "control" for name in names])

    def snap(x, y, limit):
        """Nearest island site to a point, within limit."""
        best = None
        first = numpy.searchsorted(row_numbers, int(math.floor((y - limit - origin_y) / height)) - 1)
        last = numpy.searchsorted(row_numbers, int(math.ceil((y + limit - origin_y) / height)) + 1)
        for row in row_numbers[first:last]:
            centre_y = origin_y + (row + 0.5) * height
            if abs(centre_y - y) > limit:
                continue
            xs = by_row[row]
            index = numpy.searchsorted(xs, x)
            for candidate in xs[max(0, index - 1):index + 1]:
                gap = math.hypot(candidate - x, centre_y - y)
                if gap <= limit and (best is None or gap < best[0]):
                    best = (gap, candidate, centre_y, row)
        return best

    def score(centres):
        """Farthest logic cell over its radius, in steps of 2% so that
        nearly equal lattices go by the fix's reach, and the distance
        within which every control cell has the fix's islands."""
        spans = numpy.hypot(points[:, None, 0] - centres[None, :, 0], points[:, None, 1] - centres[None, :, 1])
        farthest = (spans.min(axis=1) / reach).max()
        fix = numpy.partition(spans[control], FIX_ISLANDS - 1, axis=1)[:, FIX_ISLANDS - 1].max() if len(centres) >= FIX_ISLANDS else math.inf
        return math.ceil(farthest / 0.02 - 1e-9) * 0.02, fix

    # Hexagonal lattices of pitches around the even spread, in rows and in
    # columns, each point moved to the nearest island site. The lattice
    # that brings the farthest logic cell, over its radius, closest with at
    # most the cap's islands wins.
    box = (origin_x, origin_y, origin_x + free.shape[1] * step, origin_y + free.shape[0] * height)
    even = math.sqrt(2 * free.sum() * step * height / (math.sqrt(3) * wanted))
    best = None
    tried = 0
    for share in PITCHES:
        pitch = even * share
        for transpose in (False, True):
            for offset_x in numpy.arange(OFFSETS) * pitch / OFFSETS:
                for offset_y in numpy.arange(OFFSETS) * pitch * math.sqrt(3) / 2 / OFFSETS:
                    centres = []
                    for x, y in lattice(pitch, offset_x, offset_y, box, transpose):
                        spot = snap(x, y, pitch / 2)
                        if spot is None:
                            continue
                        if any(math.hypot(spot[1] - cx, spot[2] - cy) < pitch / 2 for cx, cy, row in centres):
                            continue
                        centres.append(spot[1:])
                    if not centres or len(centres) > wanted:
                        continue
                    tried += 1
                    found = score(numpy.array([(cx, cy) for cx, cy, row in centres]))
                    if best is None or (found[0], -len(centres), found[1]) < (best[0][0], -len(best[2]), best[0][1]):
                        best = (found, pitch, centres, transpose)
    if best is None:
        raise SystemExit(f"spare_lattice: FAIL no lattice holds at most {wanted} islands")
    found, pitch, centres, transpose = best
    print(f"spare_lattice: {tried} lattices tried, pitch {pitch:.1f} um in {'columns' if transpose else 'rows'}, "
          f"{len(centres)} islands, farthest logic cell within {found[0]:.2f} of its radius, "
          f"{FIX_ISLANDS} islands within {found[1]:.0f} um of every control cell")

    # The cap's other islands go next to the farthest logic cell
    while len(centres) < wanted:
        array = numpy.array([(cx, cy) for cx, cy, row in centres])
        spans = numpy.hypot(points[:, None, 0] - array[None, :, 0], points[:, None, 1] - array[None, :, 1]).min(axis=1)
        target = int((spans / reach).argmax())
        spot = snap(points[target, 0], points[target, 1], pitch)
        if spot is None or any(math.hypot(spot[1] - cx, spot[2] - cy) < SEPARATION for cx, cy, row in centres):
            break
        centres.append(spot[1:])
        print(f"spare_lattice: island added at {spot[1]:.1f} {spot[2]:.1f} for {names[target]}")

    # Coverage by island centres
    array = numpy.array([(cx, cy) for cx, cy, row in centres])
    spans = numpy.sort(numpy.hypot(points[:, None, 0] - array[None, :, 0], points[:, None, 1] - array[None, :, 1]), axis=1)
    farthest = {region: float(spans[mask, 0].max()) if mask.any() else 0.0 for region, mask in (("control", control), ("datapath", ~control))}
    fix_radius = float(spans[control, FIX_ISLANDS - 1].max()) if control.any() and len(centres) >= FIX_ISLANDS else float("inf")

    # Islands named from the south-west, each group in its own row
    centres.sort(key=lambda entry: (round(entry[1]), entry[0]))
    middle = len(GROUPS) // 2
    with open(plan_path, "w") as handle:
        handle.write(f"# Spare islands of {level}, written by flow/spare_lattice.py from {def_path}\n")
        handle.write("# island NAME X Y; cell NAME MASTER X Y ORIENT (um); tie NET DRIVER PIN LOAD PIN ...\n")
        for number, (centre_x, centre_y, row) in enumerate(centres):
            label = f"i{number:02d}"
            handle.write(f"island {label} {centre_x:.2f} {centre_y:.2f}\n")
            for index, group in enumerate(GROUPS):
                group_row = row + index - middle
                x = centre_x - (widths[index] // 2) * step
                y = origin_y + group_row * height
                for kind, serial in group:
                    handle.write(f"cell spare_{label}_{kind}_{serial} {masters[kind]} {x:.2f} {y:.2f} {orients[group_row]}\n")
                    x += layout.sizes[masters[kind]][0]
            for index, group in enumerate(GROUPS):
                loads = [f"spare_{label}_{kind}_{serial} {pin}" for kind, serial in group if kind != "tielo"
                         for pin in spare_inputs(layout, masters[kind])]
                tie_serial = next(serial for kind, serial in group if kind == "tielo")
                if not loads or len(loads) > TIE_FANOUT:
                    raise SystemExit(f"spare_lattice: FAIL the group of spare_{label}_tielo_{tie_serial} has {len(loads)} inputs")
                handle.write(f"tie spare_{label}_tie_{index} spare_{label}_tielo_{tie_serial} {TIE_PIN} {' '.join(loads)}\n")

    cells_total = len(centres) * island_cells
    print(f"spare_lattice: {level} {len(centres)} islands of {island_cells - len(GROUPS)} spares and {len(GROUPS)} ties, "
          f"{cells_total} cells of {logic_cells} ({100 * cells_total / logic_cells:.2f}%), "
          f"{int(control.sum())} control and {int((~control).sum())} datapath cells, "
          f"farthest from an island centre: control {farthest['control']:.0f} um, datapath {farthest['datapath']:.0f} um, "
          f"{FIX_ISLANDS} islands within {fix_radius:.0f} um of every control cell")


if __name__ == "__main__":
    main()
