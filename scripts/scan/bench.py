#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

from chain_list import ChainListError, read_chain_list
from models import ModelError, liberty_files, write_cell_models, THRESHOLDS, KIT_CELL
from netlist import Netlist, NetlistError, read_liberty_pins

PERIOD_NS = 10.0
CHAINS_PER_LANE = 8
MARGIN = 16
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SPARE = re.compile(r"^spare_\d+_\d+_\d+$")   # spare cells, left out of the chains
RESET = re.compile(r"(^|_)rst_n(_\d+)?$")


class BenchError(Exception):
    pass


def parse_range(text):
    chains = set()
    for part in text.split(","):
        low, _, high = part.partition("-")
        chains.update(range(int(low), int(high or low) + 1))
    return chains


def plain_name(name):
    """A netlist name without the backslash of an escaped identifier."""
    return name[1:] if name.startswith("\\") else name


def describe(source):
    if source is None:
        return "nothing"
    kind = source[0]
    if kind == "port":
        return f"port {source[1]}"
    if kind == "pin":
        return f"{plain_name(source[1])}/{source[2]}"
    if kind == "constant":
        return f"constant {source[1]}"
    return f"{kind} {source[1]}"


def cell_family(cell):
    """SDFH or SDFL: layout may resize a flop after the list is written."""
    return re.sub(r"x\d.*$", "", cell)


def probe_path(instance_name):
    return f"{instance_name} " if instance_name.startswith("\\") else instance_name


# PREDICTION

class Segment:
    """A chain inside one module: link inversions and list-against-netlist findings."""

    def __init__(self, flops, instances, inversions, issues):
        self.flops = flops
        self.instances = instances
        self.inversions = inversions
        self.issues = issues


def module_segment(netlist, module, flops, chain):
    lookup = {plain_name(name): name for name in module.instances}
    issues = []
    inversions = []
    instances = []
    expected = ("port", f"{SCAN_IN}[{chain}]")
    for flop in flops:
        name = lookup.get(flop.name)
        instance = module.instances.get(name) if name else None
        if instance is None or "SI" not in instance.pins or "QN" not in instance.pins:
            issues.append(f"position {flop.position}: {flop.name} has no SI and QN in {module.name}")
            inversions.append(0)
            instances.append(None)
            expected = None
            continue
        if cell_family(instance.cell) != cell_family(flop.cell):
            issues.append(f"position {flop.position}: {flop.name} is {instance.cell} in the netlist, {flop.cell} in the list")
        source, inverted, _ = netlist.trace(module, instance.pins["SI"][0])
        if expected is not None and source != expected:
            issues.append(f"position {flop.position}: SI of {flop.name} comes from {describe(source)}, "
                          f"the list has {describe(expected)}")
        inversions.append(inverted)
        instances.append(name)
        expected = ("pin", name, "QN")
    source, inverted, _ = netlist.trace(module, f"{SCAN_OUT}[{chain}]")
    if expected is not None and source != expected:
        issues.append(f"{SCAN_OUT}[{chain}] comes from {describe(source)}, the list has {describe(expected)}")
    inversions.append(inverted)
    return Segment(flops, instances, inversions, issues)


def chain_entry(index, via, probes, names, inversions, issues):
    length = len(inversions) - 1
    running = 0
    positions = []
    for position in range(length):
        running += inversions[position]
        positions.append(str((position + 1 + running) % 2))
    polarity = (length + sum(inversions)) % 2
    return {
        "index": index,
        "via": via,
        "length": length,
        "polarity": polarity,
        "link_inverters": sum(inversions),
        "positions": "".join(positions),
        "probes": probes,
        "names": names,
        "issues": issues,
        "simulated": True,
    }


def stub_pins(top, stubs):
    pins = {}
    for instance in top.instances.values():
        if instance.cell in stubs:
            for pin, bits in instance.pins.items():
                for bit in bits:
                    pins[bit] = (instance.name, pin)
    return pins


