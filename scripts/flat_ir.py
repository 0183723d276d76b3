#!/usr/bin/env python3
"""Flat static IR drop of the cluster."""

import argparse
import csv
import os
import re
import struct
import sys
import zlib
from pathlib import Path

# Keep the solver on one core
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

SUPPLY_V = 0.63
VIRUS_FACTOR = 1.25
LIMIT_PCT = 3.0
MACRO_W = 3e-3
NETS = ("VDD", "VSS")
PARTITIONS = ("u_chan0", "u_chan1", "u_chan2", "u_chan3")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+$")

# Sheet resistance in ohm per square
# M1 to M7 are the platform's wire values (kohm per um of a minimum-width
# wire) times the minimum width. The technology LEF gives M8 and M9 no
# resistance, so they take the extraction rules' 8.4e-3 and 8.9e-3 kohm/um.
SHEET_OHM = {1: 70.4175 * 0.018, 2: 46.2311 * 0.018, 3: 36.3251 * 0.018, 4: 20.3083 * 0.024,
             5: 19.3005 * 0.024, 6: 11.8619 * 0.032, 7: 12.5311 * 0.032, 8: 8.4 * 0.040, 9: 8.9 * 0.040}

# Resistance of one cut, by lower metal, from the platform's via values
CUT_OHM = {1: 17.2, 2: 17.2, 3: 17.2, 4: 11.8, 5: 11.8, 6: 8.2, 7: 8.2, 8: 6.3}


class CheckError(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: section {name} is missing")
    return match.group(1)


def read_via_cuts(text, path):
    cuts = {}
    for entry in section(text, "VIAS", path).split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
        if rowcol:
            cuts[name] = int(rowcol.group(1)) * int(rowcol.group(2))
        else:
            cuts[name] = max(1, len(re.findall(r"\+ RECT V\d", entry)))
    return cuts


class Level:
    """Supply wires, vias and components of one DEF, in its own units."""

    def __init__(self, path):
        if not path.is_file():
            raise CheckError(f"DEF {path} is missing")
        print(f"reading {path}")
        text = path.read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not units or not die:
            raise CheckError(f"{path}: UNITS or DIEAREA is missing")
        self.scale = int(units.group(1))
        self.die = [int(v) for v in die.groups()]
        cuts = read_via_cuts(text, path)

        # Supply wires and vias
        self.wires = []
        self.vias = []
        self.rail_width = {}
        special = section(text, "SPECIALNETS", path)
        for block in re.split(r"^\s*- ", special, flags=re.M)[1:]:
            net = block.split()[0]
            if net not in NETS:
                continue
            for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
                words = statement.replace("(", " ( ").replace(")", " ) ").split()
                layer = int(words[0][1:]) if re.fullmatch(r"M\d", words[0]) else None
                if layer is None:
                    raise CheckError(f"{path}: unparsed supply statement: {statement.strip()[:80]}")
                width = int(words[1])
                shape = words[words.index("SHAPE") + 1] if "SHAPE" in words else ""
                points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", " ".join(words))
                tail = words[-1] if words[-1] != ")" else None
                if shape == "DRCFILL":
                    continue
                if tail is not None and len(points) == 1:
                    x, y = int(points[0][0]), int(points[0][1])
                    if layer == 1:
                        continue
                    if tail not in cuts:
                        raise CheckError(f"{path}: via {tail} is not in the VIAS section")
                    self.vias.append((net, layer, x, y, CUT_OHM[layer] / cuts[tail]))
                elif len(points) == 2:
                    x1, y1 = int(points[0][0]), int(points[0][1])
                    x2 = x1 if points[1][0] == "*" else int(points[1][0])
                    y2 = y1 if points[1][1] == "*" else int(points[1][1])
                    if shape == "FOLLOWPIN":
                        self.rail_width[layer] = width
                    if layer == 1:
                        continue
                    self.wires.append((net, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), width, shape))
                else:
                    raise CheckError(f"{path}: unparsed supply statement: {statement.strip()[:80]}")
        if not self.wires or not self.vias:
            raise CheckError(f"{path}: no supply wires or vias")
        if 1 not in self.rail_width or 2 not in self.rail_width:
            raise CheckError(f"{path}: M1 and M2 rails not found")

        # Placed components
        self.components = []
        for entry in section(text, "COMPONENTS", path).split(";"):
            entry = " ".join(entry.split())
            if not entry.startswith("- "):
                continue
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if not match:
                raise CheckError(f"{path}: unparsed component: {entry[:80]}")
            name, master, x, y, orient = match.groups()
            self.components.append((name.replace("\\", ""), master, int(x), int(y), orient))


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not path.is_file():
            raise CheckError(f"LEF {path} is missing")
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def read_power(path):
    if not path.is_file():
        raise CheckError(f"instance power {path} is missing")
    power = {}
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        if not reader.fieldnames or "total_w" not in reader.fieldnames:
            raise CheckError(f"{path}: no total_w column")
        for row in reader:
            try:
                power[row["instance"]] = (row["cell"], float(row["total_w"]))
            except (KeyError, ValueError):
                raise CheckError(f"{path}: unparsed line {row}")
    return power


