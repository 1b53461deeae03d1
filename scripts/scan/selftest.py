#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from chain_list import read_chain_list


class SelfTestError(Exception):
    pass


# NETLIST EDITS

def instance_span(text, name):
    """Start and end of the statement that instantiates name."""
    pattern = re.escape("\\" + name) + r"\s+\(" if not re.match(r"^[A-Za-z_][\w$]*$", name) else r"\b" + re.escape(name) + r"\s*\("
    found = list(re.finditer(pattern, text))
    if len(found) != 1:
        raise SelfTestError(f"{len(found)} statements instantiate {name}")
    end = text.index(";", found[0].end())
    return found[0].start(), end


def pin_connection(text, name, pin):
    start, end = instance_span(text, name)
    found = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not found:
        raise SelfTestError(f"{name} has no pin {pin}")
    return start + found.start(1), start + found.end(1)


def swap_links(text, first, second):
    """Swap the SI nets of two flops, which cuts the chain and closes a loop."""
    first_span = pin_connection(text, first, "SI")
    second_span = pin_connection(text, second, "SI")
    first_net = text[first_span[0]:first_span[1]]
    second_net = text[second_span[0]:second_span[1]]
    edits = sorted([(first_span, second_net), (second_span, first_net)], reverse=True)
    for (start, end), net in edits:
        text = text[:start] + net + text[end:]
    return text


def tie_input(text, name, value):
    start, end = pin_connection(text, name, "SI")
    return text[:start] + f"1'b{value}" + text[end:]


def invert_input(text, name, cell):
    """Put an added inverter ahead of the SI pin of one flop."""
    start, end = pin_connection(text, name, "SI")
    net = text[start:end]
    statement = instance_span(text, name)[0]
    line_start = text.rfind("\n", 0, statement) + 1
    added = f" wire scan_selftest_net;\n {cell} scan_selftest_inverter (.A({net}),\n    .Y(scan_selftest_net));\n"
    text = text[:start] + "scan_selftest_net" + text[end:]
    return text[:line_start] + added + text[line_start:]


def cross_pins(text, name, pin, bits):
    """Swap two bits of a vector pin of one instance, such as a lane's scan_in."""
    start, end = pin_connection_braced(text, name, pin)
    nets = [net.strip() for net in text[start:end].split(",")]
    first, second = (len(nets) - 1 - bit for bit in bits)
    nets[first], nets[second] = nets[second], nets[first]
    return text[:start] + ",\n    ".join(nets) + text[end:]


def pin_connection_braced(text, name, pin):
    start, end = instance_span(text, name)
    found = re.search(r"\." + pin + r"\(\{([^{}]*)\}\)", text[start:end])
    if not found:
        raise SelfTestError(f"{name} has no concatenation on pin {pin}")
    return start + found.start(1), start + found.end(1)


def chain_flops(chains, chain, positions):
    flops = read_chain_list(chains)[chain]
    return [flops[position].name for position in positions]


# CHAIN LIST EDITS

def swap_list_entries(text, chain, first, second):
    lines = text.splitlines()
    rows = {}
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if not line.startswith("#") and len(fields) >= 4 and fields[0] == str(chain) and int(fields[1]) in (first, second):
            rows[int(fields[1])] = number
    if len(rows) != 2:
        raise SelfTestError(f"chain {chain} has no positions {first} and {second}")
    one, two = lines[rows[first]].split("\t"), lines[rows[second]].split("\t")
    one[2:], two[2:] = two[2:], one[2:]
    lines[rows[first]], lines[rows[second]] = "\t".join(one), "\t".join(two)
    return "\n".join(lines) + "\n"


# VERDICT EXPECTATIONS

def expect(verdicts, failing, passing, fragment):
    path = Path(verdicts)
    if not path.is_file():
        raise SelfTestError(f"{path}: no verdicts")
    lines = path.read_text().splitlines()
    found = {}
    for line in lines:
        match = re.match(r"^CHAIN (\d+) (PASS|FAIL)\b", line)
        if match:
            found[int(match.group(1))] = (match.group(2), line)
    problems = []
    if not lines or lines[-1] != "SCAN FAIL":
        problems.append("the run did not end in SCAN FAIL")
    for chain in failing:
        if found.get(chain, ("none",))[0] != "FAIL":
            problems.append(f"chain {chain} did not fail")
        elif fragment and fragment not in found[chain][1]:
            problems.append(f"chain {chain} failed without '{fragment}'")
    for chain in passing:
        if found.get(chain, ("none",))[0] != "PASS":
            problems.append(f"chain {chain} did not pass")
    if problems:
        raise SelfTestError("; ".join(problems))


