import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams the routed lane DEF with the kit's cell layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ THE DEF
    # The technology's LEF/DEF options give the layer map, with pins on datatype 251
    # and labels on 2 as in the kit's cells. Its own LEF paths count from the DEF's
    # folder, so every LEF is named here in full, or the vias are lost with a warning.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    placed = {layout.cell(index).name for index in top.called_cells()} & macros

    # CELL LAYOUTS
    # Each cell's layout from the kit replaces the view that its LEF gave it.
    drawn = set()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
        layout.read(path, merge)
    missing = sorted(placed - drawn)
    if missing:
        sys.exit(f"gds: {len(missing)} placed cells have no layout, such as {', '.join(missing[:10])}")

    # PINS
    pins = {}
    for info in layout.layer_infos():
        if info.datatype == 251:
            count = top.shapes(layout.layer(info)).size()
            if count:
                pins[f"{info.layer}/{info.datatype}"] = count
    if not pins:
        sys.exit("gds: the top cell has no pin shapes on datatype 251")

    # Only the top cell's own tree is written, so that library cells it never places
    # stay out.
    top.write(args.out)
    print(f"gds: {args.out}, {len(placed)} kinds of cell, pins " +
          ", ".join(f"{key}: {count}" for key, count in sorted(pins.items())))


if __name__ == "__main__":
    main()
