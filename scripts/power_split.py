#!/usr/bin/env python3
"""Workload power by category, unit and threshold voltage."""

import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE_PERCENT = 2.0
WATT_TO_MW = 1e3

# Units of each level
# A unit is named by the instance prefix before the first dot. The rest
# collects the configuration, the reset synchronizers and the registers that
# stand at the level's own top.
UNITS = {
    "frl_chan": [
        ("u_sep", ["u_sep"]),
        ("u_line_buf", ["u_line_buf"]),
        ("u_pkt_store", ["u_pkt_store"]),
        ("u_blank", ["u_blank"]),
        ("u_pace", ["u_pace"]),
        ("u_stage_q", ["u_stage_q"]),
        ("u_sched", ["u_sched"]),
        ("u_sb_build", ["u_sb_build"]),
        ("u_mbist", ["u_mbist"]),
        ("rest", ["u_cfg_node", "u_cfg_core", "u_core_reset", "u_ring_reset"]),
    ],
    "frl_cluster": [
        ("u_fe0", ["u_fe0"]),
        ("u_fe1", ["u_fe1"]),
        ("u_fe2", ["u_fe2"]),
        ("u_fe3", ["u_fe3"]),
        ("u_fec_buf0-3", ["u_fec_buf0", "u_fec_buf1", "u_fec_buf2", "u_fec_buf3"]),
        ("u_fec_corr", ["u_fec_corr"]),
        ("u_xbar", ["u_xbar"]),
        ("u_nbr_pass", ["u_nbr_pass"]),
        ("u_lane_out", ["u_lane_out"]),
        ("ring node", ["u_cfg_node", "ring_port_in_data", "ring_port_in_valid", "ring_out_data", "ring_out_valid"]),
        ("u_mbist", ["u_mbist"]),
        ("rest", ["u_cfg_core", "u_core_reset", "u_ring_reset"]),
    ],
}
PARTITION_CELL = "frl_chan"
PARTITION_UNIT = "partitions"
CLOCK_UNIT = "clock network"
PHYSICAL_CELL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_(R|L|SL)$")
VT_SUFFIX = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
VT_ORDER = ["SLVT", "LVT", "RVT"]
CATEGORIES = [
    ("clock_repeaters", "clock buffers and inverters"),
    ("clock_gates", "clock gates"),
    ("register_clock", "registers, clock pins"),
    ("register_data", "registers, data and outputs"),
    ("combinational", "combinational logic"),
    ("sram", "SRAMs, Liberty"),
    ("sram_added", "SRAMs, added per macro"),
    ("partitions", "partitions"),
]


class SplitError(Exception):
    """A missing input, an unreadable table or an instance without a class."""


def fail(message):
    raise SplitError(message)


# Reading the instance table

class Level:
    """One level's instances, pins and nets, as the power script wrote them."""

    def __init__(self, path):
        self.path = Path(path)
        self.name = None
        self.annotation = None
        self.design = None
        self.end_count = None
        self.cells = {}
        self.power = {}
        self.has_liberty = {}
        self.pins = defaultdict(list)
        self.ports = {}
        self.clock_pin = {}
        self.clock_pin_power = {}
        self.read()

    def read(self):
        if not self.path.is_file():
            fail(f"{self.path} is missing")
        print(f"reading {self.path}")
        with self.path.open() as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                try:
                    self.read_row(fields)
                except (IndexError, ValueError) as error:
                    fail(f"{self.path}:{number}: unreadable row ({error}): {line.strip()[:120]}")
        if self.name is None:
            fail(f"{self.path} has no title row")
        for section, value in (("annotation", self.annotation), ("design", self.design), ("end", self.end_count)):
            if value is None:
                fail(f"{self.path} has no {section} row; the table is cut short")
        if self.end_count != len(self.cells):
            fail(f"{self.path} closes on {self.end_count} instances but holds {len(self.cells)}")
        if not self.ports:
            fail(f"{self.path} has no port rows")
        if not self.clock_pin:
            fail(f"{self.path} has no register clock pin rows")
        unknown = sorted(set(self.clock_pin) - set(self.cells))
        if unknown:
            fail(f"{self.path} gives the clock pin of {unknown[0]}, which has no instance row")

    def read_row(self, fields):
        kind = fields[0]
        if kind.startswith("#"):
            match = re.match(r"# power split of (\S+) from (\S+)$", "\t".join(fields))
            if not match:
                raise ValueError("unknown title")
            self.name = match.group(1)
        elif kind == "annotation":
            self.annotation = (int(fields[1]), int(fields[2]))
        elif kind == "design":
            if len(fields) != 5:
                raise ValueError("design row needs 5 fields")
            self.design = [float(value) for value in fields[1:5]]
        elif kind == "inst":
            name, cell, liberty = fields[1], fields[2], fields[3]
            if len(fields) != 8 or liberty not in ("lib", "none"):
                raise ValueError("instance row needs 8 fields")
            self.cells[name] = cell
            self.has_liberty[name] = liberty == "lib"
            self.power[name] = [float(value) for value in fields[4:8]]
        elif kind == "pin":
            if len(fields) != 8:
                raise ValueError("pin row needs 8 fields")
            inst, pin, direction, net = fields[1:5]
            self.pins[inst].append((pin, direction, net, float(fields[5]), float(fields[6]), fields[7]))
        elif kind == "port":
            if len(fields) != 5:
                raise ValueError("port row needs 5 fields")
            self.ports[fields[1]] = (fields[2], fields[3], fields[4])
        elif kind == "clock_pin":
            if len(fields) != 4:
                raise ValueError("clock pin row needs 4 fields")
            self.clock_pin[fields[1]] = fields[2]
            self.clock_pin_power[fields[1]] = float(fields[3])
        elif kind == "end":
            self.end_count = int(fields[1])
        else:
            raise ValueError(f"unknown row kind {kind}")


