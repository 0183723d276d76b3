#!/usr/bin/env python3
"""Picture of the cells that a change added and removed."""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_ir import write_png  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path):
    """Units, die box and placed components of a DEF: name -> (master, x, y)."""
    units = None
    die = None
    cells = {}
    in_components = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                pending += line.strip() + " "
                if pending.rstrip().endswith(";"):
                    match = COMPONENT.match(pending)
                    if match:
                        name, master, x, y = match.groups()
                        cells[name] = (master, int(x), int(y))
                    pending = ""
    if units is None or die is None or not cells:
        raise SystemExit(f"eco picture: {path} has no units, die or components")
    return units, die, cells


def read_macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the released layout")
    parser.add_argument("--after", required=True, help="DEF of the changed layout")
    parser.add_argument("--lef", nargs="+", default=[], help="LEFs of the macros to outline")
    parser.add_argument("--width", type=int, default=700, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"eco picture: reading {args.before}")
    units, die, before = read_def(args.before)
    print(f"eco picture: reading {args.after}")
    _, _, after = read_def(args.after)
    sizes = read_macro_sizes(args.lef)

    # Scale the die to the picture
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = np.full((height, args.width, 3), 255, dtype=np.uint8)

    def pixel(x, y):
        column = min(args.width - 1, max(0, int((x - die[0]) * scale)))
        row = min(height - 1, max(0, height - 1 - int((y - die[1]) * scale)))
        return row, column

    # Shade the macros and mark release 1.0's logic in grey
    macros = 0
    for name, (master, x, y) in after.items():
        if master in sizes:
            width, tall = sizes[master]
            top_row, left = pixel(x, y + tall * units)
            bottom_row, right = pixel(x + width * units, y)
            image[top_row:bottom_row + 1, left:right + 1] = (205, 222, 240)
            macros += 1
    for name, (master, x, y) in after.items():
        if master not in sizes and not PHYSICAL_ONLY.match(master) and name in before:
            image[pixel(x, y)] = (170, 170, 170)

    # Draw removed cells in red and added ones in green, flops darker
    removed = [cell for name, cell in before.items() if name not in after and not PHYSICAL_ONLY.match(cell[0])]
    added = [cell for name, cell in after.items() if name not in before and not PHYSICAL_ONLY.match(cell[0])]
    for master, x, y in removed:
        row, column = pixel(x, y)
        image[max(0, row - 1):row + 2, max(0, column - 1):column + 2] = (220, 30, 30)
    for master, x, y in added:
        row, column = pixel(x, y)
        shade = (0, 110, 0) if master.startswith("DFF") or master.startswith("SDF") else (40, 190, 40)
        image[max(0, row - 1):row + 2, max(0, column - 1):column + 2] = shade
    write_png(Path(args.out), image)
    print(f"eco picture: {len(added)} cells added, {len(removed)} removed, {macros} macros, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
