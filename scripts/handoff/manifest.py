#!/usr/bin/env python3
import argparse
import csv
import glob
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

PURPOSE = [
    (r"gds/mlse_lane\.gds$", "layout of the lane, cells merged"),
    (r"gds/mlse_top\.gds$", "layout of the top with the lane's GDS merged; the SRAMs stay the kit's black boxes"),
    (r"lef/mlse_lane\.lef$", "lane abstract for the top: pins, obstructions and the M6 tracks left free for the top"),
    (r"lef/mlse_top\.lef$", "top abstract for the chip: pins, M9 supply straps, every used routing layer blocked"),
    (r"lib/mlse_lane_shift_(\w+)\.lib$", "lane timing model, shift mode, {0} corner, from the routed lane and its SPEF"),
    (r"lib/mlse_lane_(\w+)\.lib$", "lane timing model, functional mode, {0} corner, from the routed lane and its SPEF"),
    (r"netlist/(\w+)\.pg\.v$", "routed netlist of {0} with supply pins and the physical-only cells"),
    (r"netlist/(\w+)\.v$", "routed netlist of {0} without the physical-only cells, for timing and simulation"),
    (r"spef/(\w+)\.(\w+)\.spef$", "parasitics of {0} at the {1} corner, as sign-off extracted them from the final layout"),
    (r"sdc/(\w+)\.(\w+)\.(\w+)\.sdc$", "constraints of {0} in mode {1} at the {2} corner, standing alone, "
     "with the reference register of the port budgets resolved on the routed clock tree"),
    (r"capture/capture_lanes\.(\w+)\.(rpt|tsv)$", "capture timing of every placed lane at the {0} corner"),
]
COLUMNS = ["file", "sha256", "bytes", "level", "layout_run", "layout_commit", "made_by", "signoff", "purpose"]


def parse_args():
    parser = argparse.ArgumentParser(description="Write the hand-off manifest and judge what it lists.")
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--release", required=True)
    parser.add_argument("--runs", required=True, type=Path)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", action="append", default=[], help="LEVEL=RUN")
    parser.add_argument("--signoff", action="append", default=[], help="LEVEL=RUN=REPORT")
    parser.add_argument("--copied", action="append", default=[], help="DEST|SOURCE|LEVEL")
    parser.add_argument("--written", action="append", default=[], help="DEST|INPUT|LEVEL")
    parser.add_argument("--capture", action="append", default=[])
    parser.add_argument("--checks", default="check/sdc.*.rpt")
    parser.add_argument("--liberty-comparison", default="")
    return parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def purpose(name):
    for pattern, text in PURPOSE:
        match = re.search(pattern, name)
        if match:
            return text.format(*match.groups())
    raise ValueError(f"no purpose is known for {name}")


def run_commits(path):
    commits = {}
    with path.open() as source:
        for row in csv.DictReader(source):
            commits.setdefault(row["run"], row["commit"] or "-")
    return commits


def signoff_inputs(entries, problems):
    """{level: (run, {input path: sha256})} from each sign-off report."""
    found = {}
    for entry in entries:
        level, run, report = entry.split("=", 2)
        if not Path(report).is_file():
            problems.append(f"the sign-off report {report} of {run} is missing")
            continue
        data = json.loads(Path(report).read_text())
        if not isinstance(data.get("inputs"), dict):
            raise ValueError(f"{report} has no inputs")
        found[level] = (run, data["inputs"])
    return found


def check_verdict(path):
    results = [line for line in path.read_text().splitlines() if line.startswith("RESULT ")]
    if len(results) != 1:
        return "ERROR"
    words = results[0].split()
    return words[2] if len(words) > 2 else "ERROR"


