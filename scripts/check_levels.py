#!/usr/bin/env python3
"""Level targets on the routed layouts."""

import argparse
import os
import re
import sys
from pathlib import Path

UTILIZATION_MAX_PCT = 53.0
CHANNEL_MAX_UM = 10.0
SLVT_MAX_PCT = 28.0
SIGNAL_TOP_LAYER = {"frl_chan": 5, "frl_cluster": 7}
SUPPLY_TOP_LAYER = {"frl_chan": 5, "frl_cluster": 9}
PARTITIONS = ("u_chan0", "u_chan1", "u_chan2", "u_chan3")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+$")
FILL = re.compile(r"^(FILLER|DECAP)\w*_ASAP7_75t_\w+$")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")


class CheckError(Exception):
    pass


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
    if not sizes:
        raise CheckError("no cell sizes found in the LEFs")
    return sizes


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: section {name} is missing")
    return match.group(1)


def read_def(path):
    if not path.is_file():
        raise CheckError(f"DEF {path} is missing")
    print(f"reading {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: UNITS or DIEAREA is missing")
    scale = float(units.group(1))
    layout = {"die": [int(v) / scale for v in die.groups()], "rows": [], "components": [],
              "signal_layers": set(), "supply_layers": set()}

    # Rows give the core
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, columns, rows, step_x, step_y = (int(v) for v in match.groups())
        layout["rows"].append((x / scale, y / scale, columns * step_x / scale))
    if not layout["rows"]:
        raise CheckError(f"{path}: no ROW statements")

    # Components with their places
    for entry in section(text, "COMPONENTS", path).split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            if entry:
                raise CheckError(f"{path}: unparsed component: {entry[:80]}")
            continue
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not match:
            raise CheckError(f"{path}: component not placed or unparsed: {entry[:80]}")
        name, master, x, y, orient = match.groups()
        layout["components"].append((name, master, int(x) / scale, int(y) / scale, orient))

    # Layers of routed wires
    for name, key in (("NETS", "signal_layers"), ("SPECIALNETS", "supply_layers")):
        wires = section(text, name, path)
        for match in re.finditer(r"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) (M\d+)\b", wires):
            layout[key].add(match.group(1))
        for match in re.finditer(r"\bVIA(\d)(\d)", wires):
            layout[key].add(f"M{max(match.groups())}")
    return layout


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"unknown routing layer {name}")
    return int(match.group(1))


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, what):
        print(f"  {'pass' if ok else 'FAIL'}  {what}")
        if not ok:
            self.failures.append(what)


def core_area(rows):
    # Take the box around every row, since rows are cut out under the macros
    row_height = 0.27
    left = min(x for x, _y, _width in rows)
    bottom = min(y for _x, y, _width in rows)
    right = max(x + width for x, _y, width in rows)
    top = max(y for _x, y, _width in rows) + row_height
    return (right - left) * (top - bottom)


def check_partition(layout, sizes, report):
    print("partition frl_chan")
    used = 0.0
    for name, master, *_ in layout["components"]:
        if FILL.match(master):
            continue
        if master not in sizes:
            raise CheckError(f"frl_chan: no LEF size for {master} ({name})")
        width, height = sizes[master]
        used += width * height
    core = core_area(layout["rows"])
    utilization = 100.0 * used / core
    report.check(utilization <= UTILIZATION_MAX_PCT,
                 f"frl_chan utilization {utilization:.1f}% (cells, taps and macros {used:.0f} um2 "
                 f"over core {core:.0f} um2, limit {UTILIZATION_MAX_PCT:.0f}%)")
    return utilization


def box_of(component, sizes):
    name, master, x, y, orient = component
    if master not in sizes:
        raise CheckError(f"frl_cluster: no LEF size for {master} ({name})")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_channels(layout, sizes, report):
    print("top channels")
    boxes = {c[0]: box_of(c, sizes) for c in layout["components"] if c[0] in PARTITIONS}
    missing = [name for name in PARTITIONS if name not in boxes]
    if missing:
        raise CheckError(f"frl_cluster: partitions {', '.join(missing)} not found")
    die_left, die_bottom, die_right, die_top = layout["die"]
    north = [boxes["u_chan0"], boxes["u_chan1"]]
    south = [boxes["u_chan2"], boxes["u_chan3"]]
    channels = {}

    # Measure the west, middle and east channels of each row
    for row, (west, east) in (("north", north), ("south", south)):
        channels[f"{row} west edge"] = west[0] - die_left
        channels[f"{row} middle"] = east[0] - west[2]
        channels[f"{row} east edge"] = die_right - east[2]

    # Measure the north and south strips
    channels["north strip"] = die_top - max(box[3] for box in north)
    channels["south strip"] = min(box[1] for box in south) - die_bottom

    widest = 0.0
    for name, width in channels.items():
        report.check(0.0 <= width <= CHANNEL_MAX_UM, f"channel {name}: {width:.2f} um (limit {CHANNEL_MAX_UM:.0f} um)")
        widest = max(widest, width)
    spine = min(box[1] for box in north) - max(box[3] for box in south)
    print(f"  info  spine between the rows: {spine:.2f} um (holds the FEC buffers, not a channel)")
    return widest


