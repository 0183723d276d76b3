#!/usr/bin/env python3
"""Floorplan check of the placed levels."""

import argparse
import csv
import os
import re
import sys
from pathlib import Path

UTILIZATION_MAX_PCT = 53.0
CHANNEL_MAX_UM = 10.0
TOP_LAYER = {"frl_chan": 5, "frl_cluster": 7}
SUPPLY_TOP_LAYER = {"frl_chan": 5, "frl_cluster": 9}
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MYR90", "FW": "MXR90"}
SCAN_MASTER = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF[HL]QN?x\d+_ASAP7_75t_\w+$")


class CheckError(Exception):
    pass


class Report:
    def __init__(self, level):
        self.level = level
        self.failures = []
        self.passes = 0

    def check(self, ok, what):
        if ok:
            self.passes += 1
            print(f"  pass  {self.level}: {what}")
        else:
            self.failures.append(what)
            print(f"  FAIL  {self.level}: {what}")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"unknown layer {name}")
    return int(match.group(1))


def read_settings(path):
    if not path.is_file():
        raise CheckError(f"settings file {path} is missing")
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$")
    for line in path.read_text().splitlines():
        match = pattern.match(line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def setting(settings, name, count=1):
    if name not in settings:
        raise CheckError(f"setting {name} is missing from the flow settings")
    try:
        values = [float(v) for v in settings[name]]
    except ValueError:
        raise CheckError(f"setting {name} is not numeric: {settings[name]}")
    if len(values) != count:
        raise CheckError(f"setting {name} has {len(values)} values, expected {count}")
    return values[0] if count == 1 else values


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
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if match:
            sections[name] = match.group(1)
    return sections


def statements(section):
    for chunk in section.split(";"):
        chunk = " ".join(chunk.split())
        if chunk.startswith("- "):
            yield chunk[2:]


def read_def(path):
    if not path.is_file():
        raise CheckError(f"DEF {path} is missing")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: UNITS or DIEAREA is missing")
    scale = float(units.group(1))
    sections = def_sections(text)
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in sections:
            raise CheckError(f"{path}: section {name} is missing")

    design = {"die": [int(v) / scale for v in die.groups()], "components": [], "pins": [], "wires": [], "nets": {}}

    for entry in statements(sections["COMPONENTS"]):
        match = re.match(r"(\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not match:
            if "+ UNPLACED" in entry or "+" not in entry:
                name, master = entry.split()[:2]
                raise CheckError(f"{path}: component {name} is not placed")
            raise CheckError(f"{path}: unparsed component: {entry[:80]}")
        name, master, status, x, y, orient = match.groups()
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
        design["components"].append({
            "name": name, "master": master, "status": status, "orient": orient,
            "x": int(x) / scale, "y": int(y) / scale,
            "halo": [int(v) / scale for v in halo.groups()] if halo else None,
        })

    for entry in statements(sections["PINS"]):
        name = entry.split()[0]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        if not layer or not place:
            raise CheckError(f"{path}: pin {name} has no layer or place")
        design["pins"].append({
            "name": name, "layer": layer.group(1), "use": use.group(1) if use else "SIGNAL",
            "x": int(place.group(2)) / scale, "y": int(place.group(3)) / scale,
        })

    for entry in statements(sections["SPECIALNETS"]):
        net = entry.split()[0]
        for segment in re.split(r"\+ ROUTED | NEW ", entry)[1:]:
            words = segment.split()
            layer = words[0]
            width = int(words[1]) / scale if words[1].isdigit() else 0.0
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
            if len(points) < 2:
                continue
            x0, y0 = points[0]
            x1, y1 = points[1]
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = width / 2
            box = [min(x0, x1) / scale, min(y0, y1) / scale, max(x0, x1) / scale, max(y0, y1) / scale]
            if box[0] == box[2]:
                box = [box[0] - half, box[1], box[2] + half, box[3]]
            else:
                box = [box[0], box[1] - half, box[2], box[3] + half]
            design["wires"].append({"net": net, "layer": layer, "box": box})

    for entry in statements(sections["NETS"]):
        net = entry.split()[0]
        design["nets"][net] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return design


def box_of(component, sizes):
    if component["master"] not in sizes:
        raise CheckError(f"no LEF size for {component['master']}")
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def edge_of(pin, die):
    if abs(pin["x"] - die[0]) < 0.5:
        return "west"
    if abs(pin["x"] - die[2]) < 0.5:
        return "east"
    if abs(pin["y"] - die[1]) < 0.5:
        return "south"
    if abs(pin["y"] - die[3]) < 0.5:
        return "north"
    return "inside"


def scan_enable_pins(design, masters):
    """Instances whose SE pin scan_en reaches through buffers and pairs of inverters."""
    net_of = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            net_of[pin] = net
    start = net_of.get(("PIN", "scan_en"))
    reached, queue, enabled = set(), [(start, 0)] if start else [], set()
    while queue:
        net, inverted = queue.pop()
        if (net, inverted) in reached:
            continue
        reached.add((net, inverted))
        for inst, pin in design["nets"][net]:
            master = masters.get(inst, "")
            if pin == "SE" and not inverted:
                enabled.add(inst)
            elif pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINV")) and (inst, "Y") in net_of:
                queue.append((net_of[(inst, "Y")], inverted ^ master.startswith(("INV", "CKINV"))))
    return enabled


def check_common(report, design, settings, sizes, macro_masters):
    die = design["die"]
    width = setting(settings, "die_width")
    height = setting(settings, "die_height")
    report.check(abs(die[2] - die[0] - width) < 0.01 and abs(die[3] - die[1] - height) < 0.01,
                 f"outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um matches the settings")

    # Utilization of cells, taps and macros over the core
    margin = setting(settings, "core_margin")
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"]:
        box = box_of(component, sizes)
        clipped = [max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3])]
        if clipped[2] > clipped[0] and clipped[3] > clipped[1]:
            used += (clipped[2] - clipped[0]) * (clipped[3] - clipped[1])
    utilization = 100.0 * used / core_area

    # Keep-outs round macros
    macros = [c for c in design["components"] if c["master"] in macro_masters]
    cells = [c for c in design["components"] if c["master"] not in macro_masters]
    halo = setting(settings, "macro_halo")
    intruders = []
    for macro in macros:
        keep_out = grow(box_of(macro, sizes), halo if macro_masters[macro["master"]] else 0.0)
        for cell in cells:
            if overlaps(box_of(cell, sizes), keep_out):
                intruders.append(f"{cell['name']} in {macro['name']}")
    report.check(not intruders, f"no cell inside a macro or its halo ({len(intruders)} found)"
                 + (f", first {intruders[0]}" if intruders else ""))
    report.check(all(m["status"] in ("FIXED", "FIRM") for m in macros), "every macro is fixed")

    # Scan flops in place of plain flops
    masters = [c["master"] for c in cells]
    plain = [m for m in masters if PLAIN_FLOP.match(m)]
    scan = [m for m in masters if SCAN_MASTER.match(m)]
    report.check(not plain and scan, f"{len(scan)} scan flops and {len(plain)} plain flops with a scan twin")
    enabled = scan_enable_pins(design, {c["name"]: c["master"] for c in cells})
    scan_names = {c["name"] for c in cells if SCAN_MASTER.match(c["master"])}
    report.check(scan_names and scan_names <= enabled,
                 f"scan_en reaches the SE pin of {len(scan_names & enabled)} of {len(scan_names)} scan flops")

    # Routing layers of pins and supply
    top = TOP_LAYER[report.level]
    signal_pins = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    high = [p["name"] for p in signal_pins if layer_number(p["layer"]) > top]
    report.check(not high, f"signal pins on M{top} or below ({len(high)} above)")
    supply_top = SUPPLY_TOP_LAYER[report.level]
    layers = {w["layer"] for w in design["wires"] if re.fullmatch(r"M\d+", w["layer"])}
    report.check(layers and max(layer_number(l) for l in layers) <= supply_top,
                 f"supply wires on {', '.join(sorted(layers))}, at most M{supply_top}")
    return utilization, macros, signal_pins


