#!/usr/bin/env python3
import argparse
import re
import sys


def cut_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    body_start = header.end()
    end = re.search(r"\bendmodule\b", text[body_start:])
    if not end:
        raise ValueError(f"module {top} has no endmodule")
    body_end = body_start + end.start()
    body = text[body_start:body_end]

    for port in ports:
        if port not in names:
            raise ValueError(f"{top} has no port {port}")
        names.remove(port)

        range_and_name = r"(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
        output = re.compile(r"^(\s*)output(?:\s+wire)?" + range_and_name, re.M)
        if len(output.findall(body)) != 1:
            raise ValueError(f"{top} does not declare output {port} exactly once")
        # A netlist that also declares the port as a wire keeps that declaration.
        if re.search(r"^\s*wire" + range_and_name, body, re.M):
            body = output.sub("", body)
        else:
            body = output.sub(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", body)

    port_list = ",\n    ".join(names)
    return text[:header.start()] + f"module {top}({port_list});" + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with output ports of its top turned into internal wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to cut (repeatable)")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    try:
        result = cut_ports(text, args.top, args.port)
    except ValueError as error:
        sys.exit(f"cut_ports: {args.netlist}: {error}")
    with open(args.output, "w") as target:
        target.write(result)


if __name__ == "__main__":
    main()
