import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the layouts of its cells into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--abstract", default="",
                        help="regular expression of cells without a layout, written as empty black boxes")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The reader takes relative LEF paths from the DEF's folder, which loses
    # their cells and vias with a warning only, so every LEF is named in full.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    # Every macro takes its LEF view first, so that the cells without a GDS keep
    # their pins and outline instead of becoming empty ghost cells. The view's
    # obstructions are a keep-out for the router, not metal, and stay out.
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_obstructions = False
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")
    used = {layout.cell(index).name for index in top.called_cells()}

    # VIA CELLS
    # The top's via cells take its name as a prefix, since a block's GDS holds via
    # cells of the same names with other enclosures, which would replace them.
    for cell in layout.each_cell():
        if cell.name != args.top and cell.name not in macros:
            cell.name = f"{args.top}_{cell.name}"

    # CELL LAYOUTS
    # A cell from the kit's GDS replaces the view that the LEF gave it.
    drawn = set()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
        layout.read(path, merge)

    abstract = re.compile(args.abstract) if args.abstract else None
    placed = used & macros
    missing = sorted(name for name in placed - drawn if not (abstract and abstract.fullmatch(name)))
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout: {', '.join(missing[:10])}")
    # The kit ships no layout for its SRAMs, so they are written as empty cells,
    # as a stock block streams them. Their LEF pins and rails drawn as metal
    # would be judged as the top's own, 24 nm rail-to-pin gaps included.
    views = sorted(placed - drawn)
    for name in views:
        layout.cell(name).clear()
        print(f"gds: {name} is written as an empty black box")

    # Only the top's own tree is written, so library cells that it never places
    # stay out.
    top.write(args.out)
    print(f"gds: {args.out}, {len(placed)} kinds of cell placed, {len(placed & drawn)} from the kit's GDS")


if __name__ == "__main__":
    main()