def check_partition(report, design, settings, sizes):
    masters = {"fakeram_256x64": True}
    utilization, macros, pins = check_common(report, design, settings, sizes, masters)
    report.check(utilization <= UTILIZATION_MAX_PCT, f"utilization {utilization:.1f}% at most {UTILIZATION_MAX_PCT}%")
    die = design["die"]

    # Line banks: four, in the west half, in facing pairs
    banks = sorted((m for m in macros if m["master"] == "fakeram_256x64"), key=lambda m: m["x"])
    report.check(len(banks) == 4, f"{len(banks)} line banks")
    middle = (die[0] + die[2]) / 2
    centres = [(box_of(b, sizes)[0] + box_of(b, sizes)[2]) / 2 for b in banks]
    report.check(all(c < middle for c in centres), "every line bank is centred in the west half")
    orients = [ORIENT.get(b["orient"], b["orient"]) for b in banks]
    report.check(orients == ["MY", "R0", "MY", "R0"], f"bank orientations {orients}, pins facing in pairs")
    if len(banks) == 4:
        channel = setting(settings, "bank_channel")
        gaps = [box_of(banks[i + 1], sizes)[0] - box_of(banks[i], sizes)[2] for i in (0, 2)]
        report.check(all(abs(g - channel) < 0.5 for g in gaps), f"shared channels {gaps[0]:.2f} and {gaps[1]:.2f} um")

    # Pins on the south edge, grouped by kind
    edges = {edge_of(p, die) for p in pins}
    report.check(edges == {"south"}, f"every signal pin on the spine-facing south edge ({sorted(edges)})")
    for pattern, span_name in (("grp_in_", "pins_in_span"), ("lane_out_", "pins_out_span")):
        low, high = setting(settings, span_name, 2)
        group = [p for p in pins if p["name"].startswith(pattern)]
        inside = [p for p in group if low <= p["x"] <= high]
        report.check(group and len(inside) == len(group),
                     f"{len(inside)} of {len(group)} {pattern}* pins within {low:.0f} to {high:.0f} um")
    supply = {p["name"] for p in design["pins"] if p["use"] in ("POWER", "GROUND") and p["layer"] == "M5"}
    report.check({"VDD", "VSS"} <= supply, "supply pins on the M5 straps")
    return utilization