# Connections

def build_nets(level):
    """Return each net's driver and loads as (instance or None, pin or port)."""
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for inst, pins in level.pins.items():
        for pin, direction, net, _density, _duty, _origin in pins:
            if net == "-":
                continue
            if direction == "output":
                drivers[net].append((inst, pin))
            elif direction == "input":
                loads[net].append((inst, pin))
            else:
                fail(f"pin {inst}/{pin} has direction {direction}")
    for port, (direction, signal, net) in level.ports.items():
        if signal != "SIGNAL" or net == "-":
            continue
        if direction == "INPUT":
            drivers[net].append((None, port))
        elif direction == "OUTPUT":
            loads[net].append((None, port))
        else:
            fail(f"port {port} has direction {direction}")
    for net, driving in drivers.items():
        if len(driving) > 1:
            fail(f"net {net} has {len(driving)} drivers")
    return {net: driving[0] for net, driving in drivers.items()}, loads


def check_activity(level):
    """Fail where a connected pin kept no activity from the workload."""
    unset = [f"{inst}/{pin}" for inst, pins in level.pins.items()
             for pin, _direction, net, _density, _duty, origin in pins
             if net != "-" and level.has_liberty[inst] and origin != "user"]
    if unset:
        fail(f"{len(unset)} connected pins have no workload activity, first {unset[0]}")
    annotated, missing = level.annotation
    if missing:
        fail(f"the power script found {missing} pins or ports without activity")
    print(f"  activity: {annotated} pins and ports annotated, every connected pin of a Liberty cell from the workload")


def is_repeater(level, inst):
    pins = level.pins[inst]
    inputs = [pin for pin in pins if pin[1] == "input"]
    outputs = [pin for pin in pins if pin[1] == "output"]
    return len(inputs) == 1 and len(outputs) == 1


def trace_clock_network(level, drivers, loads, macros):
    """Return the clock network's cells, the roots of each register clock and the sinks of each clock cell."""
    gates = {inst for inst, cell in level.cells.items() if cell.startswith("ICG")}
    network = set()
    register_root = {}
    for register, clock_pin in level.clock_pin.items():
        nets = [pin[2] for pin in level.pins[register] if pin[0] == clock_pin]
        if len(nets) != 1 or nets[0] == "-":
            fail(f"register {register} has no clock net")
        net = nets[0]
        path = []
        while True:
            if net not in drivers:
                fail(f"clock net {net} of {register} has no driver")
            inst, pin = drivers[net]
            if inst is None:
                register_root[register] = pin
                break
            if inst in gates:
                inputs = [entry for entry in level.pins[inst] if entry[0] == "CLK"]
            elif is_repeater(level, inst):
                inputs = [entry for entry in level.pins[inst] if entry[1] == "input"]
            else:
                fail(f"clock of {register} passes {inst} ({level.cells[inst]}), neither repeater nor gate")
            path.append(inst)
            net = inputs[0][2]
        network.update(path)
    # Take in the repeaters that feed only macros' clock pins
    roots = set(register_root.values())
    frontier = [net for port, (_direction, _signal, net) in level.ports.items() if port in roots]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for inst, pin in loads.get(net, []):
            if inst is None or inst in macros:
                continue
            if inst in gates and pin != "CLK":
                continue
            if inst in gates or (is_repeater(level, inst) and inst not in level.clock_pin):
                network.add(inst)
                for entry in level.pins[inst]:
                    if entry[1] == "output" and entry[2] not in seen:
                        seen.add(entry[2])
                        frontier.append(entry[2])
    return network, gates & network, register_root


