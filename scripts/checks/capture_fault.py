#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"capture_fault: {message}", file=sys.stderr)
    sys.exit(1)


# PORT BUFFER
# The one cell that the port drives, with its master, name and output net.
def port_buffer(text, port):
    loads = list(re.finditer(r"^\s*(\S+)\s+(\S+)\s*\(\s*\.A\(" + re.escape(port) + r"\),\s*\.Y\(([^)\s]+)\)\);",
                             text, re.MULTILINE))
    if len(loads) != 1 or len(re.findall(r"\(" + re.escape(port) + r"\)", text)) != 1:
        fail(f"{port} does not drive exactly one buffer")
    return loads[0]


# SPEF NAMES
def name_map(spef):
    names = {}
    inside = False
    for line in spef.splitlines():
        if line.startswith("*NAME_MAP"):
            inside = True
            continue
        if inside:
            found = re.match(r"^(\*\d+) (\S+)$", line)
            if found:
                names[found.group(2)] = found.group(1)
            elif line.strip():
                break
    return names


def main():
    parser = argparse.ArgumentParser(description="delay one ADC data bit of one lane in a copy of the top's netlist")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--lane", type=int, required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--buffers", type=int, default=12)
    parser.add_argument("--out-netlist", type=Path, required=True)
    parser.add_argument("--out-spef", type=Path, required=True)
    options = parser.parse_args()
    for path in (options.netlist, options.spef):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"missing input: {path}")
    if options.buffers < 1:
        fail("--buffers must be 1 or more")

    text = options.netlist.read_text()
    port = f"adc_data_{options.lane}[{options.bit}]"
    found = port_buffer(text, port)
    master, buffer = found.group(1), found.group(2)

    # CHAIN
    # Copies of the band buffer go between the port and its buffer, so the
    # buffer and its wire to the lane keep their extracted parasitics.
    prefix = f"capture_fault_{options.lane}_{options.bit}"
    nets = [f"{prefix}_net_{index}" for index in range(options.buffers)]
    lines = [f" wire {net};" for net in nets]
    source = port
    for index, net in enumerate(nets):
        lines.append(f" {master} {prefix}_{index} (.A({source}),\n    .Y({net}));")
        source = net
    statement = found.group(0)
    text = text.replace(statement, statement.replace(f".A({port})", f".A({nets[-1]})"), 1)
    end = text.rfind("endmodule")
    if end < 0:
        fail(f"{options.netlist} has no endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]

    # PARASITICS
    # The port's extracted net now ends at the first buffer of the chain.
    spef = options.spef.read_text()
    names = name_map(spef)
    buffer_key = names.get(buffer, buffer)
    net_key = names.get(port, port)
    block = re.search(r"^\*D_NET " + re.escape(net_key) + r" .*?^\*END$", spef, re.MULTILINE | re.DOTALL)
    if block:
        pin = re.compile(re.escape(buffer_key) + r":A\b")
        if not pin.search(block.group(0)):
            fail(f"the SPEF net of {port} does not reach {buffer}")
        spef = spef[:block.start()] + pin.sub(f"{prefix}_0:A", block.group(0)) + spef[block.end():]

    # The chain's own nets get a wire of no length, so that every net on the
    # path counts as extracted.
    loads = [f"{prefix}_{index + 1}:A" for index in range(options.buffers - 1)] + [f"{buffer_key}:A"]
    for index, (net, load) in enumerate(zip(nets, loads)):
        driver = f"{prefix}_{index}:Y"
        spef += (f"\n*D_NET {net} 0\n*CONN\n*I {driver} O\n*I {load} I\n*CAP\n1 {driver} 0\n2 {load} 0\n"
                 f"*RES\n1 {driver} {load} 0.001\n*END\n")

    options.out_netlist.parent.mkdir(parents=True, exist_ok=True)
    options.out_spef.parent.mkdir(parents=True, exist_ok=True)
    options.out_netlist.write_text(text)
    options.out_spef.write_text(spef)
    print(f"capture_fault: {options.buffers} x {master} between {port} and {buffer}"
          f"{'' if block else ' (the SPEF has no net for the port)'}")


if __name__ == "__main__":
    main()