class Grid:
    """Resistive network of one supply net, in top coordinates (DEF units)."""

    def __init__(self, net):
        self.net = net
        self.index = {}
        self.edges = []
        self.owner = []

    def node(self, layer, x, y, owner):
        key = (layer, x, y)
        if key not in self.index:
            self.index[key] = len(self.index)
            self.owner.append(owner)
        return self.index[key]


def mover(origin, flip_height):
    def move(x, y):
        return (origin[0] + x, origin[1] + (flip_height - y if flip_height else y))
    return move


def add_vias(level, grid, move, owner, points):
    for net, layer, x, y, ohm in level.vias:
        if net != grid.net:
            continue
        x, y = move(x, y)
        lower = grid.node(layer, x, y, owner)
        upper = grid.node(layer + 1, x, y, owner)
        grid.edges.append((lower, upper, 1.0 / ohm))
        points.setdefault(layer, []).append((x, y))
        points.setdefault(layer + 1, []).append((x, y))


def add_wires(level, grid, move, owner, rail_sheet, arrays):
    # Split each wire at the via points of every level that lie on it
    for net, layer, left, bottom, right, top, width, shape in level.wires:
        if net != grid.net:
            continue
        (x1, y1), (x2, y2) = move(left, bottom), move(right, top)
        left, right, bottom, top = min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)
        horizontal = (right - left) >= (top - bottom)
        half = width // 2
        on = arrays.get(layer, np.zeros((0, 2), dtype=np.int64))
        if horizontal:
            line = (bottom + top) // 2
            mask = (np.abs(on[:, 1] - line) <= half) & (on[:, 0] >= left) & (on[:, 0] <= right)
            stops = sorted({(int(x), int(y)) for x, y in on[mask]} | {(left, line), (right, line)}, key=lambda p: p[0])
        else:
            line = (left + right) // 2
            mask = (np.abs(on[:, 0] - line) <= half) & (on[:, 1] >= bottom) & (on[:, 1] <= top)
            stops = sorted({(int(x), int(y)) for x, y in on[mask]} | {(line, bottom), (line, top)}, key=lambda p: p[1])
        conductance_per_length = rail_sheet if shape == "FOLLOWPIN" else width / SHEET_OHM[layer]
        nodes = [grid.node(layer, x, y, owner) for x, y in stops]
        for (a, pa), (b, pb) in zip(zip(nodes, stops), zip(nodes[1:], stops[1:])):
            length = abs(pb[0] - pa[0]) + abs(pb[1] - pa[1])
            if a != b:
                grid.edges.append((a, b, conductance_per_length / max(length, 1)))


