# Spare-cell plan

"""Usage: spare_plan.py LEVEL DEF TRUNK_PLAN PLAN LEF..."""

import math
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import def_layout  # noqa: E402

RADIUS = {"control": float(os.environ.get("SPARE_RADIUS_CONTROL", "100")), "datapath": float(os.environ.get("SPARE_RADIUS_DATAPATH", "200"))}
COVER = {"control": 1, "datapath": 1}
# Islands that hold a fix of 40 cells with eight flops
FIX_ISLANDS = 4
# Islands spread over about 30 um, and cells sit anywhere in their bin, so
# the plan keeps this much in hand on each radius
MARGIN = 12.0
# Spares and their ties are at most this share of the level's cells
CAP = 0.03
BIN = 10.0
STEP = 10.0
# Free area that a candidate needs in the window around it, against the
# island's own cell area
WINDOW = 60.0
ROOM = 1.0


# One island: the kind in its names, the cell and how many
ISLAND = [
    ("flop", "sg13g2_sdfrbpq_1", 2),
    ("icg", "sg13g2_slgcp_1", 1),
    ("buf", "sg13g2_buf_8", 1),
    ("mux2", "sg13g2_mux2_1", 1),
    ("xor2", "sg13g2_xor2_1", 1),
    ("xnor2", "sg13g2_xnor2_1", 1),
    ("ao21", "sg13g2_a21o_1", 1),
    ("oai21", "sg13g2_o21ai_1", 1),
    ("nand2", "sg13g2_nand2_1", 2),
    ("nor2", "sg13g2_nor2_1", 2),
    ("inv", "sg13g2_inv_1", 2),
]
# Each tie cell stands inside a group of the cells that it ties, in one
# row, so that its net stays a few microns long
GROUPS = [
    [("flop", 0), ("tielo", 0), ("nand2", 0), ("inv", 0)],
    [("flop", 1), ("tielo", 1), ("nand2", 1), ("inv", 1)],
    [("icg", 0), ("tielo", 2), ("mux2", 0), ("nor2", 0)],
    [("ao21", 0), ("tielo", 3), ("oai21", 0), ("nor2", 1)],
    [("xor2", 0), ("tielo", 4), ("xnor2", 0), ("buf", 0)],
]
# Share of the Metal2 tracks over a group that must be free of released
# wiring, so that the router reaches the group's pins
TRACKS_FREE = 0.4
TIE = "sg13g2_tielo"
TIE_PIN = "L_LO"
TIE_FANOUT = 8
# Islands keep this far from the port registers, the trunks' fences and
# blockages, in um
KEEP_OUT = 10.0
HALO_GAP = KEEP_OUT
# Cells of an island stay within this distance of its centre, in um
SPREAD = 45.0
# An island whose rows are full moves at most this far, in um
MOVE = 400.0


def spare_inputs(layout, master):
    return sorted(pin for pin, direction in layout.directions[master].items() if direction == "INPUT")


