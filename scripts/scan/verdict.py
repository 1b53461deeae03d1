#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


MINIMUM_SPAN = 16


class RecordError(Exception):
    pass


def read_record(path, width, cycles, period):
    """scan_out by bit as one string over the cycles, and the chain reads by cycle and chain."""
    path = Path(path)
    if not path.is_file():
        raise RecordError(f"{path}: no record, the simulation did not start or did not write it")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"BEGIN {cycles}":
        raise RecordError(f"{path}: the record does not begin with 'BEGIN {cycles}'")
    last = lines[-1].split(" ")
    if len(last) != 3 or last[:2] != ["END", str(cycles)]:
        raise RecordError(f"{path}: the record ends before 'END {cycles}', the simulation stopped early")
    finish = (cycles + 0.5) * period
    if abs(float(last[2]) - finish) > 0.05:
        raise RecordError(f"{path}: the shift ended at {last[2]} ns, {finish:g} ns expected for a {period:g} ns clock")
    samples = []
    contents = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split(" ")
        if len(fields) == 4 and fields[0] == "P" and fields[1].isdigit() and fields[2].isdigit():
            contents[(int(fields[1]), int(fields[2]))] = fields[3].lower()
        elif len(line) == width and not set(line) - set("01xzXZ"):
            samples.append(line.lower())
        else:
            raise RecordError(f"{path}:{number}: line '{line[:40]}' not understood")
    if len(samples) != cycles:
        raise RecordError(f"{path}: {len(samples)} samples of scan_out for {cycles} cycles")
    # Samples are written MSB first, so bit i of a sample is its character width-1-i.
    outputs = ["".join(sample[width - 1 - index] for sample in samples) for index in range(width)]
    return outputs, contents


def read_stimulus(path, width, cycles):
    lines = Path(path).read_text().splitlines()
    if len(lines) != cycles or any(len(line) != width for line in lines):
        raise RecordError(f"{path}: {len(lines)} lines of stimulus for {cycles} cycles of {width} bits")
    return ["".join(line[width - 1 - index] for line in lines) for index in range(width)]


def as_masks(text):
    """Bit i set where character i is 1, and where it is 0."""
    ones = sum(1 << index for index, bit in enumerate(text) if bit == "1")
    zeros = sum(1 << index for index, bit in enumerate(text) if bit == "0")
    return ones, zeros


def best_fit(stimulus, output, length):
    """The delay and polarity under which the output agrees most with the input."""
    cycles = len(output)
    out_ones, out_zeros = as_masks(output)
    in_ones, in_zeros = as_masks(stimulus)
    full = (1 << cycles) - 1
    best = None
    for delay in range(0, cycles - MINIMUM_SPAN):
        start = max(length, delay)
        span = cycles - start
        window = full ^ ((1 << start) - 1)
        ones = (in_ones << delay) & window
        zeros = (in_zeros << delay) & window
        same = bin(out_ones & ones).count("1") + bin(out_zeros & zeros).count("1")
        inverse = bin(out_ones & zeros).count("1") + bin(out_zeros & ones).count("1")
        for polarity, agree in ((0, same), (1, inverse)):
            score = (agree / span, -abs(delay - length))
            if best is None or score > best[0]:
                best = (score, delay, polarity, span - agree)
    return best[1], best[2], best[3]