def solve(count, edges, fixed, load, tolerance=1e-10, iterations=20000):
    """Drop at every node: conductance matrix solved by Jacobi-preconditioned conjugate gradients."""
    a = np.array([e[0] for e in edges], dtype=np.int64)
    b = np.array([e[1] for e in edges], dtype=np.int64)
    g = np.array([e[2] for e in edges], dtype=float)
    free = np.ones(count, dtype=bool)
    free[fixed] = False
    diagonal = np.bincount(a, g, count) + np.bincount(b, g, count)
    keep = free[a] & free[b]
    a_free, b_free, g_free = a[keep], b[keep], g[keep]

    def multiply(vector):
        result = diagonal * vector
        result -= np.bincount(a_free, g_free * vector[b_free], count)
        result -= np.bincount(b_free, g_free * vector[a_free], count)
        result[~free] = 0.0
        return result

    inverse = np.where(free & (diagonal > 0), 1.0 / np.maximum(diagonal, 1e-30), 0.0)
    drop = np.zeros(count)
    residual = np.where(free, load, 0.0)
    target = np.linalg.norm(residual) * tolerance
    step = inverse * residual
    direction = step.copy()
    product = residual @ step
    for iteration in range(iterations):
        applied = multiply(direction)
        alpha = product / (direction @ applied)
        drop += alpha * direction
        residual -= alpha * applied
        if np.linalg.norm(residual) <= target:
            return drop, iteration + 1
        step = inverse * residual
        next_product = residual @ step
        direction = step + (next_product / product) * direction
        product = next_product
    raise CheckError(f"the solver did not converge in {iterations} iterations")


def connected_to(count, edges, fixed):
    parent = np.arange(count)

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for a, b, _g in edges:
        ra, rb = find(a), find(b)
        if ra != rb:
            parent[ra] = rb
    roots = {find(i) for i in fixed}
    return np.array([find(i) in roots for i in range(count)])


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(values, top):
    # Map zero drop to blue, half the limit to green and the limit to red
    t = np.clip(values / top, 0.0, 1.0)
    red = np.clip(2.0 * t - 0.5, 0, 1) * 255
    green = np.clip(1.5 - np.abs(4.0 * t - 2.0), 0, 1) * 255
    blue = np.clip(1.5 - 2.0 * t, 0, 1) * 255
    return np.stack([red, green, blue], axis=-1).astype(np.uint8)