def predict(netlist, top, top_chains, block_chains, stubs, only, read):
    width = len(top.bits(SCAN_OUT))
    stubbed = stub_pins(top, stubs)
    if len(top.bits(SCAN_IN)) != width:
        raise BenchError(f"{top.name}: {SCAN_IN} and {SCAN_OUT} differ in width")
    lists = [(top, top_chains)] + [(netlist.modules[name], chains) for name, chains in block_chains.items()]
    for module, chains in lists:
        extra = sorted(set(chains) - set(range(len(module.bits(SCAN_OUT)))))
        if extra:
            raise BenchError(f"{module.name}: chains {extra} of the list have no {SCAN_OUT} bit")
    segments = {}
    entries = []
    for index in range(width):
        if only is not None and index not in only:
            continue
        if index in top_chains:
            segment = module_segment(netlist, top, top_chains[index], index)
            if read in ("own", "all"):
                probes = [f"dut.{probe_path(name)}.QN" if name else None for name in segment.instances]
                names = [flop.name for flop in segment.flops]
            else:
                probes = None
                names = None
            entries.append(chain_entry(index, top.name, probes, names, segment.inversions, segment.issues))
            continue

        # A lane chain: top port, lane pin, the lane's own list, lane pin, top port.
        source, out_inverted, _ = netlist.trace(top, f"{SCAN_OUT}[{index}]")
        if source[0] == "undriven" and source[1] in stubbed:
            name, pin = stubbed[source[1]]
            entries.append({"index": index, "via": f"{name} ({pin})", "length": 0, "polarity": 0, "simulated": False,
                            "issues": [f"{name} is left empty in this run"]})
            continue
        instance = top.instances.get(source[1]) if source[0] == "pin" else None
        found = re.match(rf"^{SCAN_OUT}\[(\d+)\]$", source[2]) if instance else None
        if instance is None or not found:
            entries.append({"index": index, "via": None, "length": 0, "polarity": 0, "simulated": False,
                            "issues": [f"{SCAN_OUT}[{index}] comes from {describe(source)}, which is in no chain list"]})
            continue
        chain = int(found.group(1))
        via = f"{instance.name} chain {chain}"
        block = netlist.modules.get(instance.cell)
        if block is None or instance.cell not in block_chains:
            entries.append({"index": index, "via": via, "length": 0, "polarity": 0, "simulated": False,
                            "issues": [f"no netlist and chain list of {instance.cell} were given"]})
            continue
        if chain not in block_chains[instance.cell]:
            entries.append({"index": index, "via": via, "length": 0, "polarity": 0, "simulated": False,
                            "issues": [f"chain {chain} is not in the chain list of {instance.cell}"]})
            continue
        issues = []
        lane = re.search(r"_(\d+)$", instance.name)
        if lane is None or CHAINS_PER_LANE * int(lane.group(1)) + chain != index:
            issues.append(f"{SCAN_OUT}[{index}] is chain {chain} of {instance.name}, against the port numbering")
        pin_bits = top.pin_bits(instance, SCAN_IN, block)
        source, in_inverted, _ = netlist.trace(top, pin_bits[chain])
        if source != ("port", f"{SCAN_IN}[{index}]"):
            issues.append(f"{instance.name}/{SCAN_IN}[{chain}] comes from {describe(source)}, not from port {SCAN_IN}[{index}]")
        key = (instance.cell, chain)
        if key not in segments:
            segments[key] = module_segment(netlist, block, block_chains[instance.cell][chain], chain)
        segment = segments[key]
        inversions = list(segment.inversions)
        inversions[0] += in_inverted
        inversions[-1] += out_inverted
        if read == "all":
            prefix = f"dut.{probe_path(instance.name)}."
            probes = [f"{prefix}{probe_path(name)}.QN" if name else None for name in segment.instances]
            names = [f"{instance.name}/{flop.name}" for flop in segment.flops]
        else:
            probes = None
            names = None
        issues.extend(f"{instance.cell}: {issue}" for issue in segment.issues)
        entries.append(chain_entry(index, via, probes, names, inversions, issues))
    return width, entries


# STIMULUS

def stimulus_streams(entries, width):
    """One bit stream per scan input, and the cycles after which the chains are read.

    Walking one, walking zero, alternating, then two random fills. Each random
    fill ends with a read of every chain, so a wrong order escapes both reads
    with a chance of one in four for each pair of flops.
    """
    longest = max([entry["length"] for entry in entries] + [1])
    fill = longest + MARGIN
    streams = []
    for index in range(width):
        generator = random.Random(1000 + index)
        stream = [0] * fill + [1] + [0] * fill
        stream += [1] * fill + [0] + [1] * fill
        stream += [index % 2, 1 - index % 2] * fill
        stream += [generator.randint(0, 1) for _ in range(2 * fill)]
        streams.append(stream)
    parts = [("walking one", 2 * fill + 1), ("walking zero", 2 * fill + 1), ("alternating", 2 * fill),
             ("first random", fill), ("second random", fill)]
    segments = []
    start = 0
    for name, size in parts:
        segments.append((name, start, start + size))
        start += size
    reads = [segments[-2][2] - 1, segments[-1][2] - 1]
    return streams, segments, reads


