#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|SRAM|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
                 "supply1", "tri", "parameter", "localparam", "defparam", "specify", "endspecify"}


class CheckError(Exception):
    pass


# DEF

def def_masters(path):
    text = path.read_text()
    start = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    end = text.find("END COMPONENTS")
    if not start or end < 0:
        raise CheckError(f"{path} has no COMPONENTS section")
    body = text[start.end():end]
    entries = [entry.strip() for entry in body.split(";") if entry.strip()]
    masters = Counter()
    for entry in entries:
        found = re.match(r"^-\s+(\S+)\s+(\S+)", entry)
        if not found:
            raise CheckError(f"{path}: cannot read the component entry '{entry[:60]}'")
        masters[found.group(2)] += 1
    if sum(masters.values()) != int(start.group(1)):
        raise CheckError(f"{path}: {sum(masters.values())} components read, the header gives {start.group(1)}")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    return (design.group(1) if design else path.stem), masters


# VERILOG NETLIST

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def netlist_masters(path, top, blocks):
    text = strip_comments(path.read_text())
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
        cells = Counter()
        for statement in found.group(2).split(";"):
            statement = statement.strip()
            if not statement or "(" not in statement:
                continue
            words = statement.split(None, 1)
            if words[0] in VERILOG_WORDS or words[0].startswith(("`", "(")):
                continue
            instance = re.match(r"^([A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                                statement, re.S)
            if not instance:
                raise CheckError(f"{path}: cannot read the statement '{statement[:60]}'")
            cells[instance.group(1)] += 1
        modules[found.group(1)] = cells
    if not modules:
        raise CheckError(f"{path} defines no module")
    if top is None:
        used = {name for cells in modules.values() for name in cells}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise CheckError(f"{path}: name the top module, candidates are {roots}")
        top = roots[0]
    if top not in modules:
        raise CheckError(f"{path} has no module {top}")

    def flatten(name, depth):
        if depth > 50:
            raise CheckError(f"{path}: module {name} instantiates itself")
        total = Counter()
        for cell, count in modules[name].items():
            if cell in modules and cell not in blocks:
                for leaf, leaf_count in flatten(cell, depth + 1).items():
                    total[leaf] += count * leaf_count
            else:
                total[cell] += count
        return total

    return top, flatten(top, 0)


# MIX

def classify(masters, blocks):
    by_threshold = Counter()
    physical = Counter()
    macros = Counter()
    for master, count in masters.items():
        if master in blocks:
            macros[master] += count
            continue
        if PHYSICAL.match(master):
            physical[master] += count
            continue
        found = KIT_CELL.match(master)
        if not found:
            raise CheckError(f"{master} is neither a kit cell nor a named block or macro")
        by_threshold[THRESHOLDS[found.group(1)]] += count
    return by_threshold, physical, macros


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of one level")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", type=Path, help="placed or routed DEF of the level")
    source.add_argument("--netlist", type=Path, help="Verilog netlist of the level")
    parser.add_argument("--top", help="top module of the netlist (found when there is one)")
    parser.add_argument("--block", action="append", default=[],
                        help="macro or hardened block, whose cells belong to another level")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--report", type=Path, required=True)
    options = parser.parse_args()

    path = options.def_file or options.netlist
    key = "vt_mix"
    lines = []
    try:
        if not path.is_file() or path.stat().st_size == 0:
            raise CheckError(f"missing input: {path}")
        if options.def_file:
            design, masters = def_masters(path)
        else:
            design, masters = netlist_masters(path, options.top, set(options.block))
        key = f"{design}.vt_mix"
        by_threshold, physical, macros = classify(masters, set(options.block))
        cells = sum(by_threshold.values())
        if cells == 0:
            raise CheckError(f"{path} holds no standard cells")
        share = 100.0 * by_threshold["SLVT"] / cells
        lines.append(f"Vt mix of {design} from {path}")
        lines.append("")
        lines.append(f"{'threshold':<10} {'cells':>8} {'share':>8}")
        for name in ("LVT", "RVT", "SLVT", "SRAM"):
            lines.append(f"{name:<10} {by_threshold[name]:>8} {100.0 * by_threshold[name] / cells:>7.2f}%")
        lines.append(f"{'total':<10} {cells:>8}")
        lines.append("")
        lines.append(f"Not counted: {sum(physical.values())} tap, filler and decap cells, "
                     f"{sum(macros.values())} macros and blocks ({', '.join(sorted(macros)) or 'none'})")
        verdict = "PASS" if share <= options.limit else "FAIL"
        result = f"RESULT {key} {verdict} SLVT {share:.2f}% of {cells} cells, limit {options.limit:g}%"
    except (CheckError, OSError) as error:
        result = f"RESULT {key} ERROR {error}"
        verdict = "ERROR"
    lines.append(result)
    options.report.parent.mkdir(parents=True, exist_ok=True)
    options.report.write_text("\n".join(lines) + "\n")
    print(result)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
