#!/usr/bin/env python3
"""Host-table ECO: splices the wiring of the routed nets into the edited DEF.

route_held.tcl routed the open nets of the edited layout with every other wire held as a special
net. This script takes each routed net's entry from that session's DEF (routed.def) and puts it in
place of the same net's entry in the edited DEF, whose other nets keep their own wiring unchanged.
Each replaced net must connect the same pins in both files; any other difference stops it.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"splice: {message}")


def net_entries(lines, path):
    """Returns (start, end, entries) of the NETS section: entries map a net's name to
    (first line, last line + 1)."""
    start = end = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            start = index
        elif start is not None and line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        fail(f"{path}: no NETS section")
    entries = {}
    index = start + 1
    while index < end:
        line = lines[index]
        match = re.match(r"^\s*- (\S+)", line)
        if not match:
            fail(f"{path}:{index + 1}: expected a net, read {line.strip()[:60]!r}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"{path}: net {match.group(1)} has no end")
        index += 1
        if match.group(1) in entries:
            fail(f"{path}: net {match.group(1)} twice")
        entries[match.group(1)] = (first, index)
    return start, end, entries


def pins(lines, span):
    """The net's connections: every ( inst pin ) before its first '+'."""
    text = " ".join(line.strip() for line in lines[span[0]:span[1]])
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="the routed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.edited) as handle:
        edited = handle.read().split("\n")
    with open(args.routed) as handle:
        routed = handle.read().split("\n")
    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        fail(f"{args.nets} lists no net")

    edited_start, edited_end, edited_nets = net_entries(edited, args.edited)
    _, _, routed_nets = net_entries(routed, args.routed)
    # Names in the DEF escape the bus brackets that the database's names keep unescaped.
    replaced = {}
    for name in names:
        def_name = name if name in edited_nets else re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)
        if def_name not in edited_nets:
            fail(f"net {name} is not in {args.edited}")
        if def_name not in routed_nets:
            fail(f"net {name} is not among the regular nets of {args.routed}")
        if pins(edited, edited_nets[def_name]) != pins(routed, routed_nets[def_name]):
            fail(f"net {name} connects other pins in the two files")
        entry = routed[slice(*routed_nets[def_name])]
        if not any("+ ROUTED" in line for line in entry):
            if len(pins(routed, routed_nets[def_name])) > 1:
                fail(f"net {name} has no wiring in {args.routed}")
        replaced[def_name] = entry
    # A routed net left regular in the routed DEF but not listed would be lost: none may be.
    for name, span in routed_nets.items():
        if name not in replaced and any("+ ROUTED" in line for line in routed[slice(*span)]):
            fail(f"net {name} was routed but is not listed in {args.nets}")

    out = edited[:edited_start + 1]
    for name, span in sorted(edited_nets.items(), key=lambda item: item[1][0]):
        out.extend(replaced.get(name, edited[slice(*span)]))
    out.extend(edited[edited_end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"splice: {len(replaced)} nets of {len(edited_nets)} take the routed wiring")


if __name__ == "__main__":
    main()