def parse_list(text):
    return [int(item) for item in text.split(",") if item] if text else []


def main():
    parser = argparse.ArgumentParser(description="Bad inputs for the scan shift check, and the verdicts they must give.")
    commands = parser.add_subparsers(dest="command", required=True)

    swap = commands.add_parser("swap-links", help="netlist copy with the SI nets of two flops swapped")
    tie = commands.add_parser("tie-input", help="netlist copy with the SI of one flop tied")
    order = commands.add_parser("swap-list", help="chain list copy with two entries swapped")
    invert = commands.add_parser("invert-input", help="netlist copy with an inverter added ahead of one SI pin")
    cross = commands.add_parser("cross-pins", help="netlist copy with two bits of an instance pin crossed")
    for command in (swap, tie, order, invert, cross):
        command.add_argument("--netlist", required=True)
        command.add_argument("--chains", required=True)
        command.add_argument("--out", required=True)
    for command in (swap, tie, order, invert):
        command.add_argument("--chain", type=int, required=True)
    invert.add_argument("--position", type=int, required=True)
    invert.add_argument("--cell", default="INVx1_ASAP7_75t_R")
    cross.add_argument("--instance", required=True)
    cross.add_argument("--pin", required=True)
    cross.add_argument("--bits", type=int, nargs=2, required=True)
    swap.add_argument("--positions", type=int, nargs=2, required=True)
    order.add_argument("--positions", type=int, nargs=2, required=True)
    tie.add_argument("--position", type=int, required=True)
    tie.add_argument("--value", choices=["0", "1"], default="0")

    check = commands.add_parser("expect", help="check the verdicts of a run on a bad input")
    check.add_argument("--verdicts", required=True)
    check.add_argument("--fail", required=True, help="chains that must fail, such as 65")
    check.add_argument("--pass", dest="passing", default="", help="chains that must pass")
    check.add_argument("--reason", help="text that the failing line must hold")
    args = parser.parse_args()

    try:
        if args.command == "expect":
            expect(args.verdicts, parse_list(args.fail), parse_list(args.passing), args.reason)
            print(f"scan selftest: {args.verdicts} fails chains {args.fail} as it must")
            return 0
        text = Path(args.netlist).read_text()
        if args.command == "swap-links":
            first, second = chain_flops(args.chains, args.chain, args.positions)
            changed = swap_links(text, first, second)
            note = f"SI nets of {first} and {second} swapped"
        elif args.command == "tie-input":
            (name,) = chain_flops(args.chains, args.chain, [args.position])
            changed = tie_input(text, name, args.value)
            note = f"SI of {name} tied to {args.value}"
        elif args.command == "invert-input":
            (name,) = chain_flops(args.chains, args.chain, [args.position])
            changed = invert_input(text, name, args.cell)
            note = f"an inverter added ahead of the SI of {name}"
        elif args.command == "cross-pins":
            changed = cross_pins(text, args.instance, args.pin, args.bits)
            note = f"bits {args.bits[0]} and {args.bits[1]} of {args.instance}/{args.pin} crossed"
        else:
            changed = text
            note = f"entries {args.positions[0]} and {args.positions[1]} of chain {args.chain} swapped in the list"
        if args.command != "swap-list" and changed == text:
            raise SelfTestError("the netlist copy is unchanged")
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        (out / Path(args.netlist).name).write_text(changed)
        chain_text = Path(args.chains).read_text()
        if args.command == "swap-list":
            chain_text = swap_list_entries(chain_text, args.chain, *args.positions)
        (out / Path(args.chains).name).write_text(chain_text)
        print(f"scan selftest: {note}, in {out}")
    except (SelfTestError, OSError, KeyError, IndexError) as error:
        print(f"scan selftest: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