def write_stimulus(path, streams, width):
    cycles = len(streams[0])
    with open(path, "w") as output:
        for cycle in range(cycles):
            output.write("".join(str(streams[index][cycle]) for index in reversed(range(width))) + "\n")
    return cycles


# TESTBENCH

def write_bench(path, top, entries, cycles, width, stimulus, record, reads, reset_level):
    held = []
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", "",
             "  // PORTS"]
    connections = []
    for port in top.port_order:
        direction = top.ports.get(port)
        bounds = top.ranges.get(port)
        vector = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if direction == "output":
            lines.append(f"  wire {vector}{port};")
        elif port == "scan_clk":
            lines.append(f"  logic {port} = 1'b0;")
        elif port in ("scan_mode", "scan_en"):
            lines.append(f"  logic {port} = 1'b1;")
        elif port == SCAN_IN:
            lines.append(f"  logic {vector}{port} = '0;")
        elif direction == "input":
            value = f"'{reset_level}" if RESET.search(port) else "'0"
            held.append((port, value[1]))
            lines.append(f"  logic {vector}{port} = {value};")
        else:
            raise BenchError(f"{top.name}: port {port} has direction {direction}")
        connections.append(f"    .{port}({port})")
    lines += ["", f"  {top.name} dut (", ",\n".join(connections), "  );", "",
              "  // SHIFT",
              f"  logic [{width - 1}:0] stimulus [0:{cycles - 1}];",
              "  integer record;",
              "",
              "  initial begin",
              f"    $readmemb(\"{stimulus}\", stimulus);",
              f"    record = $fopen(\"{record}\", \"w\");",
              f"    $fwrite(record, \"BEGIN {cycles}\\n\");",
              f"    #{PERIOD_NS / 2:g};",
              "",
              "    // scan_in changes after the falling edge, so that a chain that starts on a",
              "    // falling-edge flop still takes one cycle per flop",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      scan_clk = 1'b1;",
              f"      #{PERIOD_NS / 2:g} scan_clk = 1'b0;",
              f"      #{PERIOD_NS / 4:g} scan_in = stimulus[cycle];",
              f"      #{PERIOD_NS * 0.15:g} $fwrite(record, \"%b\\n\", scan_out);",
              f"      if ({' || '.join(f'cycle == {read}' for read in reads)}) read_chains(cycle);",
              f"      #{PERIOD_NS * 0.1:g};",
              "    end",
              f"    $fwrite(record, \"END {cycles} %0.1f\\n\", $realtime);",
              "    $fclose(record);",
              "    $finish;",
              "  end",
              "",
              "  // CHAIN CONTENTS",
              "  task automatic read_chains(input int cycle);"]
    for entry in entries:
        if entry["simulated"] and entry["probes"]:
            contents = ",\n      ".join(probe or "1'bx" for probe in entry["probes"])
            lines.append(f"    $fwrite(record, \"P %0d {entry['index']} %b\\n\", cycle, {{\n      {contents}}});")
    lines += ["  endtask", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return held


def write_stub(path, top, cell):
    """An empty block for lanes that are not simulated: every pin an input."""
    widths = {}
    for instance in top.instances.values():
        if instance.cell == cell:
            for pin, bits in instance.pins.items():
                widths[pin] = max(widths.get(pin, 0), len(bits))
    ports = sorted(widths)
    lines = [f"module {cell} ({', '.join(ports)});"]
    lines += [f"  input [{widths[pin] - 1}:0] {pin};" if widths[pin] > 1 else f"  input {pin};" for pin in ports]
    lines += ["endmodule", ""]
    Path(path).write_text("\n".join(lines))


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Write the scan shift testbench of one level.")
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--chains", required=True, help="chain list of the level")
    parser.add_argument("--top", required=True, help="module name of the level")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NETLIST", "CHAINS"),
                        help="netlist and chain list of a hardened block that the level instantiates")
    parser.add_argument("--stub", action="append", default=[], metavar="MODULE",
                        help="block left empty, whose chains are then not simulated")
    parser.add_argument("--only", help="chains to check, such as 64-67")
    parser.add_argument("--read", choices=["none", "own", "all"], default="own",
                        help="chains whose flops are read back: none, the level's own, or blocks' too")
    parser.add_argument("--assert-resets", action="store_true",
                        help="hold the reset ports asserted (low) through the shift, not released")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="the project's simulation models")
    parser.add_argument("--clock-gate-model", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("expect.json", "bench.sv", "files.f", "stimulus.txt", "cells.v"):
        (out / stale).unlink(missing_ok=True)
    try:
        for path in [args.netlist, args.chains] + [path for pair in args.block for path in pair] + args.models:
            if not Path(path).is_file():
                raise BenchError(f"{path}: no such file")
        netlist = Netlist()
        netlist.read(args.netlist)
        if args.top not in netlist.modules:
            raise BenchError(f"{args.netlist}: no module {args.top}")
        block_chains = {}
        for block_netlist, block_list in args.block:
            before = set(netlist.modules)
            netlist.read(block_netlist)
            for name in set(netlist.modules) - before:
                block_chains[name] = read_chain_list(block_list)

        cells = sorted({instance.cell for module in netlist.modules.values()
                        for instance in module.instances.values()} - set(netlist.modules) - set(args.stub))
        thresholds = {THRESHOLDS[KIT_CELL.match(cell).group(1)] for cell in cells if KIT_CELL.match(cell)}
        netlist.use_liberty(read_liberty_pins(liberty_files(args.liberty_dir, thresholds)))
        for module in netlist.modules.values():
            unknown = [cell for cell in netlist.unknown_cells(module) if cell not in args.stub]
            if unknown:
                raise BenchError(f"{module.name}: no pin directions for {' '.join(unknown[:8])}")

        top = netlist.modules[args.top]
        unlisted = []
        for module, chains in [(top, read_chain_list(args.chains))] + [
                (netlist.modules[name], chains) for name, chains in block_chains.items()]:
            listed = {flop.name for flops in chains.values() for flop in flops}
            unlisted += [f"{module.name}/{plain_name(name)}" for name, instance in module.instances.items()
                         if re.match(r"^SDF[HL]", instance.cell) and plain_name(name) not in listed
                         and not SPARE.match(plain_name(name))]
        only = parse_range(args.only) if args.only else None
        width, entries = predict(netlist, top, read_chain_list(args.chains), block_chains, set(args.stub), only, args.read)
        streams, segments, reads = stimulus_streams(entries, width)
        cycles = write_stimulus(out / "stimulus.txt", streams, width)
        held = write_bench(out / "bench.sv", top, entries, cycles, width, out / "stimulus.txt", out / "record.txt", reads,
                           0 if args.assert_resets else 1)

        write_cell_models(cells, args.liberty_dir, args.models, args.clock_gate_model, out / "cells.v")
        files = [out / "cells.v"] + [Path(path).resolve() for path in args.models]
        for stub in args.stub:
            write_stub(out / f"{stub}_stub.v", top, stub)
            files.append(out / f"{stub}_stub.v")
        files += [Path(args.netlist).resolve()] + [Path(pair[0]).resolve() for pair in args.block]
        files.append(out / "bench.sv")
        (out / "files.f").write_text("".join(f"{path}\n" for path in files))
    except (BenchError, NetlistError, ChainListError, ModelError, OSError) as error:
        print(f"scan bench: {error}", file=sys.stderr)
        return 1

    expect = {
        "level": args.top,
        "netlist": str(Path(args.netlist).resolve()),
        "chains_file": str(Path(args.chains).resolve()),
        "blocks": [[str(Path(path).resolve()) for path in pair] for pair in args.block],
        "stubs": args.stub,
        "only": args.only,
        "width": width,
        "cycles": cycles,
        "period_ns": PERIOD_NS,
        "segments": segments,
        "reads": reads,
        "held_inputs": held,
        "resets": "asserted" if args.assert_resets else "released",
        "unlisted_flops": unlisted,
        "chains": entries,
    }
    for entry in entries:
        entry.pop("probes", None)
    (out / "expect.json").write_text(json.dumps(expect))
    simulated = [entry for entry in entries if entry["simulated"]]
    print(f"scan bench: {args.top}, {len(simulated)} of {len(entries)} chains simulated, "
          f"{sum(entry['length'] for entry in simulated)} flops, {cycles} shift cycles, in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