def check_chain(entry, stimulus, output, contents, segments, reads):
    """Findings for one chain: empty if it shifts as predicted."""
    length = entry["length"]
    polarity = entry["polarity"]
    cycles = len(output)
    findings = []
    checked = 0
    mismatches = []
    for cycle in range(length, cycles):
        expected = str(int(stimulus[cycle - length]) ^ polarity)
        checked += 1
        if output[cycle] != expected:
            mismatches.append(cycle)
    if mismatches:
        window = set(output[length:])
        if window <= {"x", "z"}:
            findings.append(f"scan_out is {''.join(sorted(window))} through the whole check")
        elif len(window) == 1:
            findings.append(f"scan_out is stuck at {window.pop()}")
        else:
            delay, fitted, left = best_fit(stimulus, output, length)
            findings.append(f"{len(mismatches)} of {checked} cycles differ from cycle {mismatches[0]} on; "
                            f"the output fits length {delay}, {'inverting' if fitted else 'not inverting'}, "
                            f"with {left} cycles left over")
        for name, start, end in segments:
            bad = sum(1 for cycle in mismatches if start <= cycle < end)
            if bad:
                findings.append(f"{bad} misses in the {name} part")

    # The chain lists state that every flop inverts and no link does.
    against = [position for position in range(length) if int(entry["positions"][position]) != (position + 1) % 2]
    if against or polarity != length % 2:
        findings.append(f"{len(against)} flops{' and scan_out' if polarity != length % 2 else ''} invert against "
                        f"the chain list's rule that only the flops invert")

    if not entry["names"]:
        return checked, findings
    for read in reads:
        state = contents.get((read, entry["index"]))
        if state is None:
            findings.append(f"no read of the chain after cycle {read} in the record")
            continue
        if len(state) != length:
            findings.append(f"{len(state)} flops read after cycle {read} for {length} in the chain")
            continue
        wrong = []
        for position in range(length):
            expected = str(int(stimulus[read - 1 - position]) ^ int(entry["positions"][position]))
            if state[position] != expected:
                wrong.append(position)
        if wrong:
            shown = ", ".join(f"{position} ({entry['names'][position]})" for position in wrong[:3])
            findings.append(f"{len(wrong)} of {length} flops hold the wrong bit after cycle {read}, "
                            f"first at positions {shown}")
    return checked, findings


def main():
    parser = argparse.ArgumentParser(description="Judge a scan shift run against its prediction.")
    parser.add_argument("--run", required=True, help="folder of the bench, its record and the simulation log")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--verdicts", help="file for the verdict lines (default RUN/verdict.txt)")
    args = parser.parse_args()

    run = Path(args.run)
    verdicts = Path(args.verdicts) if args.verdicts else run / "verdict.txt"
    lines = []
    failed = 0
    try:
        expect_path = run / "expect.json"
        if not expect_path.is_file():
            raise RecordError(f"{expect_path}: no prediction, the bench was not written")
        expect = json.loads(expect_path.read_text())
        if args.status != 0:
            raise RecordError(f"the simulation exited with status {args.status} (see {run / 'sim.log'})")
        width, cycles = expect["width"], expect["cycles"]
        unlisted = expect["unlisted_flops"]
        stimulus = read_stimulus(run / "stimulus.txt", width, cycles)
        outputs, contents = read_record(run / "record.txt", width, cycles, expect["period_ns"])
    except (RecordError, OSError, ValueError, KeyError) as error:
        lines.append(f"SCAN ERROR {error}")
        lines.append("SCAN FAIL: the run could not be judged")
        verdicts.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 1

    passed = 0
    skipped = []
    for entry in expect["chains"]:
        index = entry["index"]
        if not entry["simulated"]:
            skipped.append(index)
            lines.append(f"CHAIN {index} FAIL not simulated: {'; '.join(entry['issues'])}")
            failed += 1
            continue
        checked, findings = check_chain(entry, stimulus[index], outputs[index], contents, expect["segments"], expect["reads"])
        findings = [f"list against netlist: {issue}" for issue in entry["issues"]] + findings
        read_back = f"{entry['length']} flops read back" if entry["names"] else "flops not read in this run"
        head = (f"CHAIN {index} {{}} {entry['via']}, length {entry['length']}, "
                f"{'inverting' if entry['polarity'] else 'not inverting'}, "
                f"{entry['link_inverters']} inverters on links, {checked} cycles checked, {read_back}")
        if findings:
            failed += 1
            lines.append(head.format("FAIL") + ": " + "; ".join(findings))
        else:
            passed += 1
            lines.append(head.format("PASS"))

    if unlisted:
        failed += 1
        lines.append(f"SCAN FLOPS FAIL {len(unlisted)} scan flops of the netlist are in no chain list, "
                     f"such as {', '.join(unlisted[:3])}")
    flops = sum(entry["length"] for entry in expect["chains"] if entry["simulated"])
    scope = f" (chains {expect['only']} only)" if expect.get("only") else ""
    lines.append(f"SCAN {expect['level']}{scope}: {len(expect['chains'])} chains, {flops} flops, {cycles} shift cycles "
                 f"of {expect['period_ns']:g} ns")
    lines.append(f"{passed} passed, {failed} failed")
    lines.append("SCAN PASS" if failed == 0 and passed > 0 else "SCAN FAIL")
    verdicts.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
