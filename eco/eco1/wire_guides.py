#!/usr/bin/env python3
"""Host-table ECO, spacing repair: route guides for the nets that the repair routes again, taken
from their wiring in a DEF.

The held-net route sessions see every other net as special wires, and the detailed router there
does not judge corner spacing or end-of-line rules between a routed wire and a special wire: on
the seventh route, sign-off's router check found 811 such markers, each between a rerouted net
and a held net. The repair (repair_route.tcl) reads the merged database, where every net is a
regular net, and routes again the rerouted nets that the markers name. Those nets keep the path
that the ECO route gave them (and so their layers: the slow nets lifted to M4 to M7 stay there):
each wire and each via's metal shape, widened by --margin on its own layer, is a guide. Cut
layers give no guide.

It also picks the nets: from a router marker report (srcs lines), every net that a marker names
and that the ECO route routed (--rerouted, reports/routed_nets.txt); where a marker names no such
net, or only nets that an earlier repair round routed (--previous, their lists), every net that
it names. A net that earlier rounds routed gets guides widened by the margin once more for each
of them: in the first round of the eighth route, 12 markers stayed in one crowded spot beside the
host table's SRAM, between nets that the round had routed.

usage: wire_guides.py --def D.def --lef TECH.lef --markers drc.rpt --rerouted routed_nets.txt
                      --nets-out repair_nets_R.txt --out repair_R.guide [--margin 1140]
                      [--previous repair_nets_1.txt ...]
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import shorts  # noqa: E402


def fail(message):
    sys.exit(f"wire_guides: {message}")


def unescape(name):
    return name.replace("\\", "")


def marker_nets(path, rerouted, previous):
    text = open(path).read()
    blocks = re.split(r"^violation type:", text, flags=re.M)
    if blocks[0].strip():
        fail(f"{path}: text before the first marker")
    picked = set()
    neighbours = set()
    count = 0
    for block in blocks[1:]:
        count += 1
        srcs = re.search(r"^\s*srcs:(.*)$", block, re.M)
        if not srcs:
            fail(f"{path}: marker {count} has no srcs line")
        names = [unescape(word[4:]) for word in srcs.group(1).split() if word.startswith("net:")]
        if not names:
            fail(f"{path}: marker {count} names no net")
        routed = [name for name in names if name in rerouted]
        # a marker whose rerouted nets the repair has routed before sends every other net that it
        # names too, where that is a regular net (a supply net stays)
        if routed and all(name in previous for name in routed):
            neighbours.update(name for name in names if name not in routed)
        picked.update(routed if routed else names)
    return count, picked, neighbours - picked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--markers", required=True)
    parser.add_argument("--rerouted", required=True)
    parser.add_argument("--nets-out", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=int, default=1140)
    parser.add_argument("--previous", nargs="*", default=[])
    args = parser.parse_args()

    rerouted = set(unescape(line.strip()) for line in open(args.rerouted) if line.strip())
    rounds = {}
    for path in args.previous:
        for line in open(path):
            if line.strip():
                rounds[unescape(line.strip())] = rounds.get(unescape(line.strip()), 0) + 1
    markers, picked, neighbours = marker_nets(args.markers, rerouted, rounds)
    if not markers:
        fail(f"{args.markers} holds no marker")

    text = open(args.def_path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail("no DEF units")
    vias, widths = shorts.lef_vias(args.lef, int(units.group(1)))
    metals = set(widths)
    for cut in {rect[0] for rects in vias.values() for rect in rects}:
        widths.setdefault(cut, 0)
    shorts.def_vias(text, vias)

    guides = {}
    names = {}
    for match in shorts.sections(text, "NETS"):
        name = unescape(match.group(1))
        if name not in picked and name not in neighbours:
            continue
        rects = set()
        margin = args.margin * (1 + rounds.get(name, 0))
        for layer, x1, y1, x2, y2 in shorts.net_shapes(match.group(2), vias, widths, False, name):
            if layer in metals:
                rects.add((x1 - margin, y1 - margin, x2 + margin, y2 + margin, layer))
        if not rects:
            fail(f"net {name}, named by a marker, has no wiring in {args.def_path}")
        guides[name] = sorted(rects)
        names[name] = match.group(1)
    if not picked <= set(guides):
        fail(f"{len(picked - set(guides))} nets named by markers are not in the DEF, e.g. {sorted(picked - set(guides))[:3]}")

    with open(args.out, "w") as out:
        for name in sorted(guides):
            out.write(f"{names[name]}\n(\n")
            for x1, y1, x2, y2, layer in guides[name]:
                out.write(f"{x1} {y1} {x2} {y2} {layer}\n")
            out.write(")\n")
    with open(args.nets_out, "w") as out:
        for name in sorted(guides):
            out.write(f"{names[name]}\n")
    picked = set(guides)
    held = len(picked - rerouted)
    print(f"wire_guides: {markers} markers name {len(picked)} nets to route again ({held} not routed by the ECO);"
          f" {sum(len(rects) for rects in guides.values())} guides")


if __name__ == "__main__":
    main()