# Units

def name_unit(level_name, inst):
    head = inst.split(".", 1)[0]
    head = re.sub(r"\[\d+\]\$.*$|\$.*$", "", head)
    for unit, prefixes in UNITS[level_name]:
        if head in prefixes:
            return unit
    if "." not in inst and "$" in inst:
        return "rest"
    return None


def assign_units(level, drivers, loads, network, macros, partitions):
    """Return the unit of every instance with power.

    An instance named within a unit belongs to it. Every other cell takes
    the unit that most of its loads belong to, so that logic counts with the
    registers it feeds, and where its loads give none, the unit of its
    drivers. Macros give their unit to no neighbour, so that glue in front of
    an SRAM or a partition counts with the unit that drives it.
    """
    unit = {}
    for inst in level.cells:
        if inst in network:
            unit[inst] = CLOCK_UNIT
        elif inst in partitions:
            unit[inst] = PARTITION_UNIT
        else:
            named = name_unit(level.name, inst)
            if named is not None:
                unit[inst] = named
    pending = {inst for inst in level.cells
               if inst not in unit and level.has_liberty[inst]}
    output_nets = {inst: [pin[2] for pin in level.pins[inst] if pin[1] == "output" and pin[2] != "-"]
                   for inst in pending}
    input_nets = {inst: [pin[2] for pin in level.pins[inst] if pin[1] == "input" and pin[2] != "-"]
                  for inst in pending}

    def vote(neighbours, ports=False):
        votes = Counter(unit[other] for other in neighbours
                        if other is not None and other in unit and other not in macros
                        and unit[other] != CLOCK_UNIT)
        if ports and not votes:
            votes = Counter("rest" for other in neighbours if other is None or other in macros)
        if not votes:
            return None
        return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]

    def sweep(neighbours_of, ports=False):
        taken = 0
        changed = True
        while changed:
            found = {}
            for inst in pending:
                choice = vote(neighbours_of(inst), ports)
                if choice is not None:
                    found[inst] = choice
            unit.update(found)
            pending.difference_update(found)
            taken += len(found)
            changed = bool(found)
        return taken

    def load_cells(inst):
        return [other for net in output_nets[inst] for other, _pin in loads.get(net, [])]

    def driver_cells(inst):
        return [drivers[net][0] for net in input_nets[inst] if net in drivers]

    def all_cells(inst):
        return load_cells(inst) + driver_cells(inst)

    named = len(unit) - len(network) - len(partitions)
    by_loads = by_drivers = 0
    while pending:
        before = len(pending)
        by_loads += sweep(load_cells)
        by_drivers += sweep(driver_cells)
        if len(pending) == before:
            break

    # Give the rest the cells that join only ports, macros and one another
    # These are the tied outputs and the buffers between partitions.
    by_ports = 0
    while pending:
        left = len(pending)
        by_ports += sweep(all_cells, ports=True)
        by_ports += sweep(all_cells)
        if len(pending) == left:
            break
    print(f"  units: {named} instances by name, {by_loads} by their loads, {by_drivers} by their drivers, "
          f"{by_ports} joining only ports or macros with the rest")
    if pending:
        first = sorted(pending)[0]
        fail(f"{len(pending)} instances have no unit, first {first} ({level.cells[first]})")
    return unit


# Classification

def vt_of(cell):
    for suffix, vt in VT_SUFFIX.items():
        if cell.endswith(suffix):
            return vt
    return None


