#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold")
GROUPS = (
    ("table", re.compile(r"^(tbl_wr_|tbl_swap$|ctl_clear_overrun$)")),
    ("status", re.compile(r"^(tbl_ready|sts_)")),
    ("framer", re.compile(r"^frm_")),
    ("tap", re.compile(r"^tap_")),
    ("reset", re.compile(r"^(core_rst_n|adc_rst_n)$")),
    ("scan", re.compile(r"^scan_")),
    ("adc", re.compile(r"^adc_data")),
)
COLUMNS = ["instance", "pin", "direction", "setup", "hold", "objects"]
PORT_COLUMNS = ["port", "reference"]


class InputError(Exception):
    pass


def group_of(pin):
    for name, pattern in GROUPS:
        if pattern.match(pin):
            return name
    return "other"


def read_slacks(path):
    if not path.is_file():
        raise InputError(f"missing slack file {path} (see the session log)")
    header = {}
    notes = []
    rows = {}
    ended = None
    columns = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# end "):
            ended = int(line.split()[2])
            continue
        if line.startswith("# no far side: "):
            notes.append(line[2:])
            continue
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            header[key] = value
            continue
        fields = line.split("\t")
        if columns is None:
            if fields not in (COLUMNS, COLUMNS + PORT_COLUMNS):
                raise InputError(f"{path}:{number}: unexpected column header")
            columns = fields
            continue
        if len(fields) != len(columns):
            raise InputError(f"{path}:{number}: cannot read '{line[:80]}'")
        instance, pin, direction, setup, hold = fields[:5]
        port, reference = fields[6:8] if len(fields) == 8 else ("-", "-")
        values = {}
        for check, text in zip(CHECKS, (setup, hold)):
            if text == "-":
                values[check] = None
                continue
            try:
                values[check] = float(text)
            except ValueError:
                raise InputError(f"{path}:{number}: slack '{text}' is not a number") from None
        rows[(instance, pin)] = (direction, values, port, reference)
    if ended is None:
        raise InputError(f"{path} has no end line: the session stopped early")
    if columns is None:
        raise InputError(f"{path} has no column header")
    header["columns"] = columns
    if ended != len(rows):
        raise InputError(f"{path} ends after {len(rows)} pins but says {ended}")
    for key in ("view", "mode", "corner", "reference"):
        if key not in header:
            raise InputError(f"{path} has no '{key}' line")
    return header, rows, notes


def view_lines(path):
    text = path.read_text(errors="replace")
    name = re.search(r"^library\s*\(\s*(\S+?)\s*\)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    return [
        f"Lane view: {path} (library {name.group(1) if name else '?'}, "
        f"{voltage.group(1) if voltage else '?'} V, {temperature.group(1) if temperature else '?'} C)"
    ]


