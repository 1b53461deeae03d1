#!/usr/bin/env python3

import argparse
import hashlib
import sys
from pathlib import Path

import klayout.db as db

FILES = [
    "lane/pnr/5_2_route.odb", "lane/pnr/6_final.odb", "lane/final/mlse_lane.def", "lane/final/mlse_lane.v",
    "lane/final/mlse_lane.spef", "lane/abstract/mlse_lane.lef", "lane/abstract/mlse_lane_slow.lib",
    "lane/abstract/mlse_lane_fast.lib", "lane/final/mlse_lane.gds",
    "top/pnr/5_2_route.odb", "top/pnr/6_final.odb", "top/final/mlse_top.def", "top/final/mlse_top.v",
    "top/final/mlse_top.spef", "top/final/mlse_top.gds",
]


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# GDS files carry the time they were written, so they are compared by content.
def same_layout(first, second):
    layouts = []
    for path in (first, second):
        layout = db.Layout()
        layout.read(str(path))
        layouts.append(layout)
    return db.LayoutDiff().compare(layouts[0], layouts[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, type=Path, help="build folder of the release run")
    parser.add_argument("--build", required=True, type=Path, help="build folder of the rebuild")
    args = parser.parse_args()

    failed = 0
    for name in FILES:
        first, second = args.reference / name, args.build / name
        if not first.is_file() or not second.is_file():
            print(f"MISSING {name}")
            failed += 1
            continue
        left, right = md5(first), md5(second)
        if left == right:
            verdict = "equal"
        elif name.endswith(".gds") and same_layout(first, second):
            verdict = "equal layout, other write time"
        else:
            verdict = "DIFFERENT"
            failed += 1
        print(f"{name:36} {left} {right} {verdict}")
    print(f"compare_builds: {len(FILES) - failed} of {len(FILES)} files equal")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