def tie_count(layout):
    inputs = sum(len(spare_inputs(layout, master)) * count for kind, master, count in ISLAND)
    return -(-inputs // TIE_FANOUT)


def free_gaps(layout, keep_outs):
    """Free stretches of each row, fill cells counting as free."""
    height = layout.sizes["sg13g2_fill_1"][1]
    base = min(row["y"] for row in layout.rows)
    by_row = {}
    for row in layout.rows:
        by_row[int(round((row["y"] - base) / height))] = {"row": row, "used": []}

    def rows_of(y0, y1):
        first = int(math.floor((y0 - base) / height + 1e-6))
        last = int(math.ceil((y1 - base) / height - 1e-6)) - 1
        return [index for index in range(first, last + 1) if index in by_row]

    for name, cell in layout.cells.items():
        if cell["master"].startswith("sg13g2_fill"):
            continue
        for index in rows_of(cell["y"], cell["y"] + cell["h"]):
            by_row[index]["used"].append((cell["x"], cell["x"] + cell["w"]))
    for x0, y0, x1, y1 in keep_outs:
        for index in rows_of(y0, y1):
            by_row[index]["used"].append((x0, x1))
    gaps = []
    for index, entry in by_row.items():
        row = entry["row"]
        key = round(row["y"], 3)
        start = row["x"]
        end = row["x"] + row["count"] * row["step"]
        cursor = start
        for used_start, used_end in sorted(entry["used"]):
            if used_start > cursor:
                gaps.append([key, row, cursor, min(used_start, end)])
            cursor = max(cursor, used_end)
        if cursor < end:
            gaps.append([key, row, cursor, end])
    step = layout.rows[0]["step"]
    snapped = []
    for key, row, gap_start, gap_end in gaps:
        first = row["x"] + math.ceil(round((gap_start - row["x"]) / step, 6)) * step
        last = row["x"] + math.floor(round((gap_end - row["x"]) / step, 6)) * step
        if last - first >= step:
            snapped.append([key, row, first, last])
    return snapped, height


def place_island(gaps, height, centre, groups, step, metal2):
    """Put each group of cells into one free stretch nearest the centre,
    the widest group first, where the Metal2 tracks above are free enough."""
    placed = []
    for group in sorted(groups, key=lambda members: -sum(width for name, master, width in members)):
        spot = take_site(gaps, height, centre, group, step, metal2)
        if spot is not None:
            key, orient, x = spot
            for name, master, cell_width in group:
                placed.append((name, master, x, key, orient))
                x += cell_width
            continue
        # No stretch holds the whole group: its cells go one by one into
        # the nearest stretches, the widest first, and the tie net runs
        # between them
        for name, master, cell_width in sorted(group, key=lambda entry: -entry[2]):
            spot = take_site(gaps, height, centre, [(name, master, cell_width)], step, metal2)
            if spot is None:
                return None
            key, orient, x = spot
            placed.append((name, master, x, key, orient))
    return placed


def take_site(gaps, height, centre, members, step, metal2):
    """Take the free sites for a row of cells nearest the centre, within
    SPREAD, where the Metal2 tracks above are free enough and every pin
    that the tie nets use has a free Metal2 track over it."""
    width = sum(entry[2] for entry in members)
    best = None
    for gap in gaps:
        key, row, first, last = gap
        if last - first < width - 1e-6:
            continue
        if abs(key + height / 2 - centre[1]) > SPREAD:
            continue
        for x in candidate_sites(centre[0], width, first, last, row, step):
            gap_distance = math.hypot(x + width / 2 - centre[0], key + height / 2 - centre[1])
            if gap_distance > SPREAD or (best is not None and gap_distance >= best[0]):
                continue
            if track_share(metal2, key, x, x + width, height, step) < TRACKS_FREE:
                continue
            if not pins_reachable(metal2, key, x, row["orient"], members, height):
                continue
            best = (gap_distance, gap, x)
    if best is None:
        return None
    gap_distance, gap, x = best
    key, row, first, last = gap
    gaps.remove(gap)
    if x - first >= step - 1e-6:
        gaps.append([key, row, first, x])
    if last - (x + width) >= step - 1e-6:
        gaps.append([key, row, x + width, last])
    return key, row["orient"], x


def candidate_sites(centre_x, width, first, last, row, step):
    """Sites of a stretch for a group, nearest the centre first, every 2 um."""
    best = min(max(centre_x - width / 2, first), last - width)
    sites = []
    x = first
    while x <= last - width + 1e-6:
        sites.append(x)
        x += max(step, round(2.0 / step) * step)
    sites.append(last - width)
    sites = sorted(set(row["x"] + round((site - row["x"]) / step) * step for site in sites + [best]),
                   key=lambda site: abs(site - best))
    return [site for site in sites if first - 1e-6 <= site <= last - width + 1e-6]


# Pin shapes of the spare cells, from the cell LEF: master -> pin -> rects
PIN_SHAPES = {}
# Metal2 track pitch and the clearance that a Via1 landing needs from a
# released Metal2 shape (whose boxes already carry 0.1 um beyond the wire)
TRACK_PITCH = 0.48
LANDING = 0.2


def read_pin_shapes(paths, masters):
    """Metal1 rectangles of the pins that tie nets use: the inputs of the
    given masters and the tie cell's output."""
    for path in paths:
        macro = pin = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in masters else None
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1].rstrip(";") == "OUTPUT" and macro != TIE:
                    # An open output needs no access
                    pin = None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin and layer == "Metal1":
                    PIN_SHAPES.setdefault(macro, {}).setdefault(pin, []).append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] != macro:
                    pin = layer = None


