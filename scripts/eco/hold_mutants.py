#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

LANE = "rtl/lane/mlse_lane.sv"
REASSEMBLY = "rtl/lane/lane_reassembly.sv"

HOLD_SET = """    end else if (|engine_overrun) begin
      output_hold <= 1'b1;
    end
  end
"""
HOLD_RESET = """    if (!datapath_rst_n) begin
      output_hold <= 1'b0;"""
HOLD_PORT = ".output_hold (output_hold),"
FRAME_VALID = "frm_valid <= word_ready & ~output_hold;"
TAP_VALID = "tap_valid <= send & ~output_hold;"


def delayed_hold(stages):
    registers = ""
    source = "output_hold"
    for stage in range(1, stages + 1):
        name = f"output_hold_late_{stage}"
        registers += f"""
  logic {name};

  always_ff @(posedge clk) begin
    if (!datapath_rst_n) begin
      {name} <= 1'b0;
    end else begin
      {name} <= {source};
    end
  end
"""
        source = name
    return [(LANE, HOLD_SET, HOLD_SET + registers), (LANE, HOLD_PORT, f".output_hold ({source}),")]


class Mutant:
    def __init__(self, name, change, edits, judge="bench"):
        self.name = name
        self.change = change
        self.edits = edits
        self.judge = judge


# Each old text must occur exactly once in its file when its edit is applied.
MUTANTS = [
    Mutant("hold_never_set", "the overrun never sets the hold flag",
           [(LANE, "      output_hold <= 1'b1;", "      output_hold <= 1'b0;")]),
    Mutant("hold_stuck_1", "the reassembly sees the hold in every cycle",
           [(LANE, HOLD_PORT, ".output_hold (1'b1),")]),
    Mutant("hold_kept_through_reset", "the hold flag is cleared by the core reset only, not by the datapath reset",
           [(LANE, HOLD_RESET, HOLD_RESET.replace("!datapath_rst_n", "!table_rst_n"))]),
    Mutant("hold_follows_overrun_flag", "the reassembly sees sts_overrun, which the W1C clear lowers",
           [(LANE, HOLD_PORT, ".output_hold (sts_overrun),")]),
    Mutant("only_frm_valid_held", "tap_valid ignores the hold",
           [(REASSEMBLY, TAP_VALID, "tap_valid <= send;")]),
    Mutant("only_tap_valid_held", "frm_valid ignores the hold",
           [(REASSEMBLY, FRAME_VALID, "frm_valid <= word_ready;")]),
    Mutant("hold_one_cycle_early", "the valids also see the overrun of their own cycle",
           [(LANE, HOLD_PORT, ".output_hold (output_hold | (|engine_overrun)),")], judge="monitor"),
    Mutant("hold_one_cycle_late", "the hold flag passes one more register",
           delayed_hold(1), judge="monitor"),
    Mutant("hold_two_cycles_late", "the hold flag passes two more registers",
           delayed_hold(2), judge="monitor"),
]


def find(name):
    for mutant in MUTANTS:
        if mutant.name == name:
            return mutant
    raise SystemExit(f"hold_mutants: no mutant {name}")


def list_names(args):
    for mutant in MUTANTS:
        if args.judge is None or mutant.judge == args.judge:
            print(mutant.name)
    return 0


def apply(args):
    mutant = find(args.name)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "applied").unlink(missing_ok=True)

    texts = {}
    for relative, old, new in mutant.edits:
        if relative not in texts:
            texts[relative] = (Path(args.source) / relative).read_text()
        count = texts[relative].count(old)
        if count != 1:
            print(f"hold_mutants: {mutant.name}: a pattern occurs {count} times in {args.source}/{relative}, not once")
            return 1
        texts[relative] = texts[relative].replace(old, new)

    files = Path(args.files).read_text().split()
    for relative, text in texts.items():
        original = f"{args.source}/{relative}"
        if files.count(original) != 1:
            print(f"hold_mutants: {original} is listed {files.count(original)} times in {args.files}")
            return 1
        changed = out / Path(relative).name
        changed.write_text(text)
        files = [str(changed) if name == original else name for name in files]
    (out / "files.f").write_text("\n".join(files) + "\n")

    lines = [mutant.change]
    for relative, old, new in mutant.edits:
        lines.append(f"{relative}:")
        lines += [f"- {line}" for line in old.splitlines()]
        lines += [f"+ {line}" for line in new.splitlines()]
    (out / "applied").write_text("\n".join(lines) + "\n")
    return 0