def main():
    args = parse_args()
    problems = []
    commits = run_commits(args.runs)
    layout_runs = dict(entry.split("=", 1) for entry in args.run)
    for level, run in layout_runs.items():
        if run not in commits:
            problems.append(f"the {level} run {run} is not in {args.runs}")
    signoff = signoff_inputs(args.signoff, problems)
    rows = []

    def add(dest, level, made_by, source=None):
        path = args.dir / dest
        run = layout_runs.get(level, "-")
        row = {"file": dest, "level": level, "layout_run": run, "layout_commit": commits.get(run, "-"),
               "made_by": made_by, "signoff": "-", "purpose": purpose(dest)}
        if not path.is_file() or path.stat().st_size == 0:
            row.update(sha256="MISSING", bytes="0")
            problems.append(f"{dest} is missing")
        else:
            row.update(sha256=sha256(path), bytes=str(path.stat().st_size))
        if source and level in signoff:
            signoff_run, inputs = signoff[level]
            if source in inputs:
                same = Path(source).is_file() and sha256(Path(source)) == inputs[source]
                row["signoff"] = f"{source} read by {signoff_run}: {'same' if same else 'DIFFERENT'}"
                if not same:
                    problems.append(f"{source} differs from the file that {signoff_run} read")
        rows.append(row)

    for entry in args.copied:
        dest, source, level = entry.split("|")
        add(dest, level, f"copied from {source}", source)
        if Path(source).is_file() and (args.dir / dest).is_file() and sha256(Path(source)) != rows[-1]["sha256"]:
            problems.append(f"{dest} is not a copy of {source}")
    for entry in args.written:
        dest, source, level = entry.split("|")
        add(dest, level, f"written by the hand-off at {args.commit} from {source}", source)
    for dest in args.capture:
        add(dest, "top", "copied from the capture report of the checks")

    checks = sorted(glob.glob(str(args.dir / args.checks)))
    if not checks:
        problems.append(f"no check report matches {args.checks}")
    for name in checks:
        path = Path(name)
        verdict = check_verdict(path)
        if verdict != "PASS":
            problems.append(f"{path.name} says {verdict}")
        rows.append({"file": str(path.relative_to(args.dir)), "sha256": sha256(path), "bytes": str(path.stat().st_size),
                     "level": "top" if "mlse_top" in path.name else "lane", "layout_run": "-", "layout_commit": "-",
                     "made_by": f"written by the hand-off check at {args.commit}", "signoff": "-",
                     "purpose": f"hand-off SDC against the sign-off run, verdict {verdict}"})

    # LIBERTY COMPARISON
    # The lane's Liberty against its routed layout is compared elsewhere. Its
    # record is copied in once it exists, and until then the row says so.
    comparison = {"file": "check/liberty_compare", "level": "lane", "layout_run": layout_runs.get("lane", "-"),
                  "layout_commit": commits.get(layout_runs.get("lane", ""), "-"), "signoff": "-",
                  "purpose": "lane Liberty against the routed lane"}
    if args.liberty_comparison:
        source = Path(args.liberty_comparison)
        if not source.is_file():
            problems.append(f"the Liberty comparison record {source} is missing")
            comparison.update(sha256="MISSING", bytes="0", made_by=f"to be copied from {source}")
        else:
            dest = args.dir / "check" / f"liberty_compare{source.suffix}"
            dest.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(source, dest)
            comparison.update(file=str(dest.relative_to(args.dir)), sha256=sha256(dest), bytes=str(dest.stat().st_size),
                              made_by=f"copied from {source}")
            # The summary of the comparison ends in a count of passed and failed
            # reports; anything else, or a failure, fails the hand-off.
            counts = re.findall(r"^checks: (\d+) passed, (\d+) failed$", source.read_text(), re.M)
            if not counts:
                problems.append(f"the Liberty comparison record {source} has no summary line")
            elif int(counts[-1][1]) or not int(counts[-1][0]):
                problems.append(f"the Liberty comparison record {source} says {counts[-1][0]} passed, "
                                f"{counts[-1][1]} failed")
            comparison["purpose"] += f", {counts[-1][0]} passed and {counts[-1][1]} failed" if counts else ""
    else:
        comparison.update(sha256="-", bytes="0", made_by="not run for this hand-off")
    rows.append(comparison)

    manifest = args.dir / "MANIFEST.tsv"
    with manifest.open("w", newline="") as sink:
        sink.write("# Written by scripts/handoff/manifest.py (make handoff-manifest)\n")
        sink.write(f"# Release {args.release}\n")
        writer = csv.DictWriter(sink, fieldnames=COLUMNS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"manifest: release {args.release}, {manifest}, {len(rows)} rows")
    for problem in problems:
        print(f"manifest: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"manifest: {error}")
        sys.exit(1)