def pins_reachable(metal2, row_y, x, orient, members, height):
    """Whether each signal pin of the cells, placed from x in a row with the
    given orientation, has a Metal2 track over it where a Via1 can land
    clear of the released Metal2 wiring."""
    index = int(round(row_y / height))
    boxes = [box for offset in (-1, 0, 1) for box in metal2.get(index + offset, [])]
    for name, master, width in members:
        for pin, rects in PIN_SHAPES.get(master, {}).items():
            if pin in ("VDD", "VSS"):
                continue
            reachable = False
            for rx0, ry0, rx1, ry1 in rects:
                if orient in ("FS", "S"):
                    ry0, ry1 = height - ry1, height - ry0
                track = math.ceil(round((x + rx0) / TRACK_PITCH, 6)) * TRACK_PITCH
                while track <= x + rx1 + 1e-6 and not reachable:
                    y = row_y + (ry0 + ry1) / 2
                    if not any(bx0 < track + LANDING and bx1 > track - LANDING and by0 < y + LANDING and by1 > y - LANDING
                               for bx0, by0, bx1, by1 in boxes):
                        reachable = True
                    track += TRACK_PITCH
                if reachable:
                    break
            if not reachable:
                return False
    return True


def track_share(metal2, row_y, x0, x1, height, step):
    """Share of the Metal2 tracks between x0 and x1 that no released wire
    or via uses within the row."""
    used = [(box[0], box[2]) for box in metal2.get(int(round(row_y / height)), [])]
    tracks = max(1, int(round((x1 - x0) / step)))
    taken = set()
    for a, b in used:
        if b <= x0 or a >= x1:
            continue
        for index in range(max(0, int((a - x0) / step)), min(tracks, int(math.ceil((b - x0) / step)))):
            taken.add(index)
    return 1 - len(taken) / tracks


