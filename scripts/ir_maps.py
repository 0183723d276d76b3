#!/usr/bin/env python3
"""Drop maps of one level from the sign-off command's instance voltages."""

import argparse
import csv
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_ir import colour, write_png  # noqa: E402


def read_voltages(path):
    if not path.is_file():
        sys.exit(f"ir maps: {path} is missing")
    xs, ys, volts = [], [], []
    with open(path) as table:
        reader = csv.DictReader(table)
        needed = {"X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            sys.exit(f"ir maps: {path} lacks the columns {', '.join(sorted(needed))}")
        for row in reader:
            try:
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                volts.append(float(row["Voltage"]))
            except ValueError:
                sys.exit(f"ir maps: unparsed line in {path}: {row}")
    if not volts:
        sys.exit(f"ir maps: {path} holds no instance")
    return np.array(xs), np.array(ys), np.array(volts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_folder", help="the sign-off run's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the sign-off drop analysis, in V")
    parser.add_argument("--limit", type=float, required=True, help="the level's drop limit, in percent")
    parser.add_argument("--prefix", required=True, help="start of the picture files' names, with their folder")
    parser.add_argument("--pixel", type=float, default=0.5, help="um a pixel")
    args = parser.parse_args()

    # Take each instance's drop from its rail's nominal voltage
    folder = Path(args.ir_folder)
    for net in ("VDD", "VSS"):
        xs, ys, volts = read_voltages(folder / f"{net}.voltage.csv")
        drops = args.supply - volts if net == "VDD" else volts
        width = int(xs.max() / args.pixel) + 2
        height = int(ys.max() / args.pixel) + 2

        # Keep the worst drop that falls in each pixel, white where none does
        worst = np.full((height, width), -1.0)
        columns = (xs / args.pixel).astype(int)
        rows = height - 1 - (ys / args.pixel).astype(int)
        np.maximum.at(worst, (rows, columns), drops)
        image = np.full((height, width, 3), 255, dtype=np.uint8)
        filled = worst >= 0
        image[filled] = colour(worst[filled], args.limit / 100 * args.supply)
        picture = Path(f"{args.prefix}_{net}.png")
        picture.parent.mkdir(parents=True, exist_ok=True)
        write_png(picture, image)
        print(f"ir maps: {net} worst {100 * drops.max() / args.supply:.2f}% of {args.supply} V over "
              f"{len(drops)} instances, wrote {picture} (blue 0, red {args.limit}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
