#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan"))

from models import ModelError, split_modules, write_cell_models  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

LANE = "mlse_lane"
FLAG = "output_hold_n"
FLAG_NEXT = "output_hold_next"
INITIAL = re.compile(r"\binitial\b|\b(reg|logic|bit)\b[^;]*=")


class BenchError(Exception):
    pass


def flag_flop(netlist):
    """The one instance of the lane whose QN drives the hold flag."""
    lane = netlist.modules.get(LANE)
    if lane is None:
        raise BenchError(f"no module {LANE} in the netlist")
    found = [instance for instance in lane.instances.values() if instance.pins.get("QN") == [FLAG]]
    if len(found) != 1:
        raise BenchError(f"{len(found)} instances of {LANE} drive {FLAG} from QN, expected 1")
    return found[0]


def starting_values(texts):
    """Modules whose text gives a register a value before the first clock edge."""
    return sorted(name for name, text in texts.items() if INITIAL.search(text))


# FILE LIST AND CELL MODELS

def write_files(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("cells.v", "files.f"):
        (out / stale).unlink(missing_ok=True)

    for path in [args.netlist, args.clock_gate_model] + args.models + args.rtl + args.bench + args.monitor:
        if not Path(path).is_file():
            raise BenchError(f"{path}: no such file")
    netlist = Netlist().read(args.netlist)
    if set(netlist.modules) != {LANE}:
        raise BenchError(f"{args.netlist}: modules {' '.join(sorted(netlist.modules))}, expected {LANE} alone")
    flop = flag_flop(netlist)
    cells = sorted({instance.cell for instance in netlist.modules[LANE].instances.values()})

    write_cell_models(cells, args.liberty_dir, args.models, args.clock_gate_model, out / "cells.v")
    models = split_modules((out / "cells.v").read_text())
    for path in args.models:
        models.update(split_modules(Path(path).read_text()))
    if flop.cell not in models:
        raise BenchError(f"no model of {flop.cell}, the cell of {flop.name}")
    # A register that starts at a value would make the hold flag known before
    # any reset, and the check would then pass on a flag that reset never clears.
    started = starting_values(models)
    if started:
        raise BenchError(f"models that start at a value: {' '.join(started[:8])}")

    files = [out / "cells.v"] + args.models + args.rtl + [args.netlist] + args.bench + args.monitor
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))
    name = flop.name.removeprefix("\\")
    print(f"xcheck-eco bench: {len(cells)} cell types, hold flag {name} ({flop.cell}), "
          f"no model starts at a value, files in {out / 'files.f'}")


# BAD INPUT

def write_fault(args):
    """A copy of the netlist in which the flag's flop takes its own QN as D."""
    text = Path(args.netlist).read_text()
    flop = flag_flop(Netlist().read(args.netlist))
    if flop.pins.get("D") != [FLAG_NEXT]:
        raise BenchError(f"D of {flop.name} is not {FLAG_NEXT}")
    start = re.search(rf"^\s*{re.escape(flop.cell)}\s+{re.escape(flop.name)}\s*\(", text, re.M)
    if start is None:
        raise BenchError(f"instance {flop.name} not found in the text")
    end = text.index(";", start.end())
    statement, count = re.subn(rf"\.D\(\s*{FLAG_NEXT}\s*\)", f".D({FLAG})", text[start.start():end])
    if count != 1:
        raise BenchError(f"{count} connections of D to {FLAG_NEXT} in {flop.name}")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text[:start.start()] + statement + text[end:])
    name = flop.name.removeprefix("\\")
    print(f"xcheck-eco fault: D of {name} on {FLAG} in {out}")


def main():
    parser = argparse.ArgumentParser(description="Four-state run of the ECO lane netlist: files and bad input.")
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files", help="write the cell models and the file list")
    files.add_argument("--netlist", required=True)
    files.add_argument("--liberty-dir", required=True)
    files.add_argument("--models", nargs="+", required=True, help="the project's simulation models")
    files.add_argument("--clock-gate-model", required=True)
    files.add_argument("--rtl", nargs="+", required=True, help="the top's RTL without the lane")
    files.add_argument("--bench", nargs="+", required=True, help="the testbench")
    files.add_argument("--monitor", nargs="+", required=True, help="the monitor and its top")
    files.add_argument("--out", required=True)

    fault = commands.add_parser("fault", help="write the netlist with the flag's D on its own QN")
    fault.add_argument("--netlist", required=True)
    fault.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        if args.command == "files":
            write_files(args)
        else:
            write_fault(args)
    except (BenchError, NetlistError, ModelError, OSError, ValueError) as error:
        print(f"xcheck-eco {args.command}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
