"""Clock trunk plan on Metal4 and Metal5."""

import heapq
import sys

import numpy

# Track pitches of Metal4 (x) and Metal5 (y), in database units
PITCH_X = 480
PITCH_Y = 420

# Trunk rule: double width and double spacing on Metal4 and Metal5
TRUNK_WIDTH = 400
TRUNK_SPACING = 420
HALF = TRUNK_WIDTH // 2

# Default width and spacing on Metal2 and Metal3, with room for the wide
# rows of the spacing table
LOWER_WIDTH = 200
LOWER_SPACING = 240

# Stack pieces inside a cell: the Metal2 and Metal3 lengths meet the
# minimum area of 0.144 um2 at the default width
PAD_HALF = 280
JOG_LENGTH = 560
STUB_LENGTH = 200
STUB_ROWS = 3
CANDIDATES = 60

# Cost of passing near another net's pin, to keep its way out open
NEAR = 4
NEAR_COST = 2000

VIA1 = {"Via1_XY": (145, 105), "Via1_YY": (105, 145)}
VIA2 = "Via2_YX"
VIA3 = "Via3_XY"
VIA4 = "Via4_YX"

# Fences for the router: 10 nm wide, at the spacing of a wide wire
FENCE_GAP = 240
FENCE_WIDTH = 10

STEP_COST = (PITCH_Y, PITCH_X)
VIA_COST = 1500
MAX_EXPANSIONS = 30_000_000

ATTEMPTS = 12

M4, M5 = 0, 1
FREE, BLOCKED, SHARED = 0, -1, -2


class RouteError(Exception):
    pass


def read_input(path):
    design = {"obstacles": {}, "blocks": [], "nets": []}
    net = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "die":
                design["die"] = tuple(int(word) for word in words[1:5])
            elif kind == "dbu":
                design["dbu"] = int(words[1])
            elif kind == "obstacle":
                box = tuple(int(word) for word in words[2:6])
                design["obstacles"].setdefault(words[1], []).append(box)
            elif kind == "block":
                box = tuple(int(word) for word in words[2:6])
                design["blocks"].append((words[1], box, words[6]))
            elif kind == "net":
                net = {"name": words[1], "pins": []}
                design["nets"].append(net)
            elif kind == "pin":
                box = tuple(int(word) for word in words[5:9])
                pin = {"kind": words[1], "inst": words[2], "name": words[3], "direction": words[4],
                       "box": box, "shapes": []}
                net["pins"].append(pin)
            elif kind == "shape":
                pin["shapes"].append((words[1], tuple(int(word) for word in words[2:6])))
            else:
                raise ValueError(f"trunk plan: unparsed line: {line.strip()}")
    if "die" not in design or "dbu" not in design:
        raise ValueError("trunk plan: the input has no die or units")
    return design


