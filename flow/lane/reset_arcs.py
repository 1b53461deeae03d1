#!/usr/bin/env python3
"""Put the reset pins' arcs of an ideal-clock view into the lane's timing view.

The lane bounds its reset pins by a datapath-only delay (set_max_delay
-ignore_clock_latency), which no Liberty arc can say. Written with the
propagated clock, the setup arc of a reset pin is its delay to the synchronizer
plus the recovery time, less the clock's insertion at the synchronizer, and a
top that bounds the path from its own port gains that insertion as credit.
A view written with ideal clocks gives the same arc without the insertion.

This script takes the pin groups of the named pins from that ideal view, with
the table templates that they use (renamed with an ``ideal_`` prefix), and puts
them in place of the same pin groups in the propagated view, which it rewrites.
The shift view, whose reset paths end at the synchronizers' bypass gates and
so carry no arc, takes the pins of the functional ideal view of the same
corner (flow/lane/timing_model.tcl). A pin without arcs in both views is kept. It stops on a pin that is missing or found twice, on a pin
whose capacitance differs between the views, on a pin with arcs in the view and
none in the ideal view, and on any arc that is not a setup or recovery check.
"""
import argparse
import re
import sys

ALLOWED = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}


def group_end(text, start):
    """Index just past the brace that closes the group whose '{' follows start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError(f"unclosed group at offset {start}")


def find_group(text, header, what):
    matches = [match.start() for match in re.finditer(re.escape(header) + r"\s*\{", text)]
    if len(matches) != 1:
        sys.exit(f"reset_arcs: {len(matches)} groups '{header}' in {what}, expected one")
    start = matches[0]
    # from the start of the line, so that the indentation stays
    line_start = text.rfind("\n", 0, start) + 1
    return line_start, group_end(text, start)


def capacitance(group, pin, what):
    match = re.search(r"^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;", group, re.M)
    if not match:
        sys.exit(f"reset_arcs: pin {pin} has no capacitance in {what}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--view", required=True, help="propagated-clock view, rewritten in place")
    parser.add_argument("--ideal", required=True, help="ideal-clock view of the same session, or the functional one for the shift view")
    parser.add_argument("--pins", nargs="+", required=True)
    args = parser.parse_args()

    view = open(args.view).read()
    ideal = open(args.ideal).read()

    templates = {}
    replaced = []
    for pin in args.pins:
        start, end = find_group(view, f'pin("{pin}")', args.view)
        ideal_start, ideal_end = find_group(ideal, f'pin("{pin}")', args.ideal)
        old = view[start:end]
        new = ideal[ideal_start:ideal_end]
        if abs(capacitance(old, pin, args.view) - capacitance(new, pin, args.ideal)) > 1e-6:
            sys.exit(f"reset_arcs: pin {pin} has another capacitance in the ideal view")
        types = re.findall(r"timing_type\s*:\s*(\w+)\s*;", new)
        if not types:
            if re.search(r"timing_type\s*:", old):
                sys.exit(f"reset_arcs: pin {pin} has arcs in the view and none in the ideal view")
            replaced.append(f"{pin} (no arc in either view, kept)")
            continue
        wrong = sorted(set(types) - ALLOWED)
        if wrong:
            sys.exit(f"reset_arcs: pin {pin} has {', '.join(wrong)} arcs in the ideal view")
        for name in re.findall(r"_constraint\((\w+)\)", new):
            templates[name] = "ideal_" + name
        new = re.sub(r"_constraint\((\w+)\)", lambda m: f"_constraint(ideal_{m.group(1)})", new)
        indent = re.match(r"\s*", new).group(0)
        comment = (f"{indent}/* {pin}: arcs from the view with ideal clocks, since the pin's bound "
                   f"ignores clock latency (flow/lane/reset_arcs.py) */\n")
        view = view[:start] + comment + new + view[end:]
        replaced.append(f"{pin} ({len(types)} arcs: {', '.join(sorted(set(types)))})")

    definitions = []
    for name, renamed in sorted(templates.items()):
        start, end = find_group(ideal, f"lu_table_template({name})", args.ideal)
        definitions.append(ideal[start:end].replace(f"lu_table_template({name})",
                                                    f"lu_table_template({renamed})", 1))
    if definitions:
        last = list(re.finditer(r"lu_table_template\(\w+\)\s*\{", view))
        if not last:
            sys.exit(f"reset_arcs: no table template in {args.view}")
        insert_at = group_end(view, last[-1].start())
        view = view[:insert_at] + "\n" + "\n".join(definitions) + view[insert_at:]

    with open(args.view, "w") as sink:
        sink.write(view)
    print(f"reset_arcs: {args.view}: {'; '.join(replaced)}; {len(templates)} templates added")


if __name__ == "__main__":
    main()
