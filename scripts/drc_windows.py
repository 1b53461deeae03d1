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


if __name__ == "__main__":
    main()
