#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    before, after = layouts
    layers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    if not layers:
        sys.exit("mask_diff: no layers read")

    changed = []
    print("layer      before_shapes  after_shapes  xor_um2")
    for layer, datatype in layers:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            top = layout.cell(args.top)
            if top is None:
                sys.exit(f"mask_diff: no cell {args.top}")
            regions.append(db.Region() if index is None else db.Region(top.begin_shapes_rec(index)))
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        print(f"{layer}/{datatype:<8} {regions[0].count():>13} {regions[1].count():>13}  {area:.4f}")
        if not difference.is_empty():
            changed.append(f"{layer}/{datatype}")
    print(f"mask_diff: changed layers {' '.join(changed) or 'none'}")


if __name__ == "__main__":
    main()
