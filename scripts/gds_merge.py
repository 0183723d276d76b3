#!/usr/bin/env python3
"""GDS merge of a routed level."""

import argparse
import fnmatch
import os
import sys
import tempfile
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


def platform_layer_map(platform):
    technology = Path(platform) / "KLayout" / "asap7.lyt"
    if not technology.is_file():
        sys.exit(f"gds_merge: {technology} is missing")
    text = ElementTree.parse(technology).find("reader-options/lefdef/layer-map")
    if text is None or not text.text:
        sys.exit(f"gds_merge: {technology} has no LEF/DEF layer map")
    # The map is written as layer_map('NAME : L/D';...)
    entries = text.text.strip()
    if not entries.startswith("layer_map(") or not entries.endswith(")"):
        sys.exit(f"gds_merge: cannot read the layer map of {technology}")
    layer_map = db.LayerMap()
    for entry in entries[len("layer_map("):-1].split(";"):
        layer_map.map(entry.strip().strip("'"))
    return layer_map


def die_area(def_file):
    units = None
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                xs = numbers[0::2]
                ys = numbers[1::2]
                return ((max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units)
            elif words[:1] == ["COMPONENTS"]:
                break
    sys.exit(f"gds_merge: no die area in {def_file}")


def gds_unit(files):
    units = set()
    for name in files:
        probe_options = db.LoadLayoutOptions()
        probe_options.create_other_layers = False
        probe_options.layer_map = db.LayerMap()
        probe = db.Layout()
        probe.read(name, probe_options)
        units.add(round(probe.dbu, 9))
    if len(units) != 1:
        sys.exit(f"gds_merge: the layouts use different database units {sorted(units)}")
    return units.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default="fakeram*",
                        help="cells that may stay without layout (glob)")
    args = parser.parse_args()

    # Read the DEF with empty cells for every macro
    # The LEF paths are given whole, since the reader would otherwise look for
    # them beside the DEF and drop the vias with a warning only.
    config = db.LEFDEFReaderConfiguration()
    config.layer_map = platform_layer_map(args.platform)
    config.create_other_layers = False
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_pins = True
    config.pins_datatype = 251
    config.produce_labels = True
    config.labels_datatype = 2
    config.produce_routing = True
    config.produce_via_geometry = True
    # Read the DEF at the database unit of the cell layouts
    # A GDS read into a layout of another unit takes its own unit over, and
    # the shapes already read from the DEF would then shrink with it.
    config.dbu = gds_unit(args.gds)
    print(f"gds_merge: database unit {config.dbu} um")
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.dbu = config.dbu
    print(f"gds_merge: reading {args.def_file}")
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_merge: the DEF gave {len(tops)} top cells")
    top_name = tops[0].name

    # Fill the macro cells from their layouts
    # The DEF's macro cells are placeholders, which a read fills. A cell that
    # a later file defines again, such as a standard cell inside a partition's
    # GDS, keeps its first layout.
    # A partition's GDS holds via cells that its own DEF named as the top's
    # DEF names its own, and the same name can stand for other shapes (run 6's
    # top drew VIA45_1_2_58_58 with a taller M4 than the partition). Such a
    # cell is renamed after its partition before the read, so that neither
    # layout takes the other's via.
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    with tempfile.TemporaryDirectory() as scratch:
        for gds in args.gds:
            print(f"gds_merge: reading {gds}")
            part = db.Layout()
            part.read(gds)
            vias = [cell for cell in part.each_cell() if cell.name.startswith("VIA_")]
            if vias:
                owner = part.top_cells()[0].name
                for cell in vias:
                    cell.name = f"{owner}_{cell.name}"
                renamed = os.path.join(scratch, f"{owner}.gds")
                part.write(renamed)
                print(f"gds_merge: {len(vias)} via cells of {owner} renamed after it")
                gds = renamed
            layout.read(gds, gds_options)

    # Drop library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.name != top_name:
            layout.prune_cell(cell.cell_index(), -1)

    # Check that every used cell has a layout
    top = layout.cell(top_name)
    empty = []
    used = 0
    for index in top.called_cells():
        cell = layout.cell(index)
        used += 1
        if cell.is_ghost_cell() or cell.is_empty():
            empty.append(cell.name)
    allowed = [name for name in empty if fnmatch.fnmatch(name, args.allow_empty)]
    missing = sorted(set(empty) - set(allowed))
    print(f"gds_merge: {used} cells used, {len(allowed)} without layout as allowed ({', '.join(sorted(set(allowed))) or 'none'})")
    if missing:
        sys.exit(f"gds_merge: no layout for {', '.join(missing)}")

    # Check the outline against the DEF's die area
    die = die_area(args.def_file)
    box = top.dbbox()
    if (box.width() > die[0] * 1.01 + 1.0 or box.width() < die[0] * 0.9):
        sys.exit(f"gds_merge: the layout is {box.width():.2f} um wide against a die of {die[0]:.2f} um")

    # Write the GDS with the cells kept as instances
    layout.write(args.out)
    print(f"gds_merge: wrote {args.out}, top cell {top_name}")


if __name__ == "__main__":
    main()