def draw_map(path, die, rails, limit_volts, scale, pixel_um=0.5):
    """Drop along the rails, one pixel row for each nearest rail, white where no rail lies."""
    width = int(die[2] / scale / pixel_um) + 1
    height = int(die[3] / scale / pixel_um) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    ys = np.array(sorted(rails))
    for row in range(height):
        y = (height - 1 - row) * pixel_um * scale
        nearest = ys[np.argmin(np.abs(ys - y))]
        if abs(nearest - y) > pixel_um * scale:
            continue
        xs, drops = rails[nearest]
        columns = np.arange(width) * pixel_um * scale
        inside = (columns >= xs[0]) & (columns <= xs[-1])
        values = np.interp(columns, xs, drops)
        image[row, inside] = colour(values[inside], limit_volts)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", default="build", help="folder with frl_chan/ and frl_cluster/")
    parser.add_argument("--partition-power", default="build/signoff/frl_chan/power/instances.tsv",
                        help="instance power of the partition from the workload")
    parser.add_argument("--top-power", default=None, help="instance power of the top from the workload, if any")
    parser.add_argument("--bumps", default="flow/frl_cluster.bumps.csv")
    parser.add_argument("--maps", default="/tmp/flat_ir", help="folder for the drop maps")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    arguments = parser.parse_args()
    build = Path(arguments.build)
    maps = Path(arguments.maps)
    estimate = []

    try:
        partition = Level(build / "frl_chan" / "final.def")
        top = Level(build / "frl_cluster" / "final.def")
        if partition.scale != top.scale:
            raise CheckError("the two DEFs have different units")
        scale = top.scale
        lefs = [Path(arguments.platform) / "lef" / name for name in
                ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "fakeram_256x64.lef", "fakeram_256x128.lef")] + [build / "frl_chan" / "frl_chan.lef"]
        sizes = read_lef_sizes(lefs)
        if "frl_chan" not in sizes:
            raise CheckError("no size for frl_chan in its LEF")
        partition_height = int(round(sizes["frl_chan"][1] * scale))

        # Read the bump pads
        bumps_path = Path(arguments.bumps)
        if not bumps_path.is_file():
            raise CheckError(f"bump file {bumps_path} is missing")
        lines = [line for line in bumps_path.read_text().splitlines() if not line.startswith("#")]
        pads = []
        for row in csv.DictReader(lines):
            try:
                pads.append((row["net"], float(row["x_um"]) * scale, float(row["y_um"]) * scale, float(row["size_um"]) * scale))
            except (KeyError, ValueError):
                raise CheckError(f"{bumps_path}: unparsed line {row}")
        if not pads or {net for net, *_ in pads} != set(NETS):
            raise CheckError(f"{bumps_path}: no pads for both rails")

        # Take instance power of the partition from the workload
        partition_power = read_power(Path(arguments.partition_power))
        print(f"read workload power of {len(partition_power)} partition instances from {arguments.partition_power}")
        by_master = {}
        for cell, watts in partition_power.values():
            by_master.setdefault(cell, []).append(watts)
        master_mean = {cell: float(np.mean(values)) for cell, values in by_master.items()}
        logic_mean = float(np.mean([w for c, w in partition_power.values() if not PHYSICAL_ONLY.match(c) and "fakeram" not in c]))

        def cell_power(name, master, table):
            # Take the workload figure by name, whatever the cell's size now
            if name in table:
                return table[name][1], "workload"
            if master in master_mean:
                return master_mean[master], "master mean"
            return logic_mean, "logic mean"

        top_power = read_power(Path(arguments.top_power)) if arguments.top_power else {}
        if not top_power:
            estimate.append("top cells take the partition workload's mean power of their cell type")
    except CheckError as error:
        print(f"FAIL flat IR drop: {error}")
        return 1

    # Place the four partitions in the top
    placements = {}
    for name, master, x, y, orient in top.components:
        if name in PARTITIONS:
            if orient not in ("N", "FS"):
                print(f"FAIL flat IR drop: partition {name} in orientation {orient}")
                return 1
            placements[name] = ((x, y), partition_height if orient == "FS" else 0)
    if sorted(placements) != list(PARTITIONS):
        print("FAIL flat IR drop: not all four partitions are in the top DEF")
        return 1

    # Gather loads in top coordinates: x, y, watts, kind, owner
    loads = []
    sources = {"workload": 0, "master mean": 0, "logic mean": 0}
    for owner, level, table in [("top", top, top_power)] + [(name, partition, partition_power) for name in PARTITIONS]:
        origin, flip = placements.get(owner, ((0, 0), 0))
        for name, master, x, y, orient in level.components:
            if PHYSICAL_ONLY.match(master) or master == "frl_chan":
                continue
            if master not in sizes:
                print(f"FAIL flat IR drop: no LEF size for {master}")
                return 1
            width, height = (int(round(v * scale)) for v in sizes[master])
            cx, cy = x + width // 2, y + height // 2
            if flip:
                cy = flip - cy
            if "fakeram" in master:
                loads.append((origin[0] + x, origin[1] + (flip - y - height if flip else y), MACRO_W, "macro",
                              owner, width, height))
                continue
            watts, source = cell_power(name, master, table)
            sources[source] += 1
            loads.append((origin[0] + cx, origin[1] + cy, watts, "cell", owner, 0, 0))
    total_cells = sum(load[2] for load in loads if load[3] == "cell")
    macros = sum(1 for load in loads if load[3] == "macro")
    print(f"loads: {len(loads) - macros} cells ({sources['workload']} from the workload, {sources['master mean']} "
          f"from the mean of their cell type, {sources['logic mean']} from the logic mean), {macros} SRAM macros")
    print(f"power before the factor: cells {total_cells * 1e3:.1f} mW, macros {macros * MACRO_W * 1e3:.1f} mW")
    if sources["master mean"] + sources["logic mean"] > 0:
        estimate.append(f"{sources['master mean'] + sources['logic mean']} cells without a workload figure take a mean")

    maps.mkdir(parents=True, exist_ok=True)
    results = {}
    for net in NETS:
        print(f"building the {net} grid")
        grid = Grid(net)
        rail_sheet_top = top.rail_width[1] / SHEET_OHM[1] + top.rail_width[2] / SHEET_OHM[2]
        rail_sheet_partition = partition.rail_width[1] / SHEET_OHM[1] + partition.rail_width[2] / SHEET_OHM[2]

        # Add feed points where the rail's M9 straps cross its pads
        feeds = []
        for pad_net, px, py, size in pads:
            if pad_net != net:
                continue
            half = size / 2
            for wire_net, layer, left, bottom, right, topy, width, shape in top.wires:
                if wire_net != net or layer != 9:
                    continue
                if right - left < topy - bottom:
                    line = (left + right) // 2
                    if abs(line - px) <= half and bottom <= py + half and topy >= py - half:
                        feeds += [(line, int(max(bottom, py - half))), (line, int(min(topy, py + half)))]
                else:
                    line = (bottom + topy) // 2
                    if abs(line - py) <= half and left <= px + half and right >= px - half:
                        feeds += [(int(max(left, px - half)), line), (int(min(right, px + half)), line)]
        if not feeds:
            print(f"FAIL flat IR drop: no M9 strap of {net} lies under its pads")
            return 1
        levels = [(top, mover((0, 0), 0), "top", rail_sheet_top)]
        levels += [(partition, mover(*placements[name]), name, rail_sheet_partition) for name in PARTITIONS]
        points = {9: list(feeds)}
        for level, move, who, _sheet in levels:
            add_vias(level, grid, move, who, points)
        arrays = {layer: np.array(sorted(set(values)), dtype=np.int64).reshape(-1, 2) for layer, values in points.items()}
        for level, move, who, sheet in levels:
            add_wires(level, grid, move, who, sheet, arrays)

        # Fix every M9 node under a pad, and list them by pad
        keys = np.array(list(grid.index.keys()), dtype=np.int64)
        ids = np.array(list(grid.index.values()), dtype=np.int64)
        fixed = set()
        per_pad = []
        for pad_net, px, py, size in pads:
            if pad_net == net:
                under = (keys[:, 0] == 9) & (np.abs(keys[:, 1] - px) <= size / 2) & (np.abs(keys[:, 2] - py) <= size / 2)
                if not under.any():
                    print(f"FAIL flat IR drop: the {net} pad at ({px / scale:.1f}, {py / scale:.1f}) um has no feed node")
                    return 1
                per_pad.append(int(under.sum()))
                fixed.update(ids[under].tolist())
        print(f"  feed nodes under each {net} pad: {min(per_pad)} to {max(per_pad)}, {len(per_pad)} pads")
        cuts = {}
        for level, _move, who, _sheet in levels:
            for via_net, layer, _x, _y, ohm in level.vias:
                if via_net == net:
                    key = ("top" if who == "top" else "partitions", layer)
                    cuts[key] = cuts.get(key, 0) + round(CUT_OHM[layer] / ohm)
        print("  via cuts: " + ", ".join(f"{who} V{layer}{layer + 1} {count}" for (who, layer), count in sorted(cuts.items())))
        count = len(grid.index)
        print(f"  {count} nodes, {len(grid.edges)} resistors, {len(fixed)} feed points")

        # Attach each cell to its two nearest rail nodes
        owner = np.array(grid.owner)
        load_vector = np.zeros(count)
        rail_mask = keys[:, 0] == 2
        rail_keys, rail_ids = keys[rail_mask], ids[rail_mask]
        rails = {}
        for y in np.unique(rail_keys[:, 2]):
            on = rail_keys[:, 2] == y
            order = np.argsort(rail_keys[on, 1])
            rails[int(y)] = (rail_keys[on, 1][order], rail_ids[on][order])
        rail_ys = np.array(sorted(rails))
        unplaced = 0
        for x, y, watts, kind, who, width, height in loads:
            amps = watts * VIRUS_FACTOR / SUPPLY_V
            if kind == "macro":
                # Spread an SRAM's current over the M4 via landings of its pins
                inside = ((keys[:, 0] == 4) & (keys[:, 1] >= x) & (keys[:, 1] <= x + width)
                          & (keys[:, 2] >= y) & (keys[:, 2] <= y + height))
                if not inside.any():
                    print(f"FAIL flat IR drop: an SRAM of {who} at ({x / scale:.1f}, {y / scale:.1f}) has no {net} connection")
                    return 1
                load_vector[ids[inside]] += amps / inside.sum()
                continue
            row = rail_ys[np.argmin(np.abs(rail_ys - y))]
            if abs(row - y) > 0.3 * scale:
                unplaced += 1
                continue
            xs, nodes = rails[int(row)]
            at = int(np.searchsorted(xs, x))
            if at == 0 or at == len(xs):
                load_vector[nodes[min(at, len(xs) - 1)]] += amps
                continue
            share = (x - xs[at - 1]) / max(xs[at] - xs[at - 1], 1)
            load_vector[nodes[at - 1]] += amps * (1 - share)
            load_vector[nodes[at]] += amps * share
        if unplaced:
            print(f"FAIL flat IR drop: {unplaced} cells have no {net} rail within 0.3 um")
            return 1

        # Check that every load reaches a feed point
        reached = connected_to(count, grid.edges, sorted(fixed))
        stranded = load_vector[~reached].sum()
        if stranded > 0:
            print(f"FAIL flat IR drop: {stranded * 1e3:.2f} mA of {net} load is not connected to a pad")
            return 1

        # Solve the grid
        print(f"  solving {net}, total current {load_vector.sum() * 1e3:.1f} mA")
        drop, iterations = solve(count, grid.edges, sorted(fixed), load_vector)
        print(f"  converged in {iterations} iterations")
        worst = float(drop.max())
        worst_node = int(np.argmax(drop))
        where = keys[ids == worst_node][0]

        # Report the worst drop on each layer
        for layer in range(2, 10):
            for who in ("top", "partitions"):
                chosen = (keys[:, 0] == layer) & ((owner[ids] == "top") == (who == "top"))
                if chosen.any():
                    print(f"    M{layer} {who:10} worst {100 * drop[ids[chosen]].max() / SUPPLY_V:.2f}%")

        # Split the drop between top and partitions
        # The top feeds a partition's M5 straps only where its own vias land
        # on them. The partition's share is the worst rise from the nearest
        # landing to a rail node, and the top's is the worst landing or top rail.
        split = {}
        top_side = [float(drop[ids[(keys[:, 0] == 2) & (owner[ids] == "top")]].max())]
        partition_share = 0.0
        width, height = (int(round(v * scale)) for v in sizes["frl_chan"])
        for name in PARTITIONS:
            (px, py), _flip = placements[name]
            inside = (keys[:, 1] >= px) & (keys[:, 1] <= px + width) & (keys[:, 2] >= py) & (keys[:, 2] <= py + height)
            landing = (keys[:, 0] == 5) & (owner[ids] == "top") & inside
            rail = (keys[:, 0] == 2) & (owner[ids] == name)
            if not landing.any():
                print(f"FAIL flat IR drop: the top's grid does not land on the straps of {name}")
                return 1
            landing_xy, landing_drop = keys[landing, 1:3].astype(float), drop[ids[landing]]
            rise = 0.0
            for start in range(0, int(rail.sum()), 2000):
                chunk_xy = keys[rail, 1:3][start:start + 2000].astype(float)
                nearest = np.argmin(((chunk_xy[:, None, :] - landing_xy[None, :, :]) ** 2).sum(axis=2), axis=1)
                rise = max(rise, float((drop[ids[rail][start:start + 2000]] - landing_drop[nearest]).max()))
            top_side.append(float(landing_drop.max()))
            partition_share = max(partition_share, rise)
            split[name] = (float(drop[ids[rail]].max()), rise, int(landing.sum()))
        # Break the worst node's drop into its segments
        # The drop on each layer is read at that layer's node nearest the
        # worst node, so each step down the stack is one segment.
        segments = []
        owner_of_worst = owner[worst_node]
        for layer in range(9, 1, -1):
            chosen = keys[:, 0] == layer
            if layer <= 5 and owner_of_worst != "top":
                chosen &= owner[ids] == owner_of_worst
            elif layer <= 5:
                chosen &= owner[ids] == "top"
            if not chosen.any():
                continue
            near = np.argmin((keys[chosen, 1] - where[1]) ** 2 + (keys[chosen, 2] - where[2]) ** 2)
            segments.append((layer, float(drop[ids[chosen][near]])))
        steps = []
        previous = 0.0
        for layer, value in segments:
            steps.append(f"M{layer} {100 * (value - previous) / SUPPLY_V:+.2f}%")
            previous = value
        print(f"  {net} worst node by segment, pads down to the rail: " + ", ".join(steps))

        results[net] = {"worst": worst, "where": (where[1] / scale, where[2] / scale, int(where[0])),
                        "top": max(top_side), "partition": partition_share, "split": split}
        print(f"  worst {net} drop {worst * 1e3:.2f} mV ({100 * worst / SUPPLY_V:.2f}%) on M{where[0]} at "
              f"({where[1] / scale:.1f}, {where[2] / scale:.1f}) um")

        # Draw the drop map of the rail
        map_rails = {y: (xs, drop[nodes]) for y, (xs, nodes) in rails.items()}
        picture = maps / f"ir_{net}.png"
        draw_map(picture, top.die, map_rails, LIMIT_PCT / 100 * SUPPLY_V, scale)
        print(f"  wrote {picture} (blue 0, red {LIMIT_PCT:.0f}% of {SUPPLY_V} V)")

    # Report per rail
    print()
    print(f"{'rail':5} {'worst mV':>9} {'worst %':>8} {'top %':>7} {'partition %':>12}  (at {VIRUS_FACTOR} x power)")
    failed = []
    for net, result in results.items():
        percent = 100 * result["worst"] / SUPPLY_V
        print(f"{net:5} {result['worst'] * 1e3:9.2f} {percent:8.2f} {100 * result['top'] / SUPPLY_V:7.2f} "
              f"{100 * result['partition'] / SUPPLY_V:12.2f}")
        if percent > LIMIT_PCT:
            failed.append(f"{net} {percent:.2f}%")
    for net, result in results.items():
        for name, (rail, rise, count) in result["split"].items():
            print(f"  {net} {name}: worst rail {100 * rail / SUPPLY_V:.2f}%, worst rise over the nearest of the "
                  f"{count} landings on its straps {100 * rise / SUPPLY_V:.2f}%")
    label = " (ESTIMATE: " + "; ".join(estimate) + ")" if estimate else ""
    figure = ", ".join(f"{net} {100 * r['worst'] / SUPPLY_V:.2f}%" for net, r in results.items())
    if failed:
        print(f"FAIL flat IR drop: {figure}, limit {LIMIT_PCT:.0f}%{label}")
        return 1
    print(f"PASS flat IR drop: {figure}, limit {LIMIT_PCT:.0f}%{label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
