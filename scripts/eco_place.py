#!/usr/bin/env python3
"""Placement and cloning of an ECO's new cells."""

import argparse
import sys
from collections import defaultdict


class PlaceError(Exception):
    pass


def read_netlist(path):
    """Read the new cells, every net that meets one and the free room."""
    cells = {}
    nets = []
    bins = {}
    bin_size = None
    net = None
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if not fields[0] or fields[0].startswith("#"):
            continue
        kind = fields[0]
        if kind == "cell" and len(fields) == 5:
            cells[fields[1]] = {"master": fields[2], "kind": fields[3], "area": float(fields[4])}
        elif kind == "bins" and len(fields) == 2:
            bin_size = float(fields[1])
        elif kind == "bin" and len(fields) == 4 and bin_size:
            bins[(int(fields[1]), int(fields[2]))] = float(fields[3])
        elif kind == "net" and len(fields) == 2:
            net = {"name": fields[1], "pins": []}
            nets.append(net)
        elif kind == "pin" and len(fields) == 4 and net is not None:
            net["pins"].append(("cell", fields[1], fields[2], fields[3]))
        elif kind == "fixed" and len(fields) == 9 and net is not None:
            net["pins"].append(("fixed", float(fields[1]), float(fields[2]), fields[3], fields[4] + "\t" + fields[5],
                                (float(fields[7]), float(fields[8]))))
            if fields[6] == "macro":
                net["macro"] = True
        else:
            raise PlaceError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    for net in nets:
        for pin in net["pins"]:
            if pin[0] == "cell" and pin[1] not in cells:
                raise PlaceError(f"net {net['name']} names {pin[1]}, which is no new cell")
    if not bins:
        raise PlaceError(f"{path} gives no free room")
    return cells, nets, bins, bin_size


class Placement:
    """Quadratic placement of the new cells between the fixed pins."""

    def __init__(self, cells, nets, macro_weight=1.0):
        self.macro_weight = macro_weight
        self.cells = cells
        self.nets = nets
        self.position = {}
        self.index()

    def index(self):
        self.cell_nets = defaultdict(list)
        self.fixed = []
        for number, net in enumerate(self.nets):
            fixed = [(pin[1], pin[2]) for pin in net["pins"] if pin[0] == "fixed"]
            if fixed:
                xs = [x for x, _ in fixed]
                ys = [y for _, y in fixed]
                self.fixed.append((min(xs), max(xs), min(ys), max(ys)))
            else:
                self.fixed.append(None)
            for pin in net["pins"]:
                if pin[0] == "cell":
                    self.cell_nets[pin[1]].append(number)

    def pin_places(self, net, skip=None):
        places = []
        for pin in net["pins"]:
            if pin[0] == "fixed":
                places.append((pin[1], pin[2]))
            elif pin[1] != skip and pin[1] in self.position:
                places.append(self.position[pin[1]])
        return places

    def pull(self, name):
        """Mean of the nearest points of the boxes round each net's other pins.

        A pin inside the box of a net's other pins adds no wire, so a gate
        between a broadcast input and its one load is drawn to the load alone.
        """
        here = self.position.get(name)
        total_x = total_y = weight = 0.0
        for number in self.cell_nets[name]:
            box = self.fixed[number]
            x0, x1, y0, y1 = box if box else (None, None, None, None)
            for pin in self.nets[number]["pins"]:
                if pin[0] == "cell" and pin[1] != name and pin[1] in self.position:
                    x, y = self.position[pin[1]]
                    if x0 is None:
                        x0 = x1 = x
                        y0 = y1 = y
                    else:
                        x0, x1, y0, y1 = min(x0, x), max(x1, x), min(y0, y), max(y1, y)
            if x0 is None:
                continue
            if here is None:
                target_x, target_y = (x0 + x1) / 2, (y0 + y1) / 2
            else:
                target_x, target_y = min(max(here[0], x0), x1), min(max(here[1], y0), y1)
            share = self.macro_weight if self.nets[number].get("macro") else 1.0
            total_x += share * target_x
            total_y += share * target_y
            weight += share
        if weight == 0.0:
            return None
        return total_x / weight, total_y / weight

    def place_buffers(self):
        """Put each buffer that isolates a released net at that net's driver."""
        for name, cell in self.cells.items():
            if cell["kind"] != "isolation":
                continue
            for number in self.cell_nets[name]:
                pins = self.nets[number]["pins"]
                if any(pin[0] == "cell" and pin[1] == name and pin[3] == "OUTPUT" for pin in pins):
                    continue
                drivers = [(pin[1], pin[2]) for pin in pins if pin[0] == "fixed" and pin[3] in ("OUTPUT", "INPUT") and
                           (pin[3] == "OUTPUT") != pin[4].startswith("PORT\t")]
                if not drivers:
                    raise PlaceError(f"the net that {name} isolates has no placed driver")
                self.position[name] = drivers[0]

    def seed(self):
        """Place cells from the fixed side inwards."""
        self.place_buffers()
        left = [name for name in self.cells if name not in self.position]
        while left:
            later = []
            placed = {}
            for name in left:
                place = self.pull(name)
                if place is None:
                    later.append(name)
                else:
                    placed[name] = place
            if not placed:
                raise PlaceError(f"{len(later)} new cells meet no placed pin, such as {later[0]}")
            self.position.update(placed)
            left = later

    def neighbours(self, name):
        """Mean place of the drivers of a cell's inputs and the loads of its outputs.

        Fixed cells count by their origin, as in the partition's first change.
        """
        xs = []
        ys = []
        for number in self.cell_nets[name]:
            pins = self.nets[number]["pins"]
            drives = any(pin[0] == "cell" and pin[1] == name and pin[3] == "OUTPUT" for pin in pins)
            for pin in pins:
                if pin[0] == "cell" and (pin[1] == name or pin[1] not in self.position):
                    continue
                if drives or pin[3] == "OUTPUT":
                    x, y = pin[5] if pin[0] == "fixed" else self.position[pin[1]]
                    xs.append(x)
                    ys.append(y)
        if not xs:
            return None
        return sum(xs) / len(xs), sum(ys) / len(ys)

    def seed_mean(self, passes=20):
        """Place each cell once at the mean of its placed neighbours, from the fixed side inwards."""
        self.place_buffers()
        left = [name for name in self.cells if name not in self.position]
        for _ in range(passes):
            later = []
            for name in left:
                place = self.neighbours(name)
                if place is None:
                    later.append(name)
                else:
                    self.position[name] = place
            left = later
            if not left:
                return
        raise PlaceError(f"{len(left)} new cells meet no placed pin, such as {left[0]}")

    def solve(self, rounds):
        for _ in range(rounds):
            for name in self.cells:
                if self.cells[name]["kind"] == "isolation":
                    continue
                place = self.pull(name)
                if place is not None:
                    self.position[name] = place

    def wire_length(self):
        total = 0.0
        for net in self.nets:
            places = self.pin_places(net)
            if len(places) > 1:
                xs = [x for x, _ in places]
                ys = [y for _, y in places]
                total += max(xs) - min(xs) + max(ys) - min(ys)
        return total