def split_level(level, report, macro_mw, partition=None):
    """Return the level's split as category, unit, leakage and register figures, in mW."""
    print(f"splitting {level.name}")
    if level.name not in UNITS:
        fail(f"no units are listed for {level.name}")
    check_activity(level)
    drivers, loads = build_nets(level)
    macros = {inst for inst, cell in level.cells.items() if cell in macro_mw or cell == PARTITION_CELL}
    partitions = {inst for inst in macros if level.cells[inst] == PARTITION_CELL}
    if partitions and partition is None:
        fail(f"{level.name} holds partitions {sorted(partitions)} but no partition split was given")
    network, gates, register_root = trace_clock_network(level, drivers, loads, macros)
    print(f"  clock network: {len(network)} cells, {len(gates)} of them clock gates, "
          f"roots {', '.join(sorted(set(register_root.values())))}")
    unit = assign_units(level, drivers, loads, network, macros, partitions)

    categories = {key: [0.0, 0.0, 0.0] for key, _label in CATEGORIES}
    units = defaultdict(lambda: defaultdict(float))
    leakage = defaultdict(float)
    counts = Counter()
    for inst, cell in level.cells.items():
        internal, switching, leak, total = level.power[inst]
        if abs(internal + switching + leak - total) > 1e-12 + 1e-6 * abs(total):
            fail(f"{inst} power parts do not add up")
        if not level.has_liberty[inst]:
            if not PHYSICAL_CELL.match(cell):
                fail(f"{inst} ({cell}) has no Liberty view and is no physical cell")
            counts["physical"] += 1
            continue
        if inst in partitions:
            if total != 0.0:
                fail(f"partition {inst} carries power of its own view")
            counts["partitions"] += 1
            continue
        if cell in macro_mw:
            category = "sram"
            leakage["SRAM"] += leak
        else:
            vt = vt_of(cell)
            if vt is None:
                fail(f"{inst} ({cell}) has no threshold voltage in its name")
            leakage[vt] += leak
            if inst in gates:
                category = "clock_gates"
            elif inst in network:
                category = "clock_repeaters"
            elif inst in level.clock_pin:
                category = "register"
            elif PHYSICAL_CELL.match(cell):
                fail(f"physical cell {inst} has a Liberty view")
            else:
                category = "combinational"
        counts[category] += 1
        row = units[unit[inst]]
        if category == "register":
            clock = level.clock_pin_power[inst]
            if clock > internal * (1 + 1e-9) + 1e-15:
                fail(f"{inst} clock pin power exceeds its internal power")
            categories["register_clock"][0] += clock
            parts = categories["register_data"]
            parts[0] += internal - clock
            parts[1] += switching
            parts[2] += leak
            row["registers"] += total
        else:
            parts = categories[category]
            parts[0] += internal
            parts[1] += switching
            parts[2] += leak
            column = {"sram": "srams", "combinational": "combinational"}.get(category, "clock")
            row[column] += total
        row["cells"] += 1

    # Add each SRAM's own figure
    for inst, cell in level.cells.items():
        if cell in macro_mw:
            added = macro_mw[cell] / WATT_TO_MW
            categories["sram_added"][0] += added
            units[unit[inst]]["srams"] += added

    # Add the partitions' own split
    if partitions:
        share = partition["total_mw"] / WATT_TO_MW
        categories["partitions"][0] += share * len(partitions)
        units[PARTITION_UNIT]["partitions"] += share * len(partitions)
        units[PARTITION_UNIT]["cells"] += len(partitions)

    # The timer's design total and the sum of its instances differ by some
    # 0.002%.
    design_total = level.design[3]
    cell_total = sum(power[3] for power in level.power.values())
    if abs(cell_total - design_total) > 1e-4 * design_total:
        fail(f"instances add up to {cell_total * WATT_TO_MW:.4f} mW, the design to {design_total * WATT_TO_MW:.4f} mW")

    total = sum(sum(parts) for parts in categories.values())
    unit_total = sum(sum(value for key, value in row.items() if key != "cells") for row in units.values())
    if abs(unit_total - total) > 1e-6 * total:
        fail(f"units add up to {unit_total} W, categories to {total} W")
    registers = register_figures(level, unit, register_root, network, loads)
    result = {
        "name": level.name,
        "report": report,
        "total_mw": total * WATT_TO_MW,
        "categories": {key: [value * WATT_TO_MW for value in parts] for key, parts in categories.items()},
        "units": {name: {key: (value if key == "cells" else value * WATT_TO_MW) for key, value in row.items()}
                  for name, row in units.items()},
        "leakage": {key: value * WATT_TO_MW for key, value in leakage.items()},
        "counts": dict(counts),
        "registers": registers,
        "partitions": len(partitions),
        "partition": partition,
        "sram_count": sum(1 for cell in level.cells.values() if cell in macro_mw),
        "macro_mw": macro_mw,
    }
    return result


