#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Commands and words that would make the SDC depend on a file or a setting
# outside the hand-off folder.
OUTSIDE = re.compile(r"^\s*(source|read_sdc|include|exec|open|glob|file|load|package)\b|::env|\$env|"
                     r"(^|[\s\"{\[])/(opt|work|var|tmp|home|usr|root)/")
SLACK = re.compile(r"^slack (setup|hold) (-?\d+(?:\.\d+)?)$")


def parse_args():
    parser = argparse.ArgumentParser(description="Time a hand-off SDC in a fresh timer and compare it with sign-off.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, help="sign-off corner name: SS, TT or FF")
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--spef", required=True, type=Path)
    parser.add_argument("--lib", action="append", default=[], type=Path)
    parser.add_argument("--figures", required=True, type=Path, help="report.json of the sign-off run")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--sta", default="sta -no_init -threads 4 -exit")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--signoff-lib", action="append", default=[], type=Path,
                        help="the Liberty files that sign-off read, where they differ from --lib; the SDC is then "
                             "timed with both: with --lib it must leave no endpoint open and meet setup and hold, "
                             "and with these it must give sign-off's slack")
    parser.add_argument("--signoff-open", action="append", default=[],
                        help="pattern of an endpoint that the sign-off Liberty leaves open and --lib times")
    return parser.parse_args()


def outside_references(sdc):
    found = []
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        if OUTSIDE.search(line):
            found.append(f"line {number}: {line.strip()[:80]}")
    return found


def signoff_figure(figures, name):
    data = json.loads(figures.read_text())
    value = data.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise ValueError(f"{figures} has no figure {name}")
    return value * 1000.0


