#!/usr/bin/env python3

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=pathlib.Path, help="design JSON inside the patched copy")
    parser.add_argument("--root", required=True, help="the copy's folder, relative to the project")
    parser.add_argument("--copied", nargs="+", default=["rtl/", "tb/"], help="folders that the copy holds")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    moved = 0

    def relocate(path):
        nonlocal moved
        if any(path.startswith(prefix) for prefix in args.copied):
            moved += 1
            return f"{args.root}/{path}"
        return path

    design["files"] = [relocate(path) for path in design["files"]]
    design["bench"]["files"] = [relocate(path) for path in design["bench"]["files"]]
    for path in design["files"] + design["bench"]["files"]:
        if not pathlib.Path(path).is_file():
            sys.exit(f"design_paths: {path} is missing")
    if moved == 0:
        sys.exit(f"design_paths: no path of {args.design} lies in {args.copied}")
    args.design.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design_paths: {args.design}: {moved} paths now under {args.root}")


if __name__ == "__main__":
    main()