# Register activity and the gating bound

def register_figures(level, unit, register_root, network, loads):
    """Return, for each unit, its registers' share of cycles with a new value and the gating bound."""
    port_density = {}
    root_net = {port: net for port, (_direction, _signal, net) in level.ports.items()}
    for port in set(register_root.values()):
        # The clock port's activity sits on the pins of its net's loads.
        net = root_net[port]
        densities = [pin[3] for other, _name in loads.get(net, []) if other is not None
                     for pin in level.pins[other] if pin[2] == net]
        if not densities or max(densities) <= 0:
            fail(f"clock port {port} has no activity")
        port_density[port] = max(densities)

    # Share each leaf's dynamic power among the pins on its net
    leaf_share = {}
    for inst in network:
        internal, switching, _leak, _total = level.power[inst]
        for pin in level.pins[inst]:
            if pin[1] != "output":
                continue
            sinks = loads.get(pin[2], [])
            if any(other in level.clock_pin for other, _name in sinks):
                for other, _name in sinks:
                    if other in level.clock_pin:
                        leaf_share[other] = (internal + switching) / len(sinks)

    figures = defaultdict(lambda: defaultdict(float))
    for register, clock_pin in level.clock_pin.items():
        pins = level.pins[register]
        clock_density = [pin[3] for pin in pins if pin[0] == clock_pin][0]
        outputs = [pin[3] for pin in pins if pin[1] == "output" and pin[2] != "-"]
        toggles = max(outputs) if outputs else 0.0
        cycles = port_density[register_root[register]] / 2.0
        clocked = clock_density / 2.0
        load_share = toggles / cycles
        if load_share > 1.0 + 1e-3:
            fail(f"register {register} changes {load_share:.3f} times a cycle")
        idle = max(0.0, 1.0 - toggles / clocked) if clocked > 0 else 0.0
        clock_power = level.clock_pin_power[register]
        row = figures[unit[register]]
        row["registers"] += 1
        row["load_share"] += min(load_share, 1.0)
        row["never"] += 1 if toggles == 0.0 else 0
        row["clock_mw"] += clock_power * WATT_TO_MW
        row["bound_mw"] += clock_power * idle * WATT_TO_MW
        row["leaf_mw"] += leaf_share.get(register, 0.0) * idle * WATT_TO_MW
    return {name: dict(row) for name, row in figures.items()}


# Tables

def table(header, rows):
    """Return a reStructuredText simple table."""
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


CATEGORY_CELLS = {"clock_repeaters": "clock_repeaters", "clock_gates": "clock_gates", "register_clock": "register",
                  "combinational": "combinational", "sram": "sram", "partitions": "partitions"}


def category_table(result):
    rows = []
    total = result["total_mw"]
    for key, label in CATEGORIES:
        internal, switching, leak = result["categories"][key]
        value = internal + switching + leak
        if key == "partitions" and not result["partitions"]:
            continue
        if key == "partitions":
            label = f"partitions, {result['partitions']} x {result['partition']['total_mw']:.3f}"
        if key == "sram_added":
            label = f"SRAMs, {result['sram_count']} x {max(result['macro_mw'].values()):.1f} added"
        cells = str(result["counts"].get(CATEGORY_CELLS[key], 0)) if key in CATEGORY_CELLS else ""
        rows.append([label, cells, mw(internal), mw(switching), mw(leak), mw(value), f"{100 * value / total:.1f}%"])
    sums = [sum(result["categories"][key][index] for key, _label in CATEGORIES) for index in range(3)]
    cells = sum(count for key, count in result["counts"].items() if key != "physical")
    rows.append(["total", str(cells), mw(sums[0]), mw(sums[1]), mw(sums[2]), mw(total), "100.0%"])
    return table(["category (mW)", "cells", "internal", "switching", "leakage", "total", "share"], rows)