def main():
    level, def_path, trunk_path, plan_path = sys.argv[1:5]
    layout = def_layout.Layout(def_path, sys.argv[5:])
    read_pin_shapes(sys.argv[5:], {master for kind, master, count in ISLAND} | {TIE})
    island_area = sum(layout.sizes[master][0] * layout.sizes[master][1] * count for kind, master, count in ISLAND)
    island_area += layout.sizes[TIE][0] * layout.sizes[TIE][1] * tie_count(layout)
    regions = layout.regions(level)
    die_x0, die_y0, die_x1, die_y1 = layout.die
    columns = int(math.ceil((die_x1 - die_x0) / BIN))
    rows = int(math.ceil((die_y1 - die_y0) / BIN))

    # Demand by bin and region
    demand = {name: numpy.zeros((rows, columns)) for name in RADIUS}
    for name, region in regions.items():
        cell = layout.cells[name]
        demand[region][min(rows - 1, int(cell["cy"] // BIN)), min(columns - 1, int(cell["cx"] // BIN))] += 1
    # Keep-outs: blockages, the released trunks' fences and the port
    # registers, each with a margin
    keep_outs = [[x0 - HALO_GAP, y0 - HALO_GAP, x1 + HALO_GAP, y1 + HALO_GAP] for x0, y0, x1, y1 in layout.blockages]
    with open(trunk_path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "fence":
                keep_outs.append([int(value) / layout.dbu for value in words[2:6]])
    for name in layout.port_registers():
        cell = layout.cells[name]
        keep_outs.append([cell["x"] - KEEP_OUT, cell["y"] - KEEP_OUT, cell["x"] + cell["w"] + KEEP_OUT, cell["y"] + cell["h"] + KEEP_OUT])
    # Places where the tie router failed in an earlier round
    avoid_path = os.environ.get("SPARE_AVOID", "")
    if avoid_path and os.path.exists(avoid_path):
        with open(avoid_path) as handle:
            for line in handle:
                if line.strip():
                    keep_outs.append([float(value) for value in line.split()[:4]])
    # Wires of released nets on Metal1, and their vias down to it, run over
    # the fill; a spare there would short them
    keep_outs.extend(layout.lower_wiring())
    gaps, height = free_gaps(layout, keep_outs)
    # Metal2 wiring over each row, as x ranges by row index
    metal2 = {}
    for x0, y0, x1, y1 in layout.lower_wiring("Metal2", ("Via1_", "Via2_")):
        for index in range(int(math.floor(y0 / height)), int(math.ceil(y1 / height))):
            metal2.setdefault(index, []).append((x0, y0, x1, y1))
    step = layout.rows[0]["step"]
    print(f"spare_plan: {len(keep_outs)} keep-outs, {sum(last - first for key, row, first, last in gaps) * height:.0f} um2 of free sites")
    ties = tie_count(layout)
    # Free area by bin, from the free sites outside the keep-outs
    free = numpy.zeros((rows, columns))
    for key, row, first, last in gaps:
        x = first
        while x < last - 1e-6:
            edge = min(last, (math.floor(x / BIN) + 1) * BIN)
            free[min(rows - 1, int((key + height / 2) // BIN)), min(columns - 1, int(x // BIN))] += (edge - x) * height
            x = edge

    # Stretches long enough for a spare flop, by bin
    widest = max(layout.sizes[master][0] for kind, master, count in ISLAND)
    flop_count = sum(count for kind, master, count in ISLAND if layout.sizes[master][0] == widest)
    slots = numpy.zeros((rows, columns))
    for key, row, first, last in gaps:
        slots[min(rows - 1, int((key + height / 2) // BIN)), min(columns - 1, int((first + last) / 2 // BIN))] += (last - first) // widest

    bin_y, bin_x = numpy.nonzero(demand["control"] + demand["datapath"])
    bin_points = numpy.stack([(bin_x + 0.5) * BIN, (bin_y + 0.5) * BIN], axis=1)
    need = {name: numpy.where(demand[name][bin_y, bin_x] > 0, COVER[name], 0) for name in RADIUS}

    # Candidates with room in the rows around them
    half = int(WINDOW / BIN / 2)
    candidates = []
    for cy in numpy.arange(die_y0 + STEP / 2, die_y1, STEP):
        for cx in numpy.arange(die_x0 + STEP / 2, die_x1, STEP):
            row, column = int(cy // BIN), int(cx // BIN)
            room = free[max(0, row - half):row + half, max(0, column - half):column + half].sum()
            long_stretches = slots[max(0, row - half):row + half, max(0, column - half):column + half].sum()
            if room >= ROOM * island_area and long_stretches >= ROOM * flop_count:
                candidates.append((cx, cy))
    candidates = numpy.array(candidates)
    spans = numpy.hypot(candidates[:, None, 0] - bin_points[None, :, 0], candidates[:, None, 1] - bin_points[None, :, 1])
    reach = {name: spans <= RADIUS[name] - MARGIN for name in RADIUS}

    # Cover first: take the demand bin that the fewest candidates reach,
    # and of those candidates the one that meets the most open demand
    chosen = []
    count = {name: reach[name].sum(axis=0) for name in RADIUS}
    # Bins that no candidate reaches within the radius less the margin
    # are left to the check, which measures the real distances
    unreachable = {name: int(((need[name] > 0) & (count[name] == 0)).sum()) for name in RADIUS}
    for name in RADIUS:
        need[name] = numpy.where(count[name] == 0, 0, need[name])
    while True:
        open_bins = numpy.zeros(len(bin_points), bool)
        for name in RADIUS:
            open_bins |= need[name] > 0
        if not open_bins.any():
            break
        hardness = numpy.full(len(bin_points), numpy.inf)
        for name in RADIUS:
            hardness = numpy.where(need[name] > 0, numpy.minimum(hardness, count[name]), hardness)
        if not numpy.isfinite(hardness).any():
            break
        target = int(hardness.argmin())
        options = numpy.zeros(len(candidates), bool)
        for name in RADIUS:
            if need[name][target] > 0:
                options |= reach[name][:, target]
        score = sum((reach[name] & (need[name] > 0)[None, :]).sum(axis=1) for name in RADIUS)
        score = numpy.where(options, score, -1)
        best = int(score.argmax())
        chosen.append(best)
        for name in RADIUS:
            need[name] = numpy.where(reach[name][best] & (need[name] > 0), need[name] - 1, need[name])
    unmet = {name: int((need[name] > 0).sum()) for name in RADIUS}

    # Drop islands that the others make redundant, the latest first
    required = {name: numpy.where(demand[name][bin_y, bin_x] > 0, COVER[name], 0) for name in RADIUS}
    for index in reversed(list(chosen)):
        rest = [other for other in chosen if other != index]
        if rest and all((reach[name][rest].sum(axis=0) >= numpy.minimum(required[name], reach[name][chosen].sum(axis=0))).all()
                        for name in RADIUS):
            chosen = rest
    covering = len(chosen)

    logic_cells = sum(1 for name, cell in layout.cells.items()
                      if not cell["master"].startswith("sg13g2_fill") and not layout.is_macro(name))
    island_cells = sum(count for kind, master, count in ISLAND) + tie_count(layout)
    limit = int(CAP * logic_cells // island_cells)
    if covering > limit:
        # The cap allows fewer islands than a full cover needs: place the
        # cap's islands so as to bring the farthest logic bin, by its
        # distance over its region's radius, as close as they can. Each
        # island goes to the candidate nearest the bin that is farthest
        # from the islands so far, the first to the one that reaches the
        # most cells.
        scale = numpy.where(demand["control"][bin_y, bin_x] > 0, RADIUS["control"], RADIUS["datapath"])
        cells_in = demand["control"][bin_y, bin_x] + demand["datapath"][bin_y, bin_x]
        first = int(((reach["control"] | reach["datapath"]) * cells_in[None, :]).sum(axis=1).argmax())
        chosen = [first]
        farthest = spans[first] / scale
        while len(chosen) < limit:
            target = int(farthest.argmax())
            best = int(spans[:, target].argmin())
            if best in chosen:
                break
            chosen.append(best)
            farthest = numpy.minimum(farthest, spans[best] / scale)
        print(f"spare_plan: a full cover needs {covering} islands and the cap allows {limit}; "
              f"the farthest logic bin is {farthest.max():.2f} of its radius from an island")
        covering = len(chosen)

    # Then spend what the cap leaves where most control cells lack the
    # islands of a 40-cell fix within the control radius
    fix_islands = FIX_ISLANDS
    control = demand["control"][bin_y, bin_x] > 0
    weight = demand["control"][bin_y, bin_x]
    lacking = numpy.maximum(fix_islands - reach["control"][chosen].sum(axis=0), 0) * control
    while len(chosen) < limit and lacking.any():
        score = (reach["control"] * (weight * (lacking > 0))[None, :]).sum(axis=1)
        score[chosen] = 0
        best = int(score.argmax())
        if score[best] == 0:
            break
        chosen.append(best)
        lacking = numpy.maximum(lacking - reach["control"][best], 0)
    if control.any() and len(chosen) >= fix_islands:
        centres = candidates[chosen]
        gaps_chosen = numpy.hypot(bin_points[control, None, 0] - centres[None, :, 0], bin_points[control, None, 1] - centres[None, :, 1])
        gaps_chosen.sort(axis=1)
        fix_radius = float(gaps_chosen[:, fix_islands - 1].max())
    else:
        fix_radius = float("inf")


    masters = {kind: master for kind, master, count in ISLAND}
    masters["tielo"] = TIE

    def group_cells(label, group):
        return [(f"spare_{label}_{kind}_{serial}", masters[kind], layout.sizes[masters[kind]][0]) for kind, serial in group]

    previous = os.environ.get("SPARE_PREVIOUS", "")
    failed_path = os.environ.get("SPARE_FAILED", "")
    if previous and failed_path:
        # A later round: keep every group whose tie net routed, and place
        # the others again near their island's centre, away from where
        # they failed
        failed = {line.strip() for line in open(failed_path) if line.strip()}
        islands = []
        kept_boxes = []
        redo = []
        current = None
        for line in open(previous):
            words = line.split()
            if not words:
                continue
            if words[0] == "island":
                current = [words[1], numpy.array([float(words[2]), float(words[3])]), []]
                islands.append(current)
            elif words[0] == "cell":
                current[2].append((words[1], words[2], float(words[3]), float(words[4]), words[5]))
        for label, centre, placed in islands:
            for serial, group in enumerate(GROUPS):
                names = {name for name, master, width in group_cells(label, group)}
                if f"spare_{label}_tie_{serial}" in failed:
                    placed[:] = [entry for entry in placed if entry[0] not in names]
                    redo.append((label, serial, group))
                else:
                    for name, master, x, y, orient in placed:
                        if name in names:
                            kept_boxes.append([x, y, x + layout.sizes[master][0], y + height])
        gaps, height = free_gaps(layout, keep_outs + kept_boxes)
        for label, serial, group in redo:
            island = next(entry for entry in islands if entry[0] == label)
            spot = None
            for other in numpy.argsort(numpy.hypot(*(candidates - island[1]).T)):
                trial = [list(gap) for gap in gaps]
                spot = place_island(trial, height, candidates[other], [group_cells(label, group)], step, metal2)
                if spot is not None:
                    gaps[:] = trial
                    break
            if spot is None:
                raise SystemExit(f"spare_plan: FAIL group {serial} of island {label} finds no free sites")
            island[2].extend(spot)
        print(f"spare_plan: {len(redo)} groups placed again, the others kept")
        islands = [tuple(entry) for entry in islands]
    else:
        islands = []
        order = sorted(chosen, key=lambda i: (round(candidates[i][1]), candidates[i][0]))
        for number, index in enumerate(order):
            label = f"i{number:02d}"
            masters = {kind: master for kind, master, count in ISLAND}
            masters["tielo"] = TIE
            cells = [[(f"spare_{label}_{kind}_{serial}", masters[kind], layout.sizes[masters[kind]][0])
                      for kind, serial in group] for group in GROUPS]
            # Where the rows are full, the nearest candidate with room, at most
            # MOVE um away, takes the island
            placed = None
            for other in numpy.argsort(numpy.hypot(*(candidates - candidates[index]).T)):
                if numpy.hypot(*(candidates[other] - candidates[index])) > MOVE:
                    break
                trial = [list(gap) for gap in gaps]
                placed = place_island(trial, height, candidates[other], cells, step, metal2)
                if placed is not None:
                    gaps[:] = trial
                    break
            if placed is None:
                raise SystemExit(f"spare_plan: FAIL island {label} at {candidates[index][0]:.1f} {candidates[index][1]:.1f} "
                                 f"finds no free sites within {SPREAD} um of a point within {MOVE} um")
            moved = numpy.hypot(*(candidates[other] - candidates[index]))
            if moved:
                print(f"spare_plan: island {label} moved {moved:.0f} um to free rows")
            islands.append((label, candidates[other], placed))


    with open(plan_path, "w") as handle:
        handle.write(f"# Spare islands of {level}, written by flow/spare_plan.py from {def_path}\n")
        handle.write(f"# island NAME X Y; cell NAME MASTER X Y ORIENT (um); tie NET DRIVER PIN LOAD PIN ...\n")
        for label, centre, placed in islands:
            handle.write(f"island {label} {centre[0]:.2f} {centre[1]:.2f}\n")
            for name, master, x, y, orient in placed:
                handle.write(f"cell {name} {master} {x:.2f} {y:.2f} {orient}\n")
            # Each tie drives the inputs of its group
            by_name = {entry[0]: entry for entry in placed}
            for serial, group in enumerate(GROUPS):
                tie_name = f"spare_{label}_tielo_{serial}"
                loads = []
                for kind, index in group:
                    if kind == "tielo":
                        continue
                    name = f"spare_{label}_{kind}_{index}"
                    loads.extend(f"{name} {pin}" for pin in spare_inputs(layout, by_name[name][1]))
                if not loads or len(loads) > TIE_FANOUT or tie_name not in by_name:
                    raise SystemExit(f"spare_plan: FAIL the group of {tie_name} has {len(loads)} inputs")
                handle.write(f"tie spare_{label}_tie_{serial} {tie_name} {TIE_PIN} {' '.join(loads)}\n")
    cells_total = len(islands) * island_cells
    if cells_total > CAP * logic_cells:
        raise SystemExit(f"spare_plan: FAIL {cells_total} spare cells are over {CAP:.0%} of {logic_cells}")
    print(f"spare_plan: {level} {len(chosen)} islands of {sum(count for kind, master, count in ISLAND)} spares and {ties} ties, "
          f"{cells_total} cells of {logic_cells} ({100 * cells_total / logic_cells:.2f}%), {island_area:.0f} um2 an island, {len(candidates)} candidates, "
          f"{sum(1 for r in regions.values() if r == 'control')} control and "
          f"{sum(1 for r in regions.values() if r == 'datapath')} datapath cells, "
          f"bins out of reach: {unreachable['control']} control, {unreachable['datapath']} datapath, "
          f"{covering} islands to cover, {fix_islands} islands within {fix_radius:.0f} um of every control bin, "
          f"{100 * (weight * (lacking == 0)).sum() / weight.sum():.0f}% of control cells with them within the radius")


if __name__ == "__main__":
    main()