def compare(arguments):
    key = f"mlse_top.model_vs_flat.{arguments.mode}.{arguments.corner}"
    tolerance = arguments.tolerance
    lines = [f"Lane timing model against flat timing, {arguments.mode} mode, {arguments.corner} corner", ""]
    try:
        model_header, model, model_notes = read_slacks(arguments.model)
        flat_header, flat, flat_notes = read_slacks(arguments.flat)
        for header, name in ((model_header, "model"), (flat_header, "flat")):
            if header["view"] != name or header["mode"] != arguments.mode or header["corner"] != arguments.corner:
                raise InputError(f"the {name} slack file is of {header['view']} {header['mode']} {header['corner']}")
        missing = sorted(set(flat) ^ set(model))
        if missing:
            raise InputError(f"{len(missing)} lane pins are in one view only, such as {'/'.join(missing[0])}")
        if arguments.view:
            lines += view_lines(arguments.view)
    except (InputError, OSError) as error:
        return finish(arguments.report, lines, key, "ERROR", str(error))

    lines.append(f"Model: {model_header.get('netlists', '?')}, {model_header.get('libraries', '?')}")
    lines.append(f"Flat: {flat_header.get('netlists', '?')}")
    lines.append(f"Tolerance: model slack may exceed flat slack by {tolerance:.1f} ps")
    lines += [f"Flat: {note}" for note in flat_notes] + [f"Model: {note}" for note in model_notes]

    # Port delays of the top count from one register near the mean arrival,
    # which the two views pick from different register sets. A path between a
    # lane pin and such a port is compared with the flat slack moved by the
    # difference of the two registers' clock arrivals.
    if model_header["columns"] != COLUMNS + PORT_COLUMNS:
        return finish(arguments.report, lines, key, "ERROR", "the model slack file has no port column")
    model_reference = model_header["reference"].split()
    flat_reference = flat_header["reference"].split()
    lines.append(f"Port reference, model: {' '.join(model_reference[1:])}")
    lines.append(f"Port reference, flat: {' '.join(flat_reference[1:])}")
    shift = None
    if len(model_reference) == 4 and len(flat_reference) == 4 and "-" not in model_reference + flat_reference:
        shift = {"setup": float(flat_reference[2]) - float(model_reference[2]),
                 "hold": float(flat_reference[3]) - float(model_reference[3])}
        lines.append(f"Flat slack of pins behind a {model_reference[0]} port moved by the arrival difference, "
                     f"late {shift['setup']:+.2f} ps for setup and early {shift['hold']:+.2f} ps for hold")
    referenced = sum(1 for row in model.values() if row[3] == model_reference[0])
    if referenced and shift is None:
        return finish(arguments.report, lines, key, "ERROR",
                      f"{referenced} lane pins sit behind ports timed against {model_reference[0]}, "
                      "but a view has no reference arrival")
    lines.append(f"Lane pins behind such a port: {referenced}")
    lines.append("")

    # PER PIN
    misses = []
    only_model = []
    table = {}
    for (instance, pin), (direction, model_values, _, reference) in sorted(model.items()):
        flat_values = dict(flat[(instance, pin)][1])
        if reference == model_reference[0]:
            sign = 1 if direction == "input" else -1
            for check, moved in (("setup", sign * shift["setup"]), ("hold", -sign * shift["hold"])):
                if flat_values[check] is not None:
                    flat_values[check] += moved
        group = group_of(pin)
        for check in CHECKS:
            entry = table.setdefault((group, check), {"pins": 0, "timed": 0, "flat": None, "model": None,
                                                      "optimism": None, "pessimism": None})
            entry["pins"] += 1
            model_slack = model_values[check]
            flat_slack = flat_values[check]
            name = f"{instance}/{pin}"
            if flat_slack is None and model_slack is None:
                continue
            if model_slack is None:
                misses.append(f"{check:<5} {name}: flat {flat_slack:.2f} ps, untimed in the model")
                continue
            if flat_slack is None:
                only_model.append(f"{check:<5} {name}: model {model_slack:.2f} ps, untimed flat")
                continue
            entry["timed"] += 1
            difference = model_slack - flat_slack
            entry["flat"] = min_of(entry["flat"], (flat_slack, name))
            entry["model"] = min_of(entry["model"], (model_slack, name))
            entry["optimism"] = max_of(entry["optimism"], (difference, name))
            entry["pessimism"] = min_of(entry["pessimism"], (difference, name))
            if flat_slack < 0 <= model_slack:
                misses.append(f"{check:<5} {name}: flat {flat_slack:.2f} ps violated, model {model_slack:.2f} ps met")
            elif difference > tolerance:
                misses.append(f"{check:<5} {name}: model {model_slack:.2f} ps, flat {flat_slack:.2f} ps, "
                              f"{difference:+.2f} ps")

    # PER GROUP
    lines.append("Model minus flat slack (ps) by pin group; positive means the model is optimistic.")
    lines.append("")
    head = (f"{'group':<8} {'check':<6} {'pins':>5} {'timed':>5} {'worst flat':>11} {'worst model':>11} "
            f"{'max diff':>9} {'min diff':>9}  pin of max diff")
    lines.append(head)
    lines.append("-" * len(head))
    order = [name for name, _ in GROUPS] + ["other"]
    for (group, check), entry in sorted(table.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        lines.append(f"{group:<8} {check:<6} {entry['pins']:>5} {entry['timed']:>5} {number(entry['flat']):>11} "
                     f"{number(entry['model']):>11} {number(entry['optimism'], '+'):>9} "
                     f"{number(entry['pessimism'], '+'):>9}  {entry['optimism'][1] if entry['optimism'] else '-'}")
    lines.append("")
    if only_model:
        lines.append(f"Timed in the model only ({len(only_model)}), not a miss:")
        lines += [f"  {line}" for line in only_model[:arguments.listed]]
        if len(only_model) > arguments.listed:
            lines.append(f"  ... and {len(only_model) - arguments.listed} more")
        lines.append("")
    if misses:
        lines.append(f"Misses ({len(misses)}):")
        lines += [f"  {line}" for line in misses[:arguments.listed]]
        if len(misses) > arguments.listed:
            lines.append(f"  ... and {len(misses) - arguments.listed} more")
        lines.append("")
        groups = sorted({group_of(line.split()[1].split("/", 1)[1].rstrip(":")) for line in misses})
        detail = f"{len(misses)} pin checks where the model hides flat timing (groups: {', '.join(groups)})"
        return finish(arguments.report, lines, key, "FAIL", detail)
    timed = sum(entry["timed"] for entry in table.values())
    return finish(arguments.report, lines, key, "PASS",
                  f"{timed} pin checks within {tolerance:.1f} ps of flat or below it")


def min_of(current, candidate):
    return candidate if current is None or candidate[0] < current[0] else current


def max_of(current, candidate):
    return candidate if current is None or candidate[0] > current[0] else current


def number(entry, sign=""):
    return "-" if entry is None else f"{entry[0]:{sign}.2f}"


def finish(report, lines, key, verdict, detail):
    lines.append(f"RESULT {key} {verdict} {detail}")
    text = "\n".join(lines) + "\n"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


# BAD INPUT
# A copy of a Liberty view with the delay tables of one output pin scaled, for
# the comparison's own failing case.
def scale(arguments):
    text = arguments.lib.read_text()
    start = text.find(f'pin("{arguments.pin}")')
    if start < 0:
        print(f"scale: no pin {arguments.pin} in {arguments.lib}")
        return 1
    depth = 0
    end = start
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    block = text[start:end + 1]
    tables = re.compile(r"((?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)", re.S)
    count = 0

    def scaled(found):
        nonlocal count
        count += 1
        values = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                        lambda value: f"{float(value.group(0)) * arguments.factor:.4f}", found.group(2))
        return found.group(1) + values + found.group(3)

    block = tables.sub(scaled, block)
    if not count:
        print(f"scale: pin {arguments.pin} has no delay table")
        return 1
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text[:start] + block + text[end + 1:])
    print(f"scale: {count} delay tables of {arguments.pin} times {arguments.factor} in {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--model", type=Path, required=True)
    check.add_argument("--flat", type=Path, required=True)
    check.add_argument("--mode", required=True)
    check.add_argument("--corner", required=True)
    check.add_argument("--tolerance", type=float, required=True)
    check.add_argument("--view", type=Path)
    check.add_argument("--listed", type=int, default=40)
    check.add_argument("--report", type=Path, required=True)
    bad = commands.add_parser("scale")
    bad.add_argument("--lib", type=Path, required=True)
    bad.add_argument("--pin", required=True)
    bad.add_argument("--factor", type=float, required=True)
    bad.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    return compare(arguments) if arguments.command == "compare" else scale(arguments)


if __name__ == "__main__":
    sys.exit(main())
