#!/usr/bin/env python3
"""Supply current of each region of the cluster, for the grid derivation."""

import argparse
import csv
import re
import sys
from pathlib import Path

SUPPLY_V = 0.63
VIRUS_FACTOR = 1.25
MACRO_W = 3e-3
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+$")


def read_power(path):
    if not path.is_file():
        sys.exit(f"grid currents: instance power {path} is missing")
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        if not reader.fieldnames or "total_w" not in reader.fieldnames:
            sys.exit(f"grid currents: {path} has no total_w column")
        return {row["instance"].replace("\\", ""): float(row["total_w"]) for row in reader}


def read_components(path):
    if not path.is_file():
        sys.exit(f"grid currents: DEF {path} is missing")
    text = path.read_text()
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match or not units:
        sys.exit(f"grid currents: {path} has no COMPONENTS or UNITS")
    scale = int(units.group(1))
    for entry in match.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        found = re.match(r"- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", entry)
        if not found:
            sys.exit(f"grid currents: unparsed component {entry[:80]}")
        name, master, x, y = found.groups()
        yield name.replace("\\", ""), master, int(x) / scale, int(y) / scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="folder with frl_chan/ and frl_cluster/")
    parser.add_argument("--partition-power", required=True)
    parser.add_argument("--top-power", required=True)
    parser.add_argument("--corridor", nargs=2, type=float, default=(289.024, 319.024))
    args = parser.parse_args()
    build = Path(args.build)

    # Find the spine, the strips and the bus fences from the partitions' places
    top_power = read_power(Path(args.top_power))
    partition_power = read_power(Path(args.partition_power))
    components = list(read_components(build / "frl_cluster" / "final.def"))
    rows = sorted({y for name, master, x, y in components if master == "frl_chan"})
    if len(rows) != 2:
        sys.exit("grid currents: the top DEF does not hold two partition rows")
    height = 85.32
    south_top, north_bottom = rows[0] + height, rows[1]
    spine_middle = (south_top + north_bottom) / 2
    corridor_x0, corridor_x1 = args.corridor

    def region(master, x, y):
        if "fakeram" in master:
            return "FEC buffers (SRAM)"
        in_corridor = corridor_x0 <= x <= corridor_x1
        if y >= north_bottom + height:
            return "north strip, bus" if in_corridor else "north strip, other"
        if y < rows[0]:
            return "south strip, bus" if in_corridor else "south strip, other"
        if in_corridor and abs(y - spine_middle) <= 15.0:
            return "spine bus fence"
        return "spine logic"

    # Sum the top's regions
    totals = {}
    for name, master, x, y in components:
        if master == "frl_chan" or PHYSICAL_ONLY.match(master):
            continue
        watts = MACRO_W if "fakeram" in master else top_power.get(name, 0.0)
        key = region(master, x, y)
        count, power = totals.get(key, (0, 0.0))
        totals[key] = (count + 1, power + watts)

    # Sum one partition, its line banks apart
    partition_cells = {}
    for name, master, x, y in read_components(build / "frl_chan" / "final.def"):
        if PHYSICAL_ONLY.match(master):
            continue
        key = "line banks (SRAM)" if "fakeram" in master else "partition logic"
        watts = MACRO_W if "fakeram" in master else partition_power.get(name, 0.0)
        count, power = partition_cells.get(key, (0, 0.0))
        partition_cells[key] = (count + 1, power + watts)

    print(f"{'region':26} {'cells':>7} {'mW':>8} {'mA at 1.25x':>12}")
    grand = 0.0
    for key in sorted(totals):
        count, watts = totals[key]
        grand += watts
        print(f"{key:26} {count:7} {watts * 1e3:8.2f} {watts * VIRUS_FACTOR / SUPPLY_V * 1e3:12.2f}")
    for key in sorted(partition_cells):
        count, watts = partition_cells[key]
        grand += 4 * watts
        print(f"{key + ', each':26} {count:7} {watts * 1e3:8.2f} {watts * VIRUS_FACTOR / SUPPLY_V * 1e3:12.2f}")
    print(f"{'whole cluster':26} {'':7} {grand * 1e3:8.2f} {grand * VIRUS_FACTOR / SUPPLY_V * 1e3:12.2f}")
    print(f"every SRAM counts {MACRO_W * 1e3:.0f} mW, the other cells their workload power")


if __name__ == "__main__":
    main()