def run_timer(args, libs, slack_report, log):
    script = Path(__file__).with_name("check_sdc.tcl")
    env = dict(os.environ, CHECK_TOP=args.top, CHECK_SDC=str(args.sdc), CHECK_NETLIST=str(args.netlist),
               CHECK_SPEF=str(args.spef), CHECK_LIBS=" ".join(str(lib) for lib in libs),
               CHECK_REPORT=str(slack_report))
    command = shlex.split(args.sta) + [str(script)]
    with log.open("w") as sink:
        try:
            status = subprocess.run(command, env=env, stdout=sink, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return f"the timer ran past {args.timeout} s"
        except OSError as error:
            return f"the timer did not start: {error}"
    if status != 0:
        return f"the timer ended with status {status}"
    return None


def sdc_warnings(log):
    lines = log.read_text(errors="replace").splitlines()
    if "CHECK read_sdc begin" not in lines or "CHECK read_sdc end" not in lines or "CHECK done" not in lines:
        raise ValueError("the timer's log lacks its markers, so it stopped early")
    inside = lines[lines.index("CHECK read_sdc begin") + 1:lines.index("CHECK read_sdc end")]
    return [line for line in inside if re.match(r"^(Warning|Error)", line)]


def endpoints(path):
    """Endpoints that check_setup lists, as the timer sorted them: open ones and the rest."""
    if not path.is_file():
        raise ValueError(f"no endpoint report {path}")
    open_ends, notes = [], []
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("open", "unread"):
            open_ends.append(words[1])
        elif len(words) == 2 and words[0] == "clock_source":
            notes.append(f"{words[1]} is the source of a forwarded clock")
        elif len(words) == 3 and words[0] == "bounded":
            notes.append(f"{words[1]} has no check of its own and is bounded by set_max_delay, slack {words[2]} ps")
        else:
            raise ValueError(f"cannot read '{line[:80]}' in {path}")
    return open_ends, notes


def slacks(path):
    if not path.is_file():
        raise ValueError(f"no slack report {path}")
    found = {}
    for line in path.read_text().splitlines():
        match = SLACK.match(line)
        if not match:
            raise ValueError(f"cannot read '{line[:80]}' in {path}")
        found[match.group(1)] = float(match.group(2))
    if set(found) != {"setup", "hold"}:
        raise ValueError(f"{path} lacks setup or hold")
    return found


def compare(measured, expected, tolerance, misses, heading):
    """Lines of a table of measured against sign-off slack; a difference past the tolerance is a miss."""
    lines = ["", f"{'slack':<8}{heading:>14}{'sign-off ps':>14}{'difference':>12}"]
    for side in ("setup", "hold"):
        difference = measured[side] - expected[side]
        lines.append(f"{side:<8}{measured[side]:>14.3f}{expected[side]:>14.3f}{difference:>12.3f}")
        if abs(difference) > tolerance:
            misses.append(f"{side} {measured[side]:.3f} ps against {expected[side]:.3f} ps at sign-off")
    return lines


def main():
    args = parse_args()
    key = f"handoff_sdc.{args.top}.{args.mode}.{args.corner}"
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.unlink(missing_ok=True)
    log = args.report.with_suffix(".log")
    lines = [f"Hand-off SDC {args.sdc} of {args.top}, mode {args.mode}, corner {args.corner}",
             f"netlist {args.netlist}", f"parasitics {args.spef}", f"sign-off figures {args.figures}", ""]
    misses = []
    verdict = None

    try:
        for path in [args.sdc, args.netlist, args.spef, args.figures, *args.lib, *args.signoff_lib]:
            if not path.is_file() or path.stat().st_size == 0:
                raise ValueError(f"missing input {path}")
        if not args.lib:
            raise ValueError("no Liberty given")
        expected = {side: signoff_figure(args.figures, f"{side}_slack_{args.mode}_{args.corner}_ns")
                    for side in ("setup", "hold")}

        references = outside_references(args.sdc)
        lines += [f"outside reference {item}" for item in references]
        if references:
            misses.append(f"{len(references)} references outside the hand-off")

        failure = run_timer(args, args.lib, args.report.with_suffix(".slack"), log)
        if failure:
            raise ValueError(failure)

        warnings = sdc_warnings(log)
        lines += [f"read_sdc {item}" for item in warnings]
        if warnings:
            misses.append(f"{len(warnings)} warnings while reading the SDC")

        open_ends, notes = endpoints(args.report.with_suffix(".slack.endpoints"))
        lines += [f"endpoint {item}" for item in notes]
        lines += [f"unconstrained {item}" for item in open_ends[:50]]
        if open_ends:
            misses.append(f"{len(open_ends)} unconstrained endpoints such as {open_ends[0]}")

        measured = slacks(args.report.with_suffix(".slack"))
        if not args.signoff_lib:
            lines += compare(measured, expected, args.tolerance_ps, misses, "hand-off ps")
            summary = (f"setup {measured['setup']:.3f} ps, hold {measured['hold']:.3f} ps, "
                       f"within {args.tolerance_ps:g} ps of sign-off")
        else:
            # TWO VIEWS
            # Sign-off read other Liberty than the hand-off gives its user. With the
            # hand-off's own, every endpoint is timed and must be met; with sign-off's,
            # the same SDC must give sign-off's slack, and only the listed endpoints
            # may stay open there.
            lines.append("")
            lines.append("With the hand-off Liberty:")
            lines.append(f"{'slack':<8}{'hand-off ps':>14}{'sign-off ps':>14}{'difference':>12}")
            for side in ("setup", "hold"):
                difference = measured[side] - expected[side]
                lines.append(f"{side:<8}{measured[side]:>14.3f}{expected[side]:>14.3f}{difference:>12.3f}")
                if measured[side] < 0:
                    misses.append(f"{side} {measured[side]:.3f} ps with the hand-off Liberty is not met")
            lines.append("")
            lines.append("With the Liberty that sign-off read:")
            lines += [f"sign-off library {lib}" for lib in args.signoff_lib if lib not in args.lib]
            lines += [f"hand-off library {lib}" for lib in args.lib if lib not in args.signoff_lib]
            view_report = args.report.with_suffix(".signoff_view.slack")
            view_log = args.report.with_suffix(".signoff_view.log")
            failure = run_timer(args, args.signoff_lib, view_report, view_log)
            if failure:
                raise ValueError(f"{failure} (sign-off's Liberty)")
            view_warnings = sdc_warnings(view_log)
            lines += [f"read_sdc {item}" for item in view_warnings]
            if view_warnings:
                misses.append(f"{len(view_warnings)} warnings while reading the SDC with sign-off's Liberty")
            view_open, _ = endpoints(view_report.with_suffix(".slack.endpoints"))
            listed = [name for name in view_open
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.signoff_open)]
            unlisted = [name for name in view_open if name not in listed]
            lines.append(f"{len(listed)} endpoints open with sign-off's Liberty and timed with the hand-off's "
                         f"({', '.join(args.signoff_open) or 'no pattern'})")
            lines += [f"unconstrained {item}" for item in unlisted[:50]]
            if unlisted:
                misses.append(f"{len(unlisted)} unconstrained endpoints with sign-off's Liberty such as {unlisted[0]}")
            view_measured = slacks(view_report)
            lines += compare(view_measured, expected, args.tolerance_ps, misses, "timed ps")
            summary = (f"setup {measured['setup']:.3f} ps, hold {measured['hold']:.3f} ps with the hand-off "
                       f"Liberty, met on every endpoint; with sign-off's, setup {view_measured['setup']:.3f} ps, "
                       f"hold {view_measured['hold']:.3f} ps, within {args.tolerance_ps:g} ps of sign-off")
    except (ValueError, OSError, json.JSONDecodeError) as error:
        verdict = "ERROR"
        misses.append(str(error))

    if verdict is None:
        verdict = "FAIL" if misses else "PASS"
    detail = "; ".join(misses) if misses else summary
    lines.append(f"RESULT {key} {verdict} {detail}")
    args.report.write_text("\n".join(lines) + "\n")
    print(lines[-1])
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
