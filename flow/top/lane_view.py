#!/usr/bin/env python3
import argparse
import re
import sys


class Group:
    def __init__(self, header, depth):
        self.header = header
        self.depth = depth
        self.items = []

    def groups(self, kind):
        return [item for item in self.items if isinstance(item, Group) and item.kind() == kind]

    def kind(self):
        return self.header.strip().split("(", 1)[0].strip()

    def name(self):
        match = re.match(r'\s*\w+\s*\(\s*"?([^")]*)"?\s*\)', self.header)
        return match.group(1) if match else ""

    def attribute(self, key):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(r'\s*%s\s*:\s*"?([^";]*)"?\s*;' % key, item)
                if match:
                    return match.group(1)
        return None

    def lines(self):
        yield self.header
        for item in self.items:
            if isinstance(item, Group):
                yield from item.lines()
            else:
                yield item
        yield "  " * self.depth + "}"


def parse(path):
    with open(path) as source:
        text = source.read()
    root = Group("", -1)
    stack = [root]
    continued = None
    for line in text.split("\n"):
        if continued is not None:
            continued += "\n" + line
            if not line.rstrip().endswith("\\"):
                stack[-1].items.append(continued)
                continued = None
            continue
        stripped = line.strip()
        if stripped.endswith("{"):
            group = Group(line, len(stack) - 1)
            stack[-1].items.append(group)
            stack.append(group)
        elif stripped == "}":
            if len(stack) == 1:
                sys.exit(f"lane_view: unbalanced brace in {path}")
            stack.pop()
        elif stripped.endswith("\\"):
            continued = line
        elif "{" in stripped or "}" in stripped:
            sys.exit(f"lane_view: unread line in {path}: {stripped}")
        else:
            stack[-1].items.append(line)
    if len(stack) != 1 or continued is not None:
        sys.exit(f"lane_view: {path} ends inside a group")
    libraries = root.groups("library")
    if len(libraries) != 1:
        sys.exit(f"lane_view: {path} holds {len(libraries)} libraries")
    return libraries[0]


def lane_cell(library, path):
    cells = library.groups("cell")
    if len(cells) != 1:
        sys.exit(f"lane_view: {path} holds {len(cells)} cells")
    return cells[0]


def pins(group):
    found = {}
    for pin in group.groups("pin"):
        found[pin.name()] = pin
    for bus in group.groups("bus"):
        found.update(pins(bus))
    return found


def rename_templates(group, names):
    for item in group.items:
        if isinstance(item, Group):
            for old, new in names.items():
                item.header = re.sub(r"\(\s*%s\s*\)" % re.escape(old), f"({new})", item.header)
            rename_templates(item, names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--clock", default="scan_clk", help="the shift view's clock pin")
    parser.add_argument("--library", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    func = parse(args.func)
    shift = parse(args.shift)
    func_cell = lane_cell(func, args.func)
    shift_cell = lane_cell(shift, args.shift)
    func_pins = pins(func_cell)
    shift_pins = pins(shift_cell)
    if set(func_pins) != set(shift_pins):
        sys.exit("lane_view: the views' pins differ: "
                 + " ".join(sorted(set(func_pins) ^ set(shift_pins))))

    # The func view has no arc of the shift clock, since that clock is held low
    # in the functional mode.
    for name, pin in func_pins.items():
        for timing in pin.groups("timing"):
            if timing.attribute("related_pin") == args.clock:
                sys.exit(f"lane_view: {args.func} already times {name} from {args.clock}")

    # SHIFT ARCS
    # The shift view's arcs from its clock, and the clock pin's own groups. Its
    # other arcs are the reset pins', which both views take from the same
    # functional ideal view.
    taken = []
    template_names = {}
    for name, pin in shift_pins.items():
        others = sorted({item.kind() for item in pin.items if isinstance(item, Group)} - {"timing"})
        if others:
            sys.exit(f"lane_view: unread groups {' '.join(others)} at {name} in {args.shift}")
        for timing in pin.groups("timing"):
            related = timing.attribute("related_pin")
            if related == args.clock or (related is None and name == args.clock):
                func_pins[name].items.append(timing)
                taken.append(timing)
                for table in timing.items:
                    if isinstance(table, Group):
                        match = re.match(r"\s*\w+\s*\(\s*(\w+)\s*\)", table.header)
                        if match and match.group(1) != "scalar":
                            template_names[match.group(1)] = "shift_" + match.group(1)
            elif related is None:
                sys.exit(f"lane_view: unread timing group at {name} in {args.shift}")
            else:
                kept = [item for item in func_pins[name].groups("timing")
                        if list(item.lines())[1:] == list(timing.lines())[1:]]
                if not kept:
                    sys.exit(f"lane_view: {name} from {related} differs between the views")
    if not taken:
        sys.exit(f"lane_view: no {args.clock} arcs in {args.shift}")
    for timing in taken:
        rename_templates(timing, template_names)

    # Templates of the shift arcs come after the func view's own, renamed.
    templates = {group.name(): group for group in shift.groups("lu_table_template")}
    missing = sorted(set(template_names) - set(templates))
    if missing:
        sys.exit(f"lane_view: templates {' '.join(missing)} missing in {args.shift}")
    last = max(index for index, item in enumerate(func.items)
               if isinstance(item, Group) and item.kind() == "lu_table_template")
    added = []
    for old in sorted(template_names, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        template = templates[old]
        template.header = template.header.replace(f"({old})", f"({template_names[old]})")
        added.append(template)
    func.items[last + 1:last + 1] = added
    func.header = re.sub(r"library\s*\(\s*\w+\s*\)", f"library ({args.library})", func.header)

    with open(args.out, "w") as sink:
        sink.write("/* Written by flow/top/lane_view.py from the lane's func and shift views. */\n")
        sink.write("\n".join(func.lines()) + "\n")
    print(f"lane_view: {args.out}: {len(taken)} {args.clock} groups and {len(added)} templates "
          f"from {args.shift} added to {args.func}")


if __name__ == "__main__":
    main()
