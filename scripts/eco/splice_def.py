#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def nets_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        sys.exit(f"splice_def: {path} has no NETS section")
    entries = {}
    order = []
    for entry in re.findall(r"^ *- .*?;\n", match.group(2), re.S | re.M):
        name = entry.split()[1].replace("\\", "")
        entries[name] = entry
        order.append(name)
    if len(entries) != int(match.group(1)):
        sys.exit(f"splice_def: {path} declares {match.group(1)} nets and holds {len(entries)}")
    return match, entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True, type=Path, help="DEF of the edited database")
    parser.add_argument("--routed", required=True, type=Path, help="DEF of the scratch route")
    parser.add_argument("--nets", required=True, type=Path, help="touched nets, one a line")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    touched = args.nets.read_text().split()
    edited = args.edited.read_text()
    routed = args.routed.read_text()
    match, edited_nets, order = nets_section(edited, args.edited)
    _, routed_nets, _ = nets_section(routed, args.routed)

    # Every touched net comes from the scratch route, with its pins as edited.
    for name in touched:
        if name not in edited_nets:
            sys.exit(f"splice_def: touched net {name} is not in {args.edited}")
        if name not in routed_nets:
            sys.exit(f"splice_def: touched net {name} is not routed in {args.routed}")
        edited_pins = re.findall(r"\( (\S+) (\S+) \)", edited_nets[name].split("+")[0])
        routed_pins = re.findall(r"\( (\S+) (\S+) \)", routed_nets[name].split("+")[0])
        if sorted(edited_pins) != sorted(routed_pins):
            sys.exit(f"splice_def: {name} has other pins in {args.routed}")
        if "+ ROUTED" not in routed_nets[name] and len(edited_pins) > 1:
            sys.exit(f"splice_def: {name} has no wires in {args.routed}")
        edited_nets[name] = routed_nets[name]

    body = "".join(edited_nets[name] for name in order)
    text = edited[:match.start()] + f"NETS {len(order)} ;\n" + body + "END NETS\n" + edited[match.end():]
    args.out.write_text(text)
    print(f"splice_def: {len(touched)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