def read_result(folder):
    result = {}
    path = folder / "result"
    if path.exists():
        for line in path.read_text().splitlines():
            key, _, value = line.partition(" ")
            result[key] = value.strip()
    return result


def judge(folder, mutant):
    if not (folder / "applied").exists():
        return "not applied", ""
    result = read_result(folder)
    log = folder / "sim.log"
    if "exit" not in result or not log.exists():
        return "not run", ""
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith(("ERROR ", "HOLD ERROR "))]
    first = errors[0] if errors else ""

    if mutant.judge == "bench":
        if not re.search(r"^BENCH (PASS|FAIL)$", text, re.MULTILINE):
            return "did not finish", first
        passed = result["exit"] == "0" and result.get("verdict") == "BENCH PASS"
        return ("survived" if passed else "killed"), first

    totals = re.search(r"^hold: (\d+) hold errors, (\d+) errors in all, (\d+) bench errors$", text, re.MULTILINE)
    if totals is None:
        return "did not finish", first
    monitor_errors = int(totals.group(2))
    shortfalls = re.findall(r"^hold: FAIL, (.*)$", text, re.MULTILINE)
    if monitor_errors == 0 and not shortfalls:
        return "survived", first
    return "killed", "; ".join([f"{monitor_errors} monitor errors"] + shortfalls) + (f"; {first}" if first else "")


def baseline_passed(folder):
    result = read_result(Path(folder))
    return result.get("exit") == "0" and result.get("verdict") == "BENCH PASS"


def summary(args):
    out = Path(args.out)
    label = "hold-monitor" if args.judge == "monitor" else "hold-mutants"
    rows = []
    unmutated = args.baseline is None or baseline_passed(args.baseline)
    if not unmutated:
        print(f"{label}: the run on the unmutated sources ({args.baseline}) did not pass, so no mutant counts as killed")
    for mutant in MUTANTS:
        if args.judge is not None and mutant.judge != args.judge:
            continue
        verdict, seen = judge(out / mutant.name, mutant)
        if not unmutated and verdict in ("killed", "survived"):
            verdict = f"{verdict}, not judged"
        seconds = read_result(out / mutant.name).get("seconds", "")
        rows.append((mutant.name, mutant.change, mutant.judge, verdict, seconds, seen))

    header = ("mutant", "change", "judge", "verdict", "seconds")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)) + "  first error")
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row[:5], widths)) + "  " + row[5])

    killed = sum(1 for row in rows if row[3] == "killed")
    print(f"{label}: {killed} of {len(rows)} mutants killed")
    return 0 if rows and killed == len(rows) else 1


def main():
    parser = argparse.ArgumentParser(description="Mutants of the lane's output hold after an engine overrun.")
    commands = parser.add_subparsers(dest="command", required=True)

    names = commands.add_parser("names", help="list the mutants")
    names.add_argument("--judge", choices=["bench", "monitor"], help="only those judged by the bench or the monitor")
    names.set_defaults(run=list_names)

    mutate = commands.add_parser("apply", help="write the mutated files and their file list")
    mutate.add_argument("name")
    mutate.add_argument("--source", required=True, help="folder of the patched sources")
    mutate.add_argument("--files", required=True, help="file list of the run on the patched sources")
    mutate.add_argument("--out", required=True)
    mutate.set_defaults(run=apply)

    report = commands.add_parser("summary", help="judge every mutant run")
    report.add_argument("--out", required=True)
    report.add_argument("--judge", choices=["bench", "monitor"])
    report.add_argument("--baseline", help="folder of the run on the unmutated sources, which must have passed")
    report.set_defaults(run=summary)

    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