def whole_block(top):
    """Return the top's categories with each partition's split added."""
    count = top["partitions"]
    part = top["partition"]["categories"]
    merged = {}
    for key, _label in CATEGORIES:
        if key == "partitions":
            continue
        merged[key] = [own + count * inner for own, inner in zip(top["categories"][key], part[key])]
    return merged


def whole_block_table(top):
    merged = whole_block(top)
    count = top["partitions"]
    total = top["total_mw"]
    rows = []
    for key, label in CATEGORIES:
        if key == "partitions":
            continue
        own = sum(top["categories"][key])
        inner = count * sum(top["partition"]["categories"][key])
        value = sum(merged[key])
        rows.append([label, mw(own), mw(inner), mw(value), f"{100 * value / total:.1f}%"])
    rows.append(["total", mw(total - count * top["partition"]["total_mw"]), mw(count * top["partition"]["total_mw"]),
                 mw(total), "100.0%"])
    return table(["category (mW)", "top's own", f"{count} partitions", "whole block", "share"], rows)


def unit_table(result):
    order = [name for name, _prefixes in UNITS[result["name"]]] + [CLOCK_UNIT]
    if result["partitions"]:
        order.append(PARTITION_UNIT)
    extra = sorted(set(result["units"]) - set(order))
    if extra:
        fail(f"units outside the list: {extra}")
    total = result["total_mw"]
    rows = []
    for name in order:
        row = result["units"].get(name, {})
        value = sum(amount for key, amount in row.items() if key != "cells")
        rows.append([name, str(int(row.get("cells", 0))), mw(row.get("registers", 0.0)),
                     mw(row.get("combinational", 0.0)), mw(row.get("srams", 0.0) + row.get("partitions", 0.0)),
                     mw(row.get("clock", 0.0)), mw(value), f"{100 * value / total:.1f}%"])
    rows.append(["total", str(sum(int(row.get("cells", 0)) for row in result["units"].values())),
                 *[mw(sum(row.get(key, 0.0) for row in result["units"].values())) for key in ("registers", "combinational")],
                 mw(sum(row.get("srams", 0.0) + row.get("partitions", 0.0) for row in result["units"].values())),
                 mw(sum(row.get("clock", 0.0) for row in result["units"].values())), mw(total), "100.0%"])
    return table(["unit (mW)", "cells", "registers", "combinational", "macros", "clock", "total", "share"], rows)


def leakage_table(result):
    own = result["leakage"]
    rows = []
    inner = result["partition"]["leakage"] if result["partitions"] else {}
    count = result["partitions"]
    keys = VT_ORDER + ["SRAM"]
    for key in keys:
        value = own.get(key, 0.0)
        if count:
            rows.append([key, mw(value), mw(count * inner.get(key, 0.0)), mw(value + count * inner.get(key, 0.0))])
        else:
            rows.append([key, mw(value)])
    sums = sum(own.values())
    if count:
        rows.append(["total", mw(sums), mw(count * sum(inner.values())), mw(sums + count * sum(inner.values()))])
        return table(["leakage (mW)", "top's own", f"{count} partitions", "whole block"], rows)
    rows.append(["total", mw(sums)])
    return table(["leakage (mW)", "partition"], rows)


def register_table(result):
    order = [name for name, _prefixes in UNITS[result["name"]]]
    figures = result["registers"]
    extra = sorted(set(figures) - set(order))
    if extra:
        fail(f"registers in units outside the list: {extra}")
    rows = []
    sums = defaultdict(float)
    for name in order:
        row = figures.get(name)
        if not row:
            continue
        for key, value in row.items():
            sums[key] += value
        rows.append(register_row(name, row))
    rows.append(register_row("total", sums))
    return table(["unit", "registers", "new value", "never change", "clock pins (mW)", "bound, pins (mW)",
                  "bound, with leaves (mW)"], rows)


def block_register_table(top):
    """Return the gating bound of the top's registers, the partitions' and the whole block's."""
    count = top["partitions"]
    parts = [("top", [(top["registers"], 1)]),
             (f"{count} partitions", [(top["partition"]["registers"], count)]),
             ("whole block", [(top["registers"], 1), (top["partition"]["registers"], count)])]
    rows = []
    for label, sources in parts:
        sums = defaultdict(float)
        for figures, times in sources:
            for row in figures.values():
                for key, value in row.items():
                    sums[key] += value * times
        rows.append(register_row(label, sums))
    return table(["level", "registers", "new value", "never change", "clock pins (mW)", "bound, pins (mW)",
                  "bound, with leaves (mW)"], rows)


