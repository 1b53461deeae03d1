#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The floorplan sets the starting utilization to the target, and the
# floorplan check holds it there within a point. This check does the same.
TOLERANCE = 1.0

# Fillers and decaps close the rows after routing. They are counted apart and
# never as cells, or a routed core would read as full.
FILL = re.compile(r"^(FILLER|DECAP)")


class CheckError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not path.is_file():
            raise CheckError(f"missing input: {path}")
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
            elif name and words[:2] == ["END", name]:
                name = None
    if not sizes:
        raise CheckError("the LEF files give no cell sizes")
    return sizes


def read_def(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"missing input: {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    start = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    end = text.find("END COMPONENTS")
    if not (units and die and start) or end < 0:
        raise CheckError(f"{path} lacks UNITS, a rectangular DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    x1, y1, x2, y2 = (int(value) / scale for value in die.groups())
    masters = []
    for entry in text[start.end():end].split(";"):
        entry = entry.strip()
        if not entry:
            continue
        found = re.match(r"^-\s+(\S+)\s+(\S+)", entry)
        if not found:
            raise CheckError(f"{path}: cannot read the component entry '{entry[:60]}'")
        masters.append(found.group(2))
    if len(masters) != int(start.group(1)):
        raise CheckError(f"{path}: {len(masters)} components read, the header gives {start.group(1)}")
    rows = []
    for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in found.groups())
        rows.append((x / scale, y / scale, count_x * step_x / scale, count_y, step_y / scale))
    name = re.search(r"^DESIGN (\S+) ;", text, re.M)
    return {"name": name.group(1) if name else None, "die": (x1, y1, x2, y2), "masters": masters, "rows": rows}


def core_area(design):
    rows = design["rows"]
    if len(rows) < 2:
        raise CheckError("the DEF has fewer than two rows, so the core cannot be measured")
    heights = sorted({row[1] for row in rows})
    row_height = heights[1] - heights[0]
    x1 = min(row[0] for row in rows)
    x2 = max(row[0] + row[2] for row in rows)
    y1 = heights[0]
    y2 = heights[-1] + row_height
    return (x2 - x1) * (y2 - y1)


def measure(design, sizes, level, blocks, srams):
    cells = blocked = macros = fill = 0.0
    for master in design["masters"]:
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        if master in blocks:
            blocked += sizes[master]
        elif master in srams:
            macros += sizes[master]
        elif FILL.match(master):
            fill += sizes[master]
        else:
            cells += sizes[master]
    if level == "lane":
        area = core_area(design)
    else:
        x1, y1, x2, y2 = design["die"]
        area = (x2 - x1) * (y2 - y1) - blocked
    return 100.0 * (cells + macros) / area, cells, macros, fill, area


# The own cells of each hardened block, from its DEF, with every placed
# instance of it in the top. Fillers and decaps are left out as above.
def block_cells(paths, sizes, blocks, top):
    own = {}
    for path in paths:
        block = read_def(path)
        if block["name"] not in blocks:
            raise CheckError(f"{path} holds {block['name']}, which no --block names")
        count = top["masters"].count(block["name"])
        if count == 0:
            raise CheckError(f"the top places no {block['name']}")
        area = 0.0
        for master in block["masters"]:
            if master not in sizes:
                raise CheckError(f"no LEF size for {master} of {path}")
            if not FILL.match(master):
                area += sizes[master]
        own[block["name"]] = (count, area, path)
    return own


def integrated(design, own, cells, macros):
    x1, y1, x2, y2 = design["die"]
    die = (x2 - x1) * (y2 - y1)
    blocks = sum(count * area for count, area, _ in own.values())
    return 100.0 * (cells + macros + blocks) / die, blocks, die


def main():
    parser = argparse.ArgumentParser(description="utilization of one level as the plan defines it")
    parser.add_argument("--level", choices=("lane", "top"), required=True,
                        help="lane: cells over the core; top: own cells and SRAMs over the die less the blocks")
    parser.add_argument("--start-def", type=Path, required=True, help="DEF of the floorplan, before placement")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="DEF of the latest stage")
    parser.add_argument("--lef", type=Path, action="append", default=[], required=True)
    parser.add_argument("--block", action="append", default=[], help="hardened block, outside this level's area")
    parser.add_argument("--sram", action="append", default=[], help="SRAM macro, counted with the cells")
    parser.add_argument("--block-def", type=Path, action="append", default=[],
                        help="DEF of a hardened block, whose own cells give the integrated density (top only)")
    parser.add_argument("--target", type=float, required=True, help="starting utilization in percent")
    parser.add_argument("--open-below", metavar="REASON",
                        help="a start below the target is a known open item, for this reason")
    parser.add_argument("--report", type=Path, required=True)
    options = parser.parse_args()

    key = "utilization"
    lines = []
    verdict = "ERROR"
    try:
        sizes = read_sizes(options.lef)
        start = read_def(options.start_def)
        latest = read_def(options.def_file)
        design = re.search(r"^DESIGN (\S+) ;", options.def_file.read_text(), re.M)
        key = f"{design.group(1) if design else options.level}.utilization"
        figures = {}
        for label, data, path in (("start", start, options.start_def), ("latest", latest, options.def_file)):
            figures[label] = measure(data, sizes, options.level, set(options.block), set(options.sram))
        area_name = "core" if options.level == "lane" else "die less the blocks"
        lines.append(f"Utilization of {key.split('.')[0]}: cells and SRAMs over the {area_name}")
        lines.append("")
        lines.append(f"{'stage':<8} {'cells (um2)':>12} {'SRAMs (um2)':>12} {'fill (um2)':>12} {'area (um2)':>12} "
                     f"{'utilization':>12}  DEF")
        for label, path in (("start", options.start_def), ("latest", options.def_file)):
            percent, cells, macros, fill, area = figures[label]
            lines.append(f"{label:<8} {cells:>12.1f} {macros:>12.1f} {fill:>12.1f} {area:>12.1f} {percent:>11.2f}%  {path}")
        lines.append("")
        lines.append("Fillers and decaps are not counted as cells.")
        lines.append(f"Target: a start of {options.target:g}% within {TOLERANCE:g} point")
        percent = figures["start"][0]
        detail = f"start {percent:.2f}%, latest {figures['latest'][0]:.2f}%, target {options.target:g}%"

        # INTEGRATED DENSITY
        # Informative only: the verdict stays on the level's own figure.
        if options.block_def:
            if options.level != "top":
                raise CheckError("--block-def applies to --level top only")
            own = block_cells(options.block_def, sizes, set(options.block), latest)
            lines.append("")
            lines.append("Integrated density, informative: the blocks' own cells, the top's cells and the SRAMs "
                         "over the die")
            lines.append("")
            lines.append(f"{'stage':<8} {'blocks (um2)':>12} {'cells (um2)':>12} {'SRAMs (um2)':>12} {'die (um2)':>12} "
                         f"{'density':>12}")
            for label in ("start", "latest"):
                _, cells, macros, _, _ = figures[label]
                density, blocks, die = integrated(start if label == "start" else latest, own, cells, macros)
                lines.append(f"{label:<8} {blocks:>12.1f} {cells:>12.1f} {macros:>12.1f} {die:>12.1f} {density:>11.2f}%")
            lines.append("")
            for name, (count, area, path) in sorted(own.items()):
                lines.append(f"{name}: {count} placed, {area:.1f} um2 of own cells each, from {path}")
            density = integrated(latest, own, figures["latest"][1], figures["latest"][2])[0]
            detail += f", integrated {density:.2f}% of the die (informative)"
        if abs(percent - options.target) <= TOLERANCE:
            verdict = "PASS"
        elif percent < options.target and options.open_below:
            verdict = "OPEN"
            detail += f"; known open item: {options.open_below}"
        else:
            verdict = "FAIL"
        result = f"RESULT {key} {verdict} {detail}"
    except (CheckError, OSError, ValueError) as error:
        result = f"RESULT {key} ERROR {error}"
    lines.append(result)
    options.report.parent.mkdir(parents=True, exist_ok=True)
    options.report.write_text("\n".join(lines) + "\n")
    print(result)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
