#!/usr/bin/env python3
"""Sums the power of each instance by cell class and by unit."""
import argparse
import collections
import gzip
import re
import sys
from pathlib import Path


class BreakdownError(Exception):
    pass


# CELL CLASSES
# Instance names from layout come first, since a repair buffer and a logic
# buffer share their cells.
NAME_CLASSES = [
    (re.compile(r"^(clkbuf|clk_adc_|clk_late_)"), "clock tree buffers"),
    (re.compile(r"^(rebuffer|split|load_slew|wire|remap)"), "repair buffers"),
    (re.compile(r"^hold"), "hold buffers"),
    (re.compile(r"^(input|output|port_buffer)"), "port buffers"),
    (re.compile(r"^spare_"), "spare cells"),
]
CELL_CLASSES = [
    (re.compile(r"^SDFHx1_"), "scan flip-flops, x1"),
    (re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)"), "flip-flops and latches, larger"),
    (re.compile(r"^ICG"), "clock gates"),
    (re.compile(r"^(TAPCELL|FILLER|DECAP|TIE)"), "taps, fill and ties"),
    (re.compile(r"^fakeram"), "SRAMs"),
]
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC|fakeram)")


def cell_class(instance, cell):
    for pattern, name in NAME_CLASSES:
        if pattern.match(instance):
            return name
    for pattern, name in CELL_CLASSES:
        if pattern.match(cell):
            return name
    return "synthesized logic"


# UNITS
# A named register gives its unit from its name. Every other cell takes the
# unit that most of the registers it reaches forward belong to, through
# combinational cells, buffers and clock cells.
UNIT_NAMES = [
    (re.compile(r"^g_engine\[(\d+)\]"), "engines"),
    (re.compile(r"^u_table"), "table"),
    (re.compile(r"^u_fifo"), "FIFO"),
    (re.compile(r"^u_capture"), "capture"),
    (re.compile(r"^u_distributor"), "distributor"),
    (re.compile(r"^u_reassembly"), "reassembly"),
    (re.compile(r"^u_\w*reset"), "resets"),
    (re.compile(r"^sts_"), "status"),
    (re.compile(r"^spare_"), "spare cells"),
]


def named_unit(instance):
    for pattern, name in UNIT_NAMES:
        if pattern.match(instance):
            return name
    return None


def read_directions(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        if not path.is_file():
            raise BreakdownError(f"missing LEF: {path}")
        macro = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    if not outputs:
        raise BreakdownError("the LEF files give no output pins")
    return outputs


INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_netlist(path, outputs):
    if not path.is_file():
        raise BreakdownError(f"missing netlist: {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    body = text[text.find(";") + 1:text.rfind("endmodule")]
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        found = INSTANCE.match(statement + ";")
        if not found:
            raise BreakdownError(f"cannot read the netlist statement '{statement[:80]}'")
        cell, name, pins = found.group(1), found.group(2).strip().lstrip("\\"), found.group(3)
        cells[name] = cell
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            if not net:
                continue
            if pin in outputs.get(cell, ()):
                drivers.setdefault(name, []).append(net)
            else:
                loads[net].append(name)
    if not cells:
        raise BreakdownError(f"{path} holds no instances")
    return cells, drivers, loads


def assign_units(cells, drivers, loads):
    units = {}
    for name, cell in cells.items():
        unit = named_unit(name)
        if unit and (SEQUENTIAL.match(cell) or unit == "spare cells"):
            units[name] = unit
    memo = {}

    def reach(name, depth):
        if name in units:
            return collections.Counter({units[name]: 1})
        if name in memo:
            return memo[name]
        memo[name] = collections.Counter()
        counts = collections.Counter()
        if depth < 60:
            for net in drivers.get(name, ()):
                for load in loads.get(net, ()):
                    counts.update(reach(load, depth + 1))
        memo[name] = counts
        return counts

    sys.setrecursionlimit(10000)
    for name in cells:
        if name in units:
            continue
        counts = reach(name, 0)
        named = named_unit(name)
        if named:
            units[name] = named
        elif counts:
            units[name] = counts.most_common(1)[0][0]
        else:
            units[name] = "ports and other"
    return units


def read_power(path):
    if not path.is_file():
        raise BreakdownError(f"missing power table: {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise BreakdownError(f"{path} does not start with the instance table's header")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        if len(words) != 6:
            raise BreakdownError(f"{path}:{number}: expected 6 columns")
        try:
            rows.append((words[0], words[1], *(float(word) for word in words[2:])))
        except ValueError:
            raise BreakdownError(f"{path}:{number}: not a number") from None
    if not rows:
        raise BreakdownError(f"{path} lists no instance")
    return rows


def table(title, sums, counts, total):
    lines = [title, f"{'':34s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}"]
    for key in sorted(sums, key=lambda key: -sums[key][3]):
        internal, switching, leakage, whole = sums[key]
        lines.append(f"{key:34s} {counts[key]:7d} {internal:9.3f} {switching:9.3f} {leakage:8.4f} {whole:8.3f} "
                     f"{100 * whole / total:5.1f}%")
    lines.append(f"{'all':34s} {sum(counts.values()):7d} {sum(s[0] for s in sums.values()):9.3f} "
                 f"{sum(s[1] for s in sums.values()):9.3f} {sum(s[2] for s in sums.values()):8.4f} {total:8.3f}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", type=Path, required=True, help="instances.tsv of the power step")
    parser.add_argument("--netlist", type=Path, help="the netlist of the same layout, for the units")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="LEF files for the pin directions")
    args = parser.parse_args()
    try:
        rows = read_power(args.power)
        total = sum(row[5] for row in rows) * 1e3
        classes = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
        class_counts = collections.Counter()
        for name, cell, *powers in rows:
            key = cell_class(name, cell)
            class_counts[key] += 1
            for index, value in enumerate(powers):
                classes[key][index] += value * 1e3
        print(table("power_by_class_mw", classes, class_counts, total))
        if args.netlist:
            cells, drivers, loads = read_netlist(args.netlist, read_directions(args.lef))
            units = assign_units(cells, drivers, loads)
            unit_sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
            unit_counts = collections.Counter()
            missing = 0
            for name, cell, *powers in rows:
                unit = units.get(name)
                if unit is None:
                    if cell_class(name, cell) != "taps, fill and ties":
                        missing += 1
                    unit = "not in the netlist"
                unit_counts[unit] += 1
                for index, value in enumerate(powers):
                    unit_sums[unit][index] += value * 1e3
            print()
            print(table("power_by_unit_mw", unit_sums, unit_counts, total))
            if missing:
                raise BreakdownError(f"{missing} powered instances are not in {args.netlist}")
    except BreakdownError as error:
        print(f"breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
