#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

ENGINE = "rtl/lane/lane_engine.sv"

ENABLE = "(step_survivor & (survivor_groups > 4'(g)))"
GROUP_START = "assign read_group_start = (read_index != 4'd0) & (read_offset == 3'd2);"
GROUP_COUNT = "survivor_groups <= first_acs ? 4'd0 : survivor_groups + {3'd0, group_start_acs};"


class Mutant:
    def __init__(self, name, change, old, new, zero_start=False):
        self.name = name
        self.change = change
        self.old = old
        self.new = new
        self.zero_start = zero_start


# Each old text must occur exactly once in the engine.
MUTANTS = [
    Mutant("open_every_step", "group enable is step_survivor alone",
           ENABLE, "(step_survivor)"),
    Mutant("no_step_term", "group enable without step_survivor",
           ENABLE, "(survivor_groups > 4'(g))"),
    Mutant("group_early", "group compare > becomes >=, one group early",
           "(survivor_groups > 4'(g))", "(survivor_groups >= 4'(g))"),
    Mutant("group_late", "group compare against g+1, one group late",
           "(survivor_groups > 4'(g))", "(survivor_groups > 4'(g + 1))"),
    Mutant("start_late", "group start at read_offset 3, one step late",
           GROUP_START, GROUP_START.replace("3'd2", "3'd3")),
    Mutant("start_early", "group start at read_offset 1, one step early",
           GROUP_START, GROUP_START.replace("3'd2", "3'd1")),
    Mutant("start_any_chunk", "group start without read_index != 0",
           GROUP_START, "assign read_group_start = (read_offset == 3'd2);"),
    Mutant("start_stage_skipped", "group start skips the lookup stage",
           "group_start_acs <= group_start_lookup;", "group_start_acs <= read_group_start;"),
    Mutant("count_kept", "group count not cleared at the first step",
           GROUP_COUNT, "survivor_groups <= survivor_groups + {3'd0, group_start_acs};"),
    Mutant("count_kept_zero_start", "group count not cleared, registers start at 0",
           GROUP_COUNT, "survivor_groups <= survivor_groups + {3'd0, group_start_acs};", zero_start=True),
    Mutant("group7_stuck_0", "group 7 enable stuck at 0",
           ENABLE, "(step_survivor & (survivor_groups > 4'(g)) & (g != 7))"),
    Mutant("group7_stuck_1", "group 7 enable stuck at 1",
           ENABLE, "((step_survivor & (survivor_groups > 4'(g))) | (g == 7))"),
    Mutant("group0_stuck_1", "group 0 enable stuck at 1",
           ENABLE, "((step_survivor & (survivor_groups > 4'(g))) | (g == 0))"),
]


def find(name):
    for mutant in MUTANTS:
        if mutant.name == name:
            return mutant
    raise SystemExit(f"gating_mutants: no mutant {name}")


def list_names(args):
    for mutant in MUTANTS:
        if mutant.zero_start or not args.zero_start:
            print(mutant.name)
    return 0


def apply(args):
    mutant = find(args.name)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "applied").unlink(missing_ok=True)

    source = Path(ENGINE).read_text()
    count = source.count(mutant.old)
    if count != 1:
        print(f"gating_mutants: {mutant.name}: the pattern occurs {count} times in {ENGINE}, not once")
        return 1
    (out / "lane_engine.sv").write_text(source.replace(mutant.old, mutant.new))

    files = Path(args.files).read_text().split()
    if files.count(ENGINE) != 1:
        print(f"gating_mutants: {ENGINE} is listed {files.count(ENGINE)} times in {args.files}")
        return 1
    files = [str(out / "lane_engine.sv") if name == ENGINE else name for name in files]
    (out / "files.f").write_text("\n".join(files) + "\n")

    (out / "applied").write_text(f"{mutant.change}\n- {mutant.old}\n+ {mutant.new}\n")
    return 0


def read_result(folder):
    result = {}
    path = folder / "result"
    if path.exists():
        for line in path.read_text().splitlines():
            key, _, value = line.partition(" ")
            result[key] = value.strip()
    return result


def judge(folder):
    if not (folder / "applied").exists():
        return "not applied", "", ""
    result = read_result(folder)
    log = folder / "sim.log"
    if "exit" not in result or not log.exists():
        return "not run", "", result.get("seconds", "")
    text = log.read_text(errors="replace")
    totals = re.search(r"^gating: (\d+) gate errors, (\d+) bench errors$", text, re.MULTILINE)
    if totals is None:
        return "did not finish", "", result["seconds"]
    gate_errors = int(totals.group(1))
    bench_errors = int(totals.group(2))
    coverage = re.findall(r"^gating: FAIL, (.*)$", text, re.MULTILINE)
    passed = result["exit"] == "0" and result.get("verdict") == "BENCH PASS"
    seen = []
    if gate_errors:
        seen.append(f"{gate_errors} gate errors")
    seen.extend(coverage)
    if bench_errors:
        seen.append(f"{bench_errors} bench errors")
    if passed:
        return "survived", "; ".join(seen), result["seconds"]
    if not gate_errors and not coverage:
        return "bench only", "; ".join(seen), result["seconds"]
    return "killed", "; ".join(seen), result["seconds"]


def summary(args):
    out = Path(args.out)
    rows = []
    for mutant in MUTANTS:
        verdict, seen, seconds = judge(out / mutant.name)
        rows.append((mutant.name, mutant.change, verdict, seconds, seen))

    widths = [max(len(row[i]) for row in rows + [("mutant", "change", "verdict", "seconds", "")]) for i in range(4)]
    header = ("mutant", "change", "verdict", "seconds")
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)) + "  seen")
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row[:4], widths)) + "  " + row[4])

    killed = sum(1 for row in rows if row[2] == "killed")
    print(f"gating-mutants: {killed} of {len(rows)} mutants killed by the gate check")
    return 0 if killed == len(rows) else 1


def main():
    parser = argparse.ArgumentParser(description="Mutants on the survivor group clock enables of the engine.")
    commands = parser.add_subparsers(dest="command", required=True)

    names = commands.add_parser("names", help="list the mutants")
    names.add_argument("--zero-start", action="store_true", help="only those run with registers starting at 0")
    names.set_defaults(run=list_names)

    mutate = commands.add_parser("apply", help="write a mutated engine and its file list")
    mutate.add_argument("name")
    mutate.add_argument("--files", required=True, help="file list of the run on the RTL")
    mutate.add_argument("--out", required=True)
    mutate.set_defaults(run=apply)

    report = commands.add_parser("summary", help="judge every mutant run")
    report.add_argument("--out", required=True)
    report.set_defaults(run=summary)

    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