def check_top(report, design, settings, sizes, bumps_path):
    masters = {"frl_chan": False, "fakeram_256x128": True}
    utilization, macros, pins = check_common(report, design, settings, sizes, masters)
    die = design["die"]

    # Partitions 2x2 round the spine, pin edges facing it
    chans = [m for m in macros if m["master"] == "frl_chan"]
    report.check(len(chans) == 4, f"{len(chans)} partitions")
    if len(chans) != 4:
        return utilization
    boxes = [box_of(c, sizes) for c in chans]
    north = [c for c, b in zip(chans, boxes) if b[1] > (die[1] + die[3]) / 2]
    south = [c for c, b in zip(chans, boxes) if b[1] <= (die[1] + die[3]) / 2]
    report.check(len(north) == 2 and all(ORIENT[c["orient"]] == "R0" for c in north), "north partitions in R0")
    report.check(len(south) == 2 and all(ORIENT[c["orient"]] == "MX" for c in south), "south partitions in MX")
    spine = [max(b[3] for c, b in zip(chans, boxes) if c in south), min(b[1] for c, b in zip(chans, boxes) if c in north)]
    report.check(spine[1] - spine[0] >= 84.0, f"spine {spine[0]:.2f} to {spine[1]:.2f} um, {spine[1] - spine[0]:.2f} um tall")

    # Channels other than the spine, partition by partition
    middle_x = (die[0] + die[2]) / 2
    channels = {}
    for chan, box in zip(chans, boxes):
        name = chan["name"]
        if box[0] < middle_x:
            channels[f"west of {name}"] = box[0] - die[0]
            neighbours = [b for b in boxes if b[0] >= middle_x and abs(b[1] - box[1]) < 1.0]
            channels[f"east of {name}"] = neighbours[0][0] - box[2] if neighbours else -1.0
        else:
            channels[f"east of {name}"] = die[2] - box[2]
        if chan in south:
            channels[f"south of {name}"] = box[1] - die[1]
        else:
            channels[f"north of {name}"] = die[3] - box[3]
    for name, value in channels.items():
        report.check(0 <= value <= CHANNEL_MAX_UM, f"channel {name} {value:.2f} um, at most {CHANNEL_MAX_UM} um")

    # FEC buffers in the spine
    buffers = [m for m in macros if m["master"] == "fakeram_256x128"]
    inside = [b for b in buffers if spine[0] <= box_of(b, sizes)[1] and box_of(b, sizes)[3] <= spine[1]]
    report.check(len(buffers) == 4 and len(inside) == 4, f"{len(inside)} of {len(buffers)} FEC buffers in the spine")
    report.check(all(ORIENT[b["orient"]] == "R0" for b in buffers), "FEC buffers in R0, pins facing west")

    # Pins on their edges
    corridor = setting(settings, "corridor_x", 2)
    rules = [
        ("rx_", "west", lambda p: spine[0] <= p["y"] <= spine[1]),
        ("tx_", "east", lambda p: spine[0] <= p["y"] <= spine[1]),
        ("nbr_xbar_in", "north", lambda p: corridor[0] <= p["x"] <= corridor[1]),
        ("nbr_xbar_out", "south", lambda p: corridor[0] <= p["x"] <= corridor[1]),
        ("ring_", "south", lambda p: True),
        ("scan_", "south", lambda p: True),
        ("test_mode", "south", lambda p: True),
        ("clk", "west", lambda p: abs(p["y"] - (spine[0] + spine[1]) / 2) < 5.0),
        ("rst_n", "west", lambda p: abs(p["y"] - (spine[0] + spine[1]) / 2) < 5.0),
    ]
    for prefix, edge, where in rules:
        group = [p for p in pins if p["name"] == prefix or (prefix.endswith("_") and p["name"].startswith(prefix))
                 or (prefix.startswith("nbr") and p["name"].startswith(prefix + "["))]
        good = [p for p in group if edge_of(p, die) == edge and where(p)]
        report.check(group and len(good) == len(group), f"{len(good)} of {len(group)} {prefix} pins on the {edge} edge in place")

    # Neighbour bus registers: entry north, spine stage in the spine, exit south
    stages = [
        ("entry", r"u_nbr_pass\.entry\\?\[", max(b[3] for b in boxes), die[3]),
        ("spine", r"u_nbr_pass\.spine\\?\[", spine[0], spine[1]),
        ("exit", r"u_nbr_pass\.bus_out\\?\[", die[1], min(b[1] for b in boxes)),
    ]
    for name, pattern, low, high in stages:
        stage = [c for c in design["components"] if re.match(pattern, c["name"])]
        inside = [c for c in stage if low <= c["y"] and box_of(c, sizes)[3] <= high
                  and corridor[0] - 20.0 <= c["x"] <= corridor[1] + 20.0]
        report.check(stage and len(inside) == len(stage),
                     f"{len(inside)} of {len(stage)} bus {name} registers between {low:.2f} and {high:.2f} um by the corridor")

    # Supply straps: M7 out of the corridor over the partitions, the top's M5 off them
    in_corridor = [w for w in design["wires"] if w["layer"] == "M7"
                   and w["box"][0] < corridor[1] and w["box"][2] > corridor[0]
                   and any(overlaps(w["box"], b) for b in boxes)]
    report.check(not in_corridor, f"no M7 strap in the corridor over a partition ({len(in_corridor)} found)")
    over = [w for w in design["wires"] if w["layer"] == "M5" and any(overlaps(w["box"], b) for b in boxes)]
    report.check(not over, f"no top M5 supply over a partition ({len(over)} found)")

    # Bumps: a checkerboard whose pads each cover a strap of their own rail
    if not bumps_path.is_file():
        raise CheckError(f"bump list {bumps_path} is missing")
    with bumps_path.open() as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows or set(rows[0]) != {"net", "x_um", "y_um", "size_um"}:
        raise CheckError(f"{bumps_path}: unreadable bump list")
    pitch = setting(settings, "bump_pitch")
    uncovered = []
    alternation = True
    straps = [w for w in design["wires"] if w["layer"] == "M9"]
    for row in rows:
        x, y, size = float(row["x_um"]), float(row["y_um"]), float(row["size_um"])
        pad = [x - size / 2, y - size / 2, x + size / 2, y + size / 2]
        if not any(w["net"] == row["net"] and overlaps(w["box"], pad) for w in straps):
            uncovered.append(row)
        for other in rows:
            step = abs(float(other["x_um"]) - x) + abs(float(other["y_um"]) - y)
            if abs(step - pitch) < 0.01 and other["net"] == row["net"]:
                alternation = False
    report.check(not uncovered, f"{len(rows) - len(uncovered)} of {len(rows)} bump pads cover an M9 strap of their rail")
    report.check(alternation, "neighbouring bumps alternate VDD and VSS")
    return utilization


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", choices=sorted(TOP_LAYER))
    parser.add_argument("--build", default="build", help="build folder")
    parser.add_argument("--stage", default="place", help="stage whose DEF is read")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=FILE",
                        help="read this DEF for a level instead")
    args = parser.parse_args()

    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
    build = Path(args.build)
    overrides = dict(item.split("=", 1) for item in args.defs)
    failed = False
    for level in args.levels:
        report = Report(level)
        def_path = Path(overrides.get(level, build / level / f"{args.stage}.def"))
        print(f"check_floorplan: {level} from {def_path}")
        try:
            settings = read_settings(Path("flow") / f"{level}.cfg.tcl")
            lefs = [platform / "lef/asap7sc7p5t_28_L_1x_220121a.lef", platform / "lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
            if level == "frl_chan":
                lefs.append(platform / "lef/fakeram_256x64.lef")
            else:
                lefs += [platform / "lef/fakeram_256x128.lef", build / "frl_chan/frl_chan.lef"]
            sizes = read_lef_sizes(lefs)
            design = read_def(def_path)
            if level == "frl_chan":
                utilization = check_partition(report, design, settings, sizes)
            else:
                utilization = check_top(report, design, settings, sizes, Path("flow/frl_cluster.bumps.csv"))
            print(f"check_floorplan: {level} utilization {utilization:.1f}%")
        except CheckError as error:
            report.failures.append(str(error))
            print(f"  FAIL  {level}: {error}")
        print(f"check_floorplan: {level}: {report.passes} passed, {len(report.failures)} failed")
        failed |= bool(report.failures)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