class Shapes:
    """Metal2 and Metal3 rectangles, binned for spacing checks."""

    BIN = 20000

    def __init__(self):
        self.bins = {}

    def keys(self, layer, box):
        for bx in range(box[0] // self.BIN, box[2] // self.BIN + 1):
            for by in range(box[1] // self.BIN, box[3] // self.BIN + 1):
                yield (layer, bx, by)

    def add(self, layer, box, owner):
        for key in self.keys(layer, box):
            self.bins.setdefault(key, []).append((box, owner))

    def clear(self, layer, box, spacing, owner=None):
        grown = (box[0] - spacing, box[1] - spacing, box[2] + spacing, box[3] + spacing)
        for key in self.keys(layer, grown):
            for other, other_owner in self.bins.get(key, ()):
                if owner is not None and other_owner == owner:
                    continue
                if grown[0] < other[2] and other[0] < grown[2] and grown[1] < other[3] and other[1] < grown[3]:
                    return False
        return True


class Planner:
    def __init__(self, design):
        self.design = design
        x0, y0, x1, y1 = design["die"]
        self.columns = x1 // PITCH_X + 1
        self.rows = y1 // PITCH_Y + 1
        self.owner = numpy.zeros((2, self.rows, self.columns), dtype=numpy.int32)
        self.near = numpy.zeros((self.rows, self.columns), dtype=numpy.int32)
        self.lower = Shapes()
        self.mine = {}
        self.partitions = {}
        self.block_static()

    # Grid

    def column_range(self, low, high):
        first = max(0, -(-low // PITCH_X))
        last = min(self.columns - 1, high // PITCH_X)
        return first, last

    def row_range(self, low, high):
        first = max(0, -(-low // PITCH_Y))
        last = min(self.rows - 1, high // PITCH_Y)
        return first, last

    def block_box(self, layer, box, skip=None):
        # A node is blocked when a trunk wire through it would come closer
        # than the trunk spacing to the box
        margin = TRUNK_SPACING + HALF
        first_column, last_column = self.column_range(box[0] - margin + 1, box[2] + margin - 1)
        first_row, last_row = self.row_range(box[1] - margin + 1, box[3] + margin - 1)
        if first_column <= last_column and first_row <= last_row:
            self.owner[layer, first_row:last_row + 1, first_column:last_column + 1] = BLOCKED

    def block_static(self):
        for name, layer in (("Metal4", M4), ("Metal5", M5)):
            for box in self.design["obstacles"].get(name, ()):
                self.block_box(layer, box)
        for name in ("Metal2", "Metal3"):
            for box in self.design["obstacles"].get(name, ()):
                self.lower.add(name, box, "obstacle")
        for name, box, inst in self.design["blocks"]:
            if name == "Metal4":
                self.block_box(M4, box)
            elif name == "Metal5":
                self.block_box(M5, box)
            else:
                self.lower.add(name, box, inst)
            self.partitions[inst] = box
        print(f"trunk plan: grid {self.columns} x {self.rows}, "
              f"{int((self.owner[M4] == BLOCKED).sum())} Metal4 and {int((self.owner[M5] == BLOCKED).sum())} "
              "Metal5 nodes blocked")

    def usable(self, layer, row, column, net):
        value = self.owner[layer, row, column]
        return value == FREE or value == net

    def take(self, layer, row, column, net):
        # Claim the node and its neighbours on the layer, so that no other
        # net comes within the trunk spacing
        for drow in (-1, 0, 1):
            for dcolumn in (-1, 0, 1):
                r, c = row + drow, column + dcolumn
                if 0 <= r < self.rows and 0 <= c < self.columns:
                    value = self.owner[layer, r, c]
                    if value == FREE:
                        self.owner[layer, r, c] = net
                    elif value > 0 and value != net:
                        self.owner[layer, r, c] = SHARED

    # Pin access

    def cell_accesses(self, pin, net):
        accesses = []
        for layer, rect in pin["shapes"]:
            if layer != "Metal1":
                continue
            for via, (half_x, half_y) in VIA1.items():
                low_x, high_x = rect[0] + half_x, rect[2] - half_x
                low_y, high_y = rect[1] + half_y, rect[3] - half_y
                if low_x > high_x or low_y > high_y:
                    continue
                points = set()
                for fx, fy in ((0.5, 0.5), (0.0, 0.0), (1.0, 1.0)):
                    x = -(-int(low_x + fx * (high_x - low_x)) // 5) * 5
                    y = -(-int(low_y + fy * (high_y - low_y)) // 5) * 5
                    if x <= high_x and y <= high_y:
                        points.add((x, y))
                for x, y in sorted(points):
                    accesses.extend(self.cell_access(pin, net, via, x, y))
        return accesses

    def cell_access(self, pin, net, via, via_x, via_y):
        left, bottom, right, top = pin["box"]
        if not (bottom + PAD_HALF + 100 <= via_y <= top - PAD_HALF - 100):
            return
        pad = (via_x - LOWER_WIDTH // 2, via_y - PAD_HALF - LOWER_WIDTH // 2,
               via_x + LOWER_WIDTH // 2, via_y + PAD_HALF + LOWER_WIDTH // 2)
        if not self.lower.clear("Metal2", pad, LOWER_SPACING):
            return
        first, last = self.column_range(left + 300, right - 300)
        nearest = round(via_y / PITCH_Y)
        for column in range(first, last + 1):
            stack_x = column * PITCH_X
            if abs(stack_x - via_x) > 3 * PITCH_X:
                continue
            low, high = min(via_x, stack_x), max(via_x, stack_x)
            if high - low < JOG_LENGTH:
                extra = JOG_LENGTH - (high - low)
                low -= extra // 2
                high += extra - extra // 2
                low, high = low // 5 * 5, -(-high // 5) * 5
            if low < left or high > right:
                continue
            jog = (low - LOWER_WIDTH // 2, via_y - LOWER_WIDTH // 2, high + LOWER_WIDTH // 2, via_y + LOWER_WIDTH // 2)
            if not self.lower.clear("Metal3", jog, LOWER_SPACING):
                continue
            for row in range(nearest - STUB_ROWS, nearest + STUB_ROWS + 1):
                if not (0 <= row < self.rows):
                    continue
                node_y = row * PITCH_Y
                stub_low, stub_high = min(via_y, node_y), max(via_y, node_y)
                if stub_high - stub_low < STUB_LENGTH:
                    stub_high = stub_low + STUB_LENGTH
                stub_rows = range(stub_low // PITCH_Y, min(self.rows - 1, -(-stub_high // PITCH_Y)) + 1)
                if any(self.owner[M4, r, column] == BLOCKED for r in stub_rows) or self.owner[M5, row, column] == BLOCKED:
                    continue
                wires = [("Metal2", via_x, via_y - PAD_HALF, via_x, via_y + PAD_HALF, LOWER_WIDTH),
                         ("Metal3", low, via_y, high, via_y, LOWER_WIDTH),
                         ("Metal4", stack_x, stub_low, stack_x, stub_high, TRUNK_WIDTH)]
                vias = [(via, via_x, via_y), (VIA2, via_x, via_y), (VIA3, stack_x, via_y), (VIA4, stack_x, node_y)]
                cost = abs(stack_x - via_x) + abs(via_y - node_y)
                yield {"node": (M5, row, column), "wires": wires, "vias": vias,
                       "lower": [("Metal2", pad), ("Metal3", jog)],
                       "stub": [(M4, r, column) for r in stub_rows], "span": [], "cost": cost}

    def edge_accesses(self, pin, net, outline):
        # Ports and partition pins: leave the pin straight outward on its own
        # layer, Metal4 up or down and Metal5 left or right. The piece next to
        # the pin lies within the outline's own clearance, which is not
        # checked for a partition's pin.
        margin = TRUNK_SPACING + HALF
        accesses = []
        for layer, rect in pin["shapes"]:
            center_x, center_y = (rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2
            if layer == "Metal4":
                if center_x % PITCH_X:
                    raise ValueError(f"trunk plan: {pin['inst']}/{pin['name']} is off the Metal4 tracks")
                column = center_x // PITCH_X
                at_bottom = rect[1] <= outline[1]
                outward = (1 if at_bottom else -1) if pin["kind"] == "port" else (-1 if at_bottom else 1)
                edge = rect[3] if outward > 0 else rect[1]
                for step in range(1, 12):
                    node_y = (edge // PITCH_Y + step) * PITCH_Y if outward > 0 else (-(-edge // PITCH_Y) - step) * PITCH_Y
                    row = node_y // PITCH_Y
                    if not (0 <= row < self.rows):
                        break
                    rows = range(min(row, edge // PITCH_Y), max(row, edge // PITCH_Y) + 1)
                    if pin["kind"] == "port":
                        checked = list(rows)
                    else:
                        checked = [r for r in rows if r * PITCH_Y < outline[1] - margin or r * PITCH_Y > outline[3] + margin]
                    if row not in checked:
                        continue
                    if any(self.owner[M4, r, column] == BLOCKED for r in checked) \
                            or self.owner[M5, row, column] == BLOCKED:
                        continue
                    wires = [("Metal4", center_x, center_y, center_x, node_y, TRUNK_WIDTH)]
                    accesses.append({"node": (M5, row, column), "wires": wires, "vias": [(VIA4, center_x, node_y)],
                                     "lower": [], "stub": [(M4, r, column) for r in checked], "span": [],
                                     "cost": step * PITCH_Y})
            elif layer == "Metal5":
                if center_y % PITCH_Y:
                    raise ValueError(f"trunk plan: {pin['inst']}/{pin['name']} is off the Metal5 tracks")
                row = center_y // PITCH_Y
                at_left = rect[0] <= outline[0]
                outward = (1 if at_left else -1) if pin["kind"] == "port" else (-1 if at_left else 1)
                edge = rect[2] if outward > 0 else rect[0]
                for step in range(1, 10):
                    column = edge // PITCH_X + step if outward > 0 else -(-edge // PITCH_X) - step
                    if not (0 <= column < self.columns):
                        break
                    span = range(min(column, center_x // PITCH_X), max(column, center_x // PITCH_X) + 1)
                    if any(self.owner[M5, row, c] == BLOCKED for c in span):
                        continue
                    wires = [("Metal5", center_x, center_y, column * PITCH_X, center_y, TRUNK_WIDTH)]
                    accesses.append({"node": (M5, row, column), "wires": wires, "vias": [], "lower": [],
                                     "stub": [], "span": [(M5, row, c) for c in span], "cost": step * PITCH_X})
            else:
                raise ValueError(f"trunk plan: {pin['inst']}/{pin['name']} has a pin on {layer}")
        return accesses

    def accesses(self, pin, net):
        if pin["kind"] == "cell":
            found = self.cell_accesses(pin, net)
        elif pin["kind"] == "port":
            found = self.edge_accesses(pin, net, self.design["die"])
        else:
            found = self.edge_accesses(pin, net, pin["box"])
        best = {}
        for access in found:
            node = access["node"]
            if node not in best or access["cost"] < best[node]["cost"]:
                best[node] = access
        return sorted(best.values(), key=lambda access: (access["cost"], access["node"]))[:CANDIDATES]

    def valid(self, access, net):
        # Check a candidate against what is taken by now
        mine = self.own(net)
        for node in access["stub"]:
            if self.owner[node] not in (FREE, net) or self.beside(mine, *node):
                return False
        for node in access["span"] + [access["node"]]:
            if not self.usable(*node, net) or self.beside(mine, *node):
                return False
        _, row, column = access["node"]
        exits = 0
        for side in (-1, 1):
            ahead = [(M5, row, column + side * step) for step in (1, 2)]
            if all(0 <= node[2] < self.columns and self.usable(*node, net) and not self.beside(mine, *node)
                   for node in ahead):
                exits += 1
        if not exits:
            return False
        return all(self.lower.clear(layer, box, LOWER_SPACING) for layer, box in access["lower"])

    def own(self, net):
        return self.mine.setdefault(net, (set(), set()))

    def commit_access(self, access, net, plan):
        for layer, box in access["lower"]:
            self.lower.add(layer, box, net)
        for node in access["stub"]:
            self.take(*node, net)
            self.own(net)[M4].add(node[1:])
        for node in access["stub"]:
            self.owner[node] = BLOCKED
        for node in access["span"] + [access["node"]]:
            self.take(*node, net)
            self.own(net)[M5].add(node[1:])
        _, row, column = access["node"]
        for side in (-1, 1):
            if 0 <= column + side < self.columns and self.usable(M5, row, column + side, net):
                self.take(M5, row, column + side, net)
        first_row, last_row = max(0, row - NEAR), min(self.rows, row + NEAR + 1)
        first_column, last_column = max(0, column - NEAR), min(self.columns, column + NEAR + 1)
        near = self.near[first_row:last_row, first_column:last_column]
        near[(near != FREE) & (near != net)] = SHARED
        near[near == FREE] = net
        plan["wires"].extend(access["wires"])
        plan["vias"].extend(access["vias"])

    # Search

    def search(self, sources, targets, net):
        # Sources and targets map a node to its cost of access. A state also
        # counts the steps since the last via, up to two: a run of one step
        # between two vias, or before a pin, would leave two shapes of the
        # net on neighbouring tracks.
        rows, columns = self.rows, self.columns
        low_column = min(node[2] for node in targets)
        high_column = max(node[2] for node in targets)
        low_row = min(node[1] for node in targets)
        high_row = max(node[1] for node in targets)

        def estimate(row, column):
            dx = max(low_column - column, 0, column - high_column) * PITCH_X
            dy = max(low_row - row, 0, row - high_row) * PITCH_Y
            return dx + dy

        best = {}
        parent = {}
        heap = []
        for node, cost in sources.items():
            state = node + (2,)
            best[state] = cost
            parent[state] = None
            heapq.heappush(heap, (cost + estimate(node[1], node[2]), cost, state))
        owner = self.owner
        near = self.near
        mine = self.own(net)
        expansions = 0
        while heap:
            _, cost, state = heapq.heappop(heap)
            if cost > best.get(state, 1 << 62):
                continue
            layer, row, column, run = state
            node = (layer, row, column)
            if node in targets and run == 2:
                path = []
                while state is not None:
                    path.append(state[:3])
                    state = parent[state]
                return path[::-1], cost + targets[node]
            expansions += 1
            if expansions > MAX_EXPANSIONS:
                return None, expansions
            if layer == M4:
                moves = [(M4, row - 1, column), (M4, row + 1, column)]
            else:
                moves = [(M5, row, column - 1), (M5, row, column + 1)]
            if run == 2:
                moves.append((1 - layer, row, column))
            back = parent[state]
            for move in moves:
                if back is not None and move == back[:3]:
                    continue
                next_layer, next_row, next_column = move
                if not (0 <= next_row < rows and 0 <= next_column < columns):
                    continue
                value = owner[next_layer, next_row, next_column]
                if value != FREE and value != net:
                    continue
                if value == net and self.beside(mine, next_layer, next_row, next_column):
                    continue
                if next_layer != layer:
                    step = VIA_COST
                    next_run = 0
                else:
                    step = STEP_COST[layer]
                    next_run = min(run + 1, 2)
                claim = near[next_row, next_column]
                if claim != FREE and claim != net:
                    step += NEAR_COST
                next_cost = cost + step
                next_state = move + (next_run,)
                if next_cost < best.get(next_state, 1 << 62):
                    best[next_state] = next_cost
                    parent[next_state] = state
                    heapq.heappush(heap, (next_cost + estimate(next_row, next_column), next_cost, next_state))
        return None, expansions

    @staticmethod
    def beside(mine, layer, row, column):
        # Shapes of one net on neighbouring tracks would stand closer than
        # the spacing without touching
        shapes = mine[layer]
        if layer == M4:
            return any((row + drow, column + dcolumn) in shapes for drow in (-1, 0, 1) for dcolumn in (-1, 1))
        return any((row + drow, column + dcolumn) in shapes for drow in (-1, 1) for dcolumn in (-1, 0, 1))

    def assign_accesses(self, nets):
        # Give every pin its way up before any trunk is routed, pins with
        # the fewest choices first, so that no trunk closes a pin off. A pin
        # that its neighbours' ways close off goes first in the next attempt.
        pending = []
        for net_id, net in nets:
            for index, pin in enumerate(net["pins"]):
                pending.append((self.accesses(pin, net_id), net_id, index, pin, net))
        state = self.snapshot()
        lower = {key: list(shapes) for key, shapes in self.lower.bins.items()}
        near = self.near.copy()
        first = []
        for attempt in range(1, ATTEMPTS + 1):
            self.restore(state)
            self.lower.bins = {key: list(shapes) for key, shapes in lower.items()}
            self.near = near.copy()
            plans = {net_id: {"wires": [], "vias": [], "nodes": {}} for net_id, _ in nets}
            rank = {pin: len(first) - position for position, pin in enumerate(first)}
            order = sorted(pending, key=lambda item: (rank.get((item[1], item[2]), len(first) + 1), len(item[0]),
                                                      item[1], item[2]))
            failed = None
            for candidates, net_id, index, pin, net in order:
                access = next((access for access in candidates if self.valid(access, net_id)), None)
                if access is None:
                    failed = (net_id, index)
                    print(f"trunk plan: access attempt {attempt}: no way up from {pin['inst']}/{pin['name']} "
                          f"on {net['name']} among {len(candidates)} candidates")
                    break
                self.commit_access(access, net_id, plans[net_id])
                plans[net_id]["nodes"][index] = access["node"]
            if failed is None:
                return plans
            if failed in first:
                first.remove(failed)
            first.append(failed)
        raise ValueError(f"trunk plan: no order of the pins gives each its way up after {ATTEMPTS} attempts")

    def snapshot(self):
        return self.owner.copy(), {net: (set(shapes[0]), set(shapes[1])) for net, shapes in self.mine.items()}

    def restore(self, state):
        self.owner = state[0].copy()
        self.mine = {net: (set(shapes[0]), set(shapes[1])) for net, shapes in state[1].items()}

    def route_net(self, net_id, net, plan):
        pins = net["pins"]
        drivers = [index for index, pin in enumerate(pins)
                   if pin["direction"] == "output" or (pin["kind"] == "port" and pin["direction"] == "input")]
        loads = [index for index in range(len(pins)) if index not in drivers]
        if len(drivers) != 1 or not loads:
            raise ValueError(f"trunk plan: {net['name']} has {len(drivers)} drivers and {len(loads)} loads")
        start = plan["nodes"][drivers[0]]
        tree = {start}
        remaining = {index: plan["nodes"][index] for index in loads}
        while remaining:
            # Reach the load nearest to the tree next
            index = min(remaining, key=lambda index: min(
                abs(remaining[index][1] - node[1]) * PITCH_Y + abs(remaining[index][2] - node[2]) * PITCH_X
                for node in tree))
            goal = remaining.pop(index)
            if goal in tree:
                continue
            path, cost = self.search({node: 0 for node in tree}, {goal: 0}, net_id)
            if path is None:
                pin = pins[index]
                raise RouteError(f"{net['name']} finds no way to {pin['inst']}/{pin['name']} "
                                 f"after {cost} steps")
            for node in path:
                self.take(*node, net_id)
                self.own(net_id)[node[0]].add(node[1:])
                tree.add(node)
            self.add_path(path, plan)
        return plan

    def add_path(self, path, plan):
        # Straight runs become wires, layer changes become vias
        run = [path[0]]
        for node in path[1:]:
            if node[0] != run[-1][0]:
                self.add_run(run, plan)
                plan["vias"].append((VIA4, node[2] * PITCH_X, node[1] * PITCH_Y))
                run = [node]
            else:
                run.append(node)
        self.add_run(run, plan)

    def add_run(self, run, plan):
        if len(run) < 2:
            return
        first, last = run[0], run[-1]
        layer = "Metal4" if first[0] == M4 else "Metal5"
        plan["wires"].append((layer, first[2] * PITCH_X, first[1] * PITCH_Y, last[2] * PITCH_X,
                              last[1] * PITCH_Y, TRUNK_WIDTH))


def fences(design, plans):
    # Thin blockages one wide-wire spacing outside each trunk wire, so that
    # the router keeps its wires the trunk spacing away. Their pieces that
    # would come within that spacing of any trunk or obstacle are cut out.
    trunks = {"Metal4": [], "Metal5": []}
    for plan in plans:
        for layer, x0, y0, x1, y1, width in plan["wires"]:
            if layer in trunks:
                half = width // 2
                trunks[layer].append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    result = []
    for layer, rects in trunks.items():
        blockers = Shapes()
        for rect in rects + design["obstacles"].get(layer, []):
            blockers.add(layer, rect, None)
        for name, box, _ in design["blocks"]:
            if name == layer:
                blockers.add(layer, box, None)
        for net in design["nets"]:
            for pin in net["pins"]:
                if pin["kind"] != "cell":
                    for shape_layer, box in pin["shapes"]:
                        if shape_layer == layer:
                            blockers.add(layer, box, None)
        for x0, y0, x1, y1 in rects:
            near, far = FENCE_GAP, FENCE_GAP + FENCE_WIDTH
            sides = [(x0 - far, y0 - far, x0 - near, y1 + far), (x1 + near, y0 - far, x1 + far, y1 + far),
                     (x0 - far, y0 - far, x1 + far, y0 - near), (x0 - far, y1 + near, x1 + far, y1 + far)]
            for fence in sides:
                upright = fence[2] - fence[0] < fence[3] - fence[1]
                low, high = (fence[1], fence[3]) if upright else (fence[0], fence[2])
                pieces = [(low, high)]
                grown = (fence[0] - FENCE_GAP, fence[1] - FENCE_GAP, fence[2] + FENCE_GAP, fence[3] + FENCE_GAP)
                for key in blockers.keys(layer, grown):
                    for other, _ in blockers.bins.get(key, ()):
                        if not (other[0] - FENCE_GAP < fence[2] and fence[0] < other[2] + FENCE_GAP
                                and other[1] - FENCE_GAP < fence[3] and fence[1] < other[3] + FENCE_GAP):
                            continue
                        cut_low = (other[1] if upright else other[0]) - FENCE_GAP
                        cut_high = (other[3] if upright else other[2]) + FENCE_GAP
                        pieces = [part for start, end in pieces
                                  for part in ((start, min(end, cut_low)), (max(start, cut_high), end)) if part[1] > part[0]]
                for start, end in pieces:
                    if end - start >= FENCE_WIDTH:
                        if upright:
                            result.append((layer, fence[0], start, fence[2], end))
                        else:
                            result.append((layer, start, fence[1], end, fence[3]))
    return sorted(set(result))


def main():
    design = read_input(sys.argv[1])
    planner = Planner(design)
    # Plan the longest nets first, while the die is still open
    def span(net):
        boxes = [pin["shapes"][0][1] if pin["kind"] == "port" else pin["box"] for pin in net["pins"]]
        return (max(box[2] for box in boxes) - min(box[0] for box in boxes)
                + max(box[3] for box in boxes) - min(box[1] for box in boxes))

    nets = sorted(design["nets"], key=lambda net: (-span(net), net["name"]))
    lengths = {"Metal4": 0, "Metal5": 0}
    numbered = list(enumerate(nets, start=1))
    plans = planner.assign_accesses(numbered)
    print(f"trunk plan: {sum(len(plan['nodes']) for plan in plans.values())} pins have their way up")

    # Route in order, and where a net finds no way, start again with it first
    state = planner.snapshot()
    order = [net_id for net_id, _ in numbered]
    for attempt in range(1, ATTEMPTS + 1):
        planner.restore(state)
        routed = {}
        failed = None
        for net_id in order:
            net = nets[net_id - 1]
            plan = {"wires": list(plans[net_id]["wires"]), "vias": list(plans[net_id]["vias"]),
                    "nodes": plans[net_id]["nodes"]}
            try:
                routed[net_id] = planner.route_net(net_id, net, plan)
            except RouteError as error:
                print(f"trunk plan: attempt {attempt}: {error}")
                failed = net_id
                break
        if failed is None:
            break
        order.remove(failed)
        order.insert(0, failed)
    else:
        raise ValueError(f"trunk plan: no order of the nets routes them all after {ATTEMPTS} attempts")
    print(f"trunk plan: all nets routed at attempt {attempt}")

    with open(sys.argv[2], "w") as handle:
        for net_id, net in numbered:
            plan = routed[net_id]
            handle.write(f"net {net['name']}\n")
            for layer, x0, y0, x1, y1, width in plan["wires"]:
                handle.write(f"wire {layer} {x0} {y0} {x1} {y1} {width}\n")
                if layer in lengths:
                    lengths[layer] += abs(x1 - x0) + abs(y1 - y0)
            for via, x, y in plan["vias"]:
                handle.write(f"via {via} {x} {y}\n")
        fenced = fences(design, routed.values())
        handle.write("fences\n")
        for layer, x0, y0, x1, y1 in fenced:
            handle.write(f"fence {layer} {x0} {y0} {x1} {y1}\n")
    dbu = design["dbu"]
    print(f"trunk plan: {len(fenced)} fences beside the trunks")
    print(f"trunk plan: {len(nets)} nets, Metal4 {lengths['Metal4'] / dbu:.1f} um, "
          f"Metal5 {lengths['Metal5'] / dbu:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