def report_top_utilization(layout, sizes):
    # Count cells over the rows of the spine and of each strip
    # Rows are cut round the partitions and FEC buffers and their halos, so
    # the rows are the placeable area. Fill, decap and taps are left out.
    print("top utilization")
    boxes = [box_of(c, sizes) for c in layout["components"] if c[0] in PARTITIONS]
    south_top = min(box[3] for box in boxes)
    north_bottom = max(box[1] for box in boxes)
    regions = {"south strip": (layout["die"][1], min(box[1] for box in boxes)),
               "spine": (south_top, north_bottom),
               "north strip": (max(box[3] for box in boxes), layout["die"][3])}
    shares = {}
    for name, (low, high) in regions.items():
        rows = sum(width * 0.27 for _x, y, width in layout["rows"] if low <= y < high)
        cells = 0.0
        for component in layout["components"]:
            cell, master, _x, y, _orient = component
            if FILL.match(master) or cell in PARTITIONS or "fakeram" in master or not low <= y < high:
                continue
            width, height = sizes[master]
            cells += width * height
        if rows <= 0:
            raise CheckError(f"frl_cluster: no rows in the {name}")
        shares[name] = 100.0 * cells / rows
        print(f"  info  {name}: cells {cells:.0f} um2 over rows {rows:.0f} um2, {shares[name]:.1f}%")
    return shares


def check_vt(level, layout, report):
    cells = [master for _name, master, *_ in layout["components"]
             if STANDARD_CELL.match(master) and not PHYSICAL_ONLY.match(master)]
    if not cells:
        raise CheckError(f"{level}: no standard cells found")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    report.check(share <= SLVT_MAX_PCT,
                 f"{level} SLVT share {share:.1f}% ({slvt} of {len(cells)} logic cells, limit {SLVT_MAX_PCT:.0f}%)")
    return share


def check_layers(level, layout, report):
    signal = max((layer_number(name) for name in layout["signal_layers"]), default=0)
    supply = max((layer_number(name) for name in layout["supply_layers"]), default=0)
    if signal == 0 or supply == 0:
        raise CheckError(f"{level}: no routed signal or supply wires found")
    report.check(signal <= SIGNAL_TOP_LAYER[level],
                 f"{level} signal wires up to M{signal} (limit M{SIGNAL_TOP_LAYER[level]})")
    report.check(supply <= SUPPLY_TOP_LAYER[level],
                 f"{level} supply wires up to M{supply} (limit M{SUPPLY_TOP_LAYER[level]})")
    return signal


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", default="build", help="folder with frl_chan/ and frl_cluster/")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    arguments = parser.parse_args()
    build = Path(arguments.build)
    platform = Path(arguments.platform)
    report = Report()
    try:
        lefs = [platform / "lef" / name for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                                                     "fakeram_256x64.lef", "fakeram_256x128.lef")]
        lefs.append(build / "frl_chan" / "frl_chan.lef")
        sizes = read_lef_sizes(lefs)
        partition = read_def(build / "frl_chan" / "final.def")
        top = read_def(build / "frl_cluster" / "final.def")

        utilization = check_partition(partition, sizes, report)
        widest = check_channels(top, sizes, report)
        report_top_utilization(top, sizes)
        print("threshold voltage mix")
        shares = {level: check_vt(level, layout, report) for level, layout in (("frl_chan", partition), ("frl_cluster", top))}
        print("routing layers")
        layers = {level: check_layers(level, layout, report) for level, layout in (("frl_chan", partition), ("frl_cluster", top))}
    except CheckError as error:
        print(f"FAIL check_levels: {error}")
        return 1

    summary = (f"utilization {utilization:.1f}%, widest channel {widest:.2f} um, "
               f"SLVT {shares['frl_chan']:.1f}% / {shares['frl_cluster']:.1f}%, "
               f"signals to M{layers['frl_chan']} / M{layers['frl_cluster']}")
    if report.failures:
        print(f"FAIL check_levels: {len(report.failures)} failed, {summary}")
        return 1
    print(f"PASS check_levels: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
