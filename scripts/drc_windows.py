#!/usr/bin/env python3
"""Windows of the sign-off DRC draws, and the share of the die that they cover.

Each draw folder holds the window files that the sign-off DRC wrote
(drc/window*.gds). A window is the grid square of the die that holds the centre
of its via cuts, on the 10 um grid that the sign-off draws from.
"""
import argparse
import glob
import math
import os
import sys

import klayout.db as db

CUT_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)   # V1 to V8
WINDOW_UM = 10.0


def squares_of(folder, step_x, step_y):
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not paths:
        sys.exit(f"drc_windows: no window files in {folder}/drc")
    squares = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.DBox()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in CUT_LAYERS:
                box += top.dbbox_per_layer(index)
        if box.empty():
            sys.exit(f"drc_windows: no via cut in {path}")
        squares.add((int(box.center().x // step_x), int(box.center().y // step_y)))
    return len(paths), squares


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("folders", nargs="+", help="sign-off output folders of the draws")
    parser.add_argument("--before", help="GDS before a metal change: report how much of the change the windows hold")
    parser.add_argument("--after", help="GDS after the change")
    args = parser.parse_args()

    columns = math.ceil(args.width / WINDOW_UM)
    rows = math.ceil(args.height / WINDOW_UM)
    step_x, step_y = args.width / columns, args.height / rows
    total = columns * rows
    union = set()
    for folder in args.folders:
        files, squares = squares_of(folder, step_x, step_y)
        if len(squares) != files:
            sys.exit(f"drc_windows: {folder}: {files} window files fall into {len(squares)} squares")
        union |= squares
        print(f"{folder}: {len(squares)} windows of {total}")
    print(f"union: {len(union)} of {total} windows, {100 * len(union) / total:.1f}% of the die")
    if args.before and args.after:
        changed_in_windows(args.before, args.after, union, step_x, step_y)


# The shapes that differ between two GDS files, on every layer, against the
# grid squares that the draws checked.
def changed_in_windows(before_path, after_path, union, step_x, step_y):
    layouts = []
    for path in (before_path, after_path):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    before, after = layouts
    dbu = before.dbu
    changed = db.Region()
    for info in {(i.layer, i.datatype) for layout in layouts for i in layout.layer_infos()}:
        regions = []
        for layout in layouts:
            index = layout.find_layer(*info)
            regions.append(db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec(index)))
        changed += regions[0] ^ regions[1]
    changed.merge()
    if changed.is_empty():
        sys.exit("drc_windows: the two GDS files do not differ")
    checked = db.Region()
    for column, row in union:
        checked.insert(db.Box(round(column * step_x / dbu), round(row * step_y / dbu),
                              round((column + 1) * step_x / dbu), round((row + 1) * step_y / dbu)))
    inside = (changed & checked).area()
    outside = [polygon for polygon in changed.each() if (db.Region(polygon) & checked).area() < polygon.area()]
    print(f"change: {changed.count()} shapes, {changed.area() * dbu * dbu:.3f} um2, "
          f"{100 * inside / changed.area():.1f}% of it in checked windows, {len(outside)} shapes reach outside them")


if __name__ == "__main__":
    main()