def register_row(name, row):
    count = row["registers"]
    return [name, str(int(count)), f"{100 * row['load_share'] / count:.1f}%", str(int(row["never"])),
            mw(row["clock_mw"]), mw(row["bound_mw"]), mw(row["bound_mw"] + row["leaf_mw"])]


def comparison(result):
    """Return the comparison with the sign-off figures, and whether it holds."""
    figures = result["report"]
    power = figures["power_mw"]
    difference = 100.0 * (result["total_mw"] - power) / power
    categories = result["categories"]
    clock = sum(categories["clock_repeaters"]) + sum(categories["clock_gates"])
    registers = sum(categories["register_clock"]) + sum(categories["register_data"])
    macros = sum(categories["sram"]) + sum(categories["sram_added"]) + sum(categories["partitions"])
    leak = sum(result["leakage"].values())
    rows = [
        ["power_mw", mw(power), mw(result["total_mw"]), f"{difference:+.2f}%"],
        ["clock_power_mw", mw(figures["clock_power_mw"]), mw(clock), ""],
        ["sequential_power_mw", mw(figures["sequential_power_mw"]), mw(registers), ""],
        ["combinational_power_mw", mw(figures["combinational_power_mw"]), mw(sum(categories["combinational"])), ""],
        ["macro_power_mw", mw(figures["macro_power_mw"]), mw(macros), ""],
        ["leakage_power_mw", mw(figures["leakage_power_mw"]), mw(leak), ""],
    ]
    return table(["figure", "sign-off", "this split", "difference"], rows), abs(difference) <= TOLERANCE_PERCENT


# Inputs

def read_report(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    figures = json.loads(path.read_text()).get("figures", {})
    wanted = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "leakage_power_mw"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    return {name: float(figures[name]) for name in wanted}


def read_macro_mw(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open("rb") as stream:
        limits = tomllib.load(stream)
    added = limits.get("power", {}).get("macro_mw", {})
    if not added:
        fail(f"{path} gives no power.macro_mw")
    return {name: float(value) for name, value in added.items()}


def level_text(result):
    name = result["name"]
    parts = [f"{name}", "", category_table(result), ""]
    if result["partitions"]:
        parts += [whole_block_table(result), ""]
    parts += [unit_table(result), "", leakage_table(result), "", register_table(result), ""]
    if result["partitions"]:
        parts += [block_register_table(result), ""]
    text, holds = comparison(result)
    parts += [text, ""]
    return "\n".join(parts), holds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", nargs=3, required=True, metavar=("TSV", "REPORT", "LIMITS"),
                        help="the partition's power table, its sign-off report.json and its limits file")
    parser.add_argument("--top", nargs=3, metavar=("TSV", "REPORT", "LIMITS"),
                        help="the same for the top, whose partitions take the partition's split")
    parser.add_argument("--tables", help="also write the tables to this file")
    args = parser.parse_args()

    try:
        results = []
        chan = split_level(Level(args.partition[0]), read_report(args.partition[1]), read_macro_mw(args.partition[2]))
        results.append(chan)
        if args.top:
            top = split_level(Level(args.top[0]), read_report(args.top[1]), read_macro_mw(args.top[2]), partition=chan)
            results.append(top)
        texts = []
        holds = True
        for result in results:
            text, level_holds = level_text(result)
            texts.append(text)
            holds = holds and level_holds
            verdict = "within" if level_holds else "outside"
            print(f"RESULT {result['name']} split {result['total_mw']:.3f} mW, sign-off {result['report']['power_mw']:.3f} mW, "
                  f"{verdict} {TOLERANCE_PERCENT:.0f}%")
    except SplitError as error:
        print(f"FAIL power split: {error}")
        return 1
    output = "\n".join(texts)
    print(output)
    if args.tables:
        Path(args.tables).write_text(output)
    if not holds:
        print(f"FAIL power split: a level misses the sign-off power by more than {TOLERANCE_PERCENT:.0f}%")
        return 1
    print("PASS power split")
    return 0


if __name__ == "__main__":
    sys.exit(main())