def clusters(points, distance):
    """Group load places that lie within a distance of one another."""
    parent = list(range(len(points)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(points)):
        for second in range(first + 1, len(points)):
            if abs(points[first][0] - points[second][0]) + abs(points[first][1] - points[second][1]) <= distance:
                parent[root(second)] = root(first)
    groups = defaultdict(list)
    for index in range(len(points)):
        groups[root(index)].append(index)
    return list(groups.values())


def clone_gates(placement, distance, most):
    """Give each group of far loads its own copy of the gate that drives it."""
    cells = placement.cells
    drives = {}
    for number, net in enumerate(placement.nets):
        for pin in net["pins"]:
            if pin[0] == "cell" and pin[3] == "OUTPUT":
                drives.setdefault(pin[1], []).append(number)

    # Order gates from the registers' side back to the inputs
    level = {}

    def depth(name, trail=()):
        if name in level:
            return level[name]
        if name in trail:
            raise PlaceError(f"loop through {name}")
        deepest = 0
        for number in drives.get(name, []):
            for pin in placement.nets[number]["pins"]:
                if pin[0] == "cell" and pin[3] != "OUTPUT" and cells[pin[1]]["kind"] == "gate":
                    deepest = max(deepest, depth(pin[1], trail + (name,)) + 1)
        level[name] = deepest
        return deepest

    gates = [name for name in cells if cells[name]["kind"] == "gate" and len(drives.get(name, [])) == 1]
    for name in gates:
        depth(name)
    clones = []
    for name in sorted(gates, key=lambda gate: (level[gate], gate)):
        net = placement.nets[drives[name][0]]
        loads = [pin for pin in net["pins"] if pin[3] != "OUTPUT"]
        if len(loads) < 2:
            continue
        points = [(pin[1], pin[2]) if pin[0] == "fixed" else placement.position[pin[1]] for pin in loads]
        groups = clusters(points, distance)
        if len(groups) < 2:
            continue
        while len(groups) > most:
            groups.sort(key=len)
            smallest = groups.pop(0)
            centre = [sum(points[i][axis] for i in smallest) / len(smallest) for axis in (0, 1)]
            nearest = min(
                groups,
                key=lambda group: min(abs(points[i][0] - centre[0]) + abs(points[i][1] - centre[1]) for i in group),
            )
            nearest.extend(smallest)

        # Keep the group nearest the gate on the gate itself
        here = placement.position[name]
        groups.sort(key=lambda group: min(abs(points[i][0] - here[0]) + abs(points[i][1] - here[1]) for i in group))
        for copy, group in enumerate(groups[1:], 1):
            clone = f"{name}_clone{copy}"
            clone_net = {"name": f"{net['name']}_clone{copy}", "pins": []}
            clone_net["pins"].append(("cell", clone, drive_pin(net, name), "OUTPUT"))
            moved = [loads[i] for i in group]
            for pin in moved:
                net["pins"].remove(pin)
                clone_net["pins"].append(pin)
            cells[clone] = dict(cells[name])
            placement.nets.append(clone_net)
            for number in placement.cell_nets[name]:
                other = placement.nets[number]
                if other is net:
                    continue
                for pin in list(other["pins"]):
                    if pin[0] == "cell" and pin[1] == name:
                        other["pins"].append(("cell", clone, pin[2], pin[3]))
            placement.index()
            placement.position[clone] = tuple(
                sum(points[i][axis] for i in group) / len(group) for axis in (0, 1)
            )
            placement.position[clone] = placement.pull(clone)
            clones.append((name, clone, moved))
        placement.position[name] = placement.pull(name)
    return clones


def drive_pin(net, name):
    for pin in net["pins"]:
        if pin[0] == "cell" and pin[1] == name and pin[3] == "OUTPUT":
            return pin[2]
    raise PlaceError(f"{name} drives no pin of {net['name']}")


def spread(placement, bins, size, fill):
    """Move new cells out of bins whose free room they would overfill.

    Cells drawn to one load pile up on it, and the legalizer then pushes
    them far into full rows. Each bin takes new cells up to a share of the
    room that release 1.0 left in it, and the rest go to the nearest bins
    with room, kept as close to their place as the bin allows.
    """
    cells = placement.cells
    budget = {key: fill * room for key, room in bins.items()}
    members = defaultdict(list)
    for name, (x, y) in placement.position.items():
        members[(int(x // size), int(y // size))].append(name)
    moved = 0
    for key in sorted(members, key=lambda key: -sum(cells[name]["area"] for name in members[key])):
        names = members[key]
        centre = ((key[0] + 0.5) * size, (key[1] + 0.5) * size)
        names.sort(key=lambda name: abs(placement.position[name][0] - centre[0]) + abs(placement.position[name][1] - centre[1]))
        for name in names:
            area = cells[name]["area"]
            if budget.get(key, 0.0) >= area:
                budget[key] -= area
                continue
            target = nearest_room(budget, key, area)
            if target is None:
                raise PlaceError(f"no room left for {name} near bin {key}")
            budget[target] -= area
            x, y = placement.position[name]
            placement.position[name] = (
                min(max(x, target[0] * size + 0.1), (target[0] + 1) * size - 0.1),
                min(max(y, target[1] * size + 0.1), (target[1] + 1) * size - 0.1),
            )
            moved += 1
    return moved


def nearest_room(budget, key, area):
    for reach in range(1, 200):
        found = []
        for dx in range(-reach, reach + 1):
            rest = reach - abs(dx)
            for dy in {-rest, rest}:
                other = (key[0] + dx, key[1] + dy)
                if budget.get(other, 0.0) >= area:
                    found.append(other)
        if found:
            return max(found, key=lambda other: budget[other])
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rounds", type=int, default=200)
    parser.add_argument("--clone-distance", type=float, default=30.0, help="um between load groups")
    parser.add_argument("--clone-most", type=int, default=8, help="copies of one gate at most")
    parser.add_argument("--macro-weight", type=float, default=1.0, help="pull of a net that meets a macro pin")
    parser.add_argument("--mean", action="store_true", help="each cell once at its neighbours' mean, with no copies")
    parser.add_argument("--fill", type=float, default=0.5, help="share of a bin's free room that new cells may take")
    args = parser.parse_args()

    try:
        cells, nets, bins, bin_size = read_netlist(args.netlist)
        if not cells:
            raise PlaceError(f"{args.netlist} lists no new cell")
        placement = Placement(cells, nets, args.macro_weight)
        clones = []
        if args.mean:
            placement.seed_mean()
            print(f"eco place: {len(cells)} new cells at their neighbours' mean, {placement.wire_length():.0f} um of bounding boxes")
        else:
            placement.seed()
            placement.solve(args.rounds)
            print(f"eco place: {len(cells)} new cells on {len(nets)} nets, {placement.wire_length():.0f} um of bounding boxes")
            clones = clone_gates(placement, args.clone_distance, args.clone_most)
            if clones:
                placement.solve(args.rounds)
                print(
                    f"eco place: {len(clones)} copies of {len({name for name, _, _ in clones})} gates,"
                    f" {placement.wire_length():.0f} um of bounding boxes"
                )
            moved = spread(placement, bins, bin_size, args.fill)
            print(f"eco place: {moved} cells moved to bins with room, {placement.wire_length():.0f} um of bounding boxes")
    except PlaceError as error:
        print(f"eco place: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/eco_place.py: copies of gates and places of new cells in um\n")
        for name, clone, moved in clones:
            loads = "\t".join(f"{pin[1]}\t{pin[2]}" if pin[0] == "cell" else pin[4] for pin in moved)
            handle.write(f"clone\t{name}\t{clone}\t{loads}\n")
        for name in cells:
            x, y = placement.position[name]
            handle.write(f"place\t{name}\t{x:.3f}\t{y:.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
