#!/usr/bin/env python3
"""Host-table ECO: finds shapes of the routed (open) nets that overlap or touch a shape of another
net in a DEF: the route session's, where the other nets are special, or the spliced one.

In the route session every other net is a special net, and the detailed router left shorts
against some of those special wires unreported: a via of the open net _00862_ stood on the M2
wire of the held net net15527, and sign-off's trace of the GDS found five such shorts after a
route whose passes had reported 0 markers. This script reads the DEF that the session wrote, puts
every shape of the open nets (NETS with wiring, path ends extended by half the width) and of the
special nets (SPECIALNETS, paths flush at their ends) and other nets on their layers, cut layers
included, and lists each pair of different nets whose shapes overlap or abut, where one of them is open.

With --cell-lef (the cell and macro LEFs), it also puts every placed cell's pin shapes and a
standard cell's obstructions on their layers, and lists each wire or via of any net, held or
open, that overlaps or abuts a pin of another net or an obstruction. Some ASAP7 cells have pins
on M2 (XNOR2x1 and XOR2x1 among them): sign-off's trace of the sixth route's GDS found three
shorts where a held net's M2 wire or via lay on the M2 pin of a new XNOR2x1 that the placement
had put under it, and the router, which saw the held wires as special, reported none.

usage: shorts.py --def routed_N.def --lef TECH.lef [--cell-lef LEF ...] --open routed_nets_N.txt --out shorts_N.txt
Each line of the output: NET OTHER_NET LAYER x1 y1 x2 y2 (the overlap, DEF units). For a short
with a pin or an obstruction, NET is the wire's net and OTHER_NET the pin's, or '-' for a pin
without a net or a cell's obstruction.
"""
import argparse
import re
import sys
from collections import defaultdict

BIN = 2000  # dbu


def fail(message):
    sys.exit(f"shorts: {message}")


def lef_vias(path, dbu):
    vias = {}
    widths = {}
    text = open(path).read()
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
        if width and re.search(r"TYPE\s+ROUTING", match.group(2)):
            widths[match.group(1)] = round(float(width.group(1)) * dbu)
    for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.S | re.M):
        rects = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 5 and words[0] == "RECT" and layer:
                x1, y1, x2, y2 = (round(float(value) * dbu) for value in words[1:5])
                rects.append((layer, x1, y1, x2, y2))
        vias[match.group(1)] = rects
    return vias, widths


def def_vias(text, vias):
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return
    for match in re.finditer(r"-\s+(\S+)(.*?);", section.group(1), re.S):
        body = match.group(2)
        rects = []
        for rect in re.finditer(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
            rects.append((rect.group(1),) + tuple(int(rect.group(i)) for i in range(2, 6)))
        rule = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+).*?\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+).*?\+\s*CUTSPACING\s+(\d+)\s+(\d+)"
                         r".*?\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", body, re.S)
        if rule:
            cut_x, cut_y = int(rule.group(1)), int(rule.group(2))
            space_x, space_y = int(rule.group(6)), int(rule.group(7))
            enclosure = [int(rule.group(i)) for i in range(8, 12)]
            rows_cols = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", body)
            rows, cols = (int(rows_cols.group(1)), int(rows_cols.group(2))) if rows_cols else (1, 1)
            width = cols * cut_x + (cols - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            for row in range(rows):
                for col in range(cols):
                    x1 = -width // 2 + col * (cut_x + space_x)
                    y1 = -height // 2 + row * (cut_y + space_y)
                    rects.append((rule.group(4), x1, y1, x1 + cut_x, y1 + cut_y))
            rects.append((rule.group(3), -width // 2 - enclosure[0], -height // 2 - enclosure[1],
                          width // 2 + enclosure[0], height // 2 + enclosure[1]))
            rects.append((rule.group(5), -width // 2 - enclosure[2], -height // 2 - enclosure[3],
                          width // 2 + enclosure[2], height // 2 + enclosure[3]))
        if not rects:
            fail(f"via {match.group(1)} has no shape that this script can read")
        vias[match.group(1)] = rects


def lef_macros(paths, dbu):
    """master -> (width, height, pins {pin: (use, rects)}, obstruction rects) from cell LEFs."""
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                fail(f"{path}: macro {match.group(1)} has no SIZE")
            cls = re.search(r"^\s*CLASS\s+(\S+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                use = re.search(r"^\s*USE\s+(\S+)\s*;", pin.group(2), re.M)
                pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", lef_rects(pin.group(2), dbu, path))
            obstruction = []
            obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
            if obs and cls and cls.group(1) == "CORE":
                obstruction = lef_rects(obs.group(1), dbu, path)
            macros[match.group(1)] = (round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu),
                                      pins, obstruction)
    return macros


def lef_rects(body, dbu, path):
    rects = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            if len(words) < 5:
                fail(f"{path}: cannot read '{line.strip()}'")
            x1, y1, x2, y2 = (round(float(value) * dbu) for value in words[1:5])
            rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] == "POLYGON":
            fail(f"{path}: a POLYGON, which this script does not read")
    return rects


def placed(rect, x, y, width, height, orient):
    """A master's rect at a DEF placement (x, y is the lower left of the placed cell)."""
    layer, x1, y1, x2, y2 = rect
    if orient == "N":
        return layer, x + x1, y + y1, x + x2, y + y2
    if orient == "FS":
        return layer, x + x1, y + height - y2, x + x2, y + height - y1
    if orient == "FN":
        return layer, x + width - x2, y + y1, x + width - x1, y + y2
    if orient == "S":
        return layer, x + width - x2, y + height - y2, x + width - x1, y + height - y1
    fail(f"orientation {orient}, which this script does not read")


POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"
TOKEN = re.compile(POINT + r"|RECT\s+(\S+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)"
                   r"|(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)(?:\s+(\d+))?|\+\s*SHAPE\s+\S+|\+\s*\S+|(MASK\s+\d+)|([A-Za-z_][\w\[\]]*)")


def net_shapes(body, vias, widths, special, name):
    """Shapes (layer, x1, y1, x2, y2) of one net's routing statements."""
    shapes = []
    start = re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", body)
    if not start:
        return shapes
    layer = None
    width = None
    point = None
    for item in TOKEN.finditer(body[start.start() + 1:]):
        if item.group(9):
            layer = item.group(9)
            width = int(item.group(10)) if item.group(10) else None
            point = None
            if layer not in widths:
                fail(f"net {name}: unknown layer {layer}")
            continue
        if item.group(1) is not None:
            x = point[0] if item.group(1) == "*" else int(item.group(1))
            y = point[1] if item.group(2) == "*" else int(item.group(2))
            if point is not None and layer:
                half = (width if width else widths[layer]) // 2
                ext = 0 if special else half
                if x == point[0]:
                    shapes.append((layer, x - half, min(y, point[1]) - ext, x + half, max(y, point[1]) + ext))
                elif y == point[1]:
                    shapes.append((layer, min(x, point[0]) - ext, y - half, max(x, point[0]) + ext, y + half))
                else:
                    fail(f"net {name}: a diagonal segment")
            point = (x, y)
        elif item.group(5) is not None:
            if point is None or not layer:
                fail(f"net {name}: a RECT without a point")
            x1, y1, x2, y2 = (int(item.group(i)) for i in range(5, 9))
            shapes.append((layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
        elif item.group(12):
            via = item.group(12)
            if point is None:
                continue
            if via not in vias:
                fail(f"net {name}: via {via} has no definition")
            for via_layer, x1, y1, x2, y2 in vias[via]:
                shapes.append((via_layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
    return shapes


def sections(text, name):
    section = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not section:
        fail(f"no {name} section")
    return re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell-lef", nargs="*", default=[])
    parser.add_argument("--open", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail("no DEF units")
    vias, widths = lef_vias(args.lef, int(units.group(1)))
    for cut in {rect[0] for rects in vias.values() for rect in rects}:
        widths.setdefault(cut, 0)
    def_vias(text, vias)
    open_names = set(line.strip() for line in open(args.open) if line.strip())

    open_shapes = defaultdict(list)
    found = set()
    other_nets = []
    for match in sections(text, "NETS"):
        if match.group(1) in open_names:
            found.add(match.group(1))
            for shape in net_shapes(match.group(2), vias, widths, False, match.group(1)):
                open_shapes[shape[0]].append(shape[1:] + (match.group(1),))
        else:
            other_nets.append(match)
    if found != open_names:
        fail(f"{len(open_names - found)} open nets are not in the DEF's NETS, e.g. {sorted(open_names - found)[:3]}")

    index = defaultdict(list)
    for layer, shapes in open_shapes.items():
        for x1, y1, x2, y2, net in shapes:
            for bin_x in range(x1 // BIN, x2 // BIN + 1):
                for bin_y in range(y1 // BIN, y2 // BIN + 1):
                    index[(layer, bin_x, bin_y)].append((x1, y1, x2, y2, net))

    pairs = {}

    def check(layer, x1, y1, x2, y2, net):
        for bin_x in range(x1 // BIN, x2 // BIN + 1):
            for bin_y in range(y1 // BIN, y2 // BIN + 1):
                for ox1, oy1, ox2, oy2, other in index.get((layer, bin_x, bin_y), ()):
                    if other != net and ox1 <= x2 and x1 <= ox2 and oy1 <= y2 and y1 <= oy2:
                        key = tuple(sorted((other, net)))
                        pairs.setdefault(key, (other, net, layer, max(x1, ox1), max(y1, oy1),
                                               min(x2, ox2), min(y2, oy2)))

    specials = 0
    for match in sections(text, "SPECIALNETS"):
        specials += 1
        for shape in net_shapes(match.group(2), vias, widths, True, match.group(1)):
            check(*shape, match.group(1))
    for match in other_nets:
        for shape in net_shapes(match.group(2), vias, widths, False, match.group(1)):
            check(*shape, match.group(1))
    for layer, shapes in open_shapes.items():
        for x1, y1, x2, y2, net in shapes:
            check(layer, x1, y1, x2, y2, net)

    pin_pairs = {}
    if args.cell_lef:
        pin_pairs = pin_shorts(text, args.cell_lef, int(units.group(1)), vias, widths)
    pairs.update(pin_pairs)

    with open(args.out, "w") as out:
        for key in sorted(pairs):
            out.write(" ".join(str(value) for value in pairs[key]) + "\n")
    print(f"shorts: {len(open_names)} open nets against {len(other_nets)} other nets and {specials} special nets, "
          f"{len(pairs) - len(pin_pairs)} pairs of nets with shapes that overlap or abut, "
          f"{len(pin_pairs) if args.cell_lef else 'unchecked'} wires on a pin of another net or an obstruction")


def pin_shorts(text, lef_paths, dbu, vias, widths):
    """Wires and vias of every net against the pins of other nets and the cells' obstructions."""
    macros = lef_macros(lef_paths, dbu)
    connection = {}
    for match in sections(text, "NETS"):
        head = match.group(2).split("+", 1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            connection[(inst, pin)] = match.group(1)
    wildcard = {}
    for match in sections(text, "SPECIALNETS"):
        head = match.group(2).split("+", 1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if inst == "*":
                wildcard[pin] = match.group(1)
            else:
                connection[(inst, pin)] = match.group(1)
    index = defaultdict(list)
    cells = 0
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail("no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S | re.M):
        inst, master = match.group(1), match.group(2)
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
        if not place:
            fail(f"component {inst} is not placed")
        if master not in macros:
            fail(f"component {inst}: master {master} is in no LEF given")
        width, height, pins, obstruction = macros[master]
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        cells += 1
        shapes = []
        for pin, (use, rects) in pins.items():
            net = connection.get((inst, pin)) or wildcard.get(pin) or "-"
            shapes += [(rect, net, f"{inst}/{pin}") for rect in rects]
        shapes += [(rect, "-", f"{inst}/OBS") for rect in obstruction]
        for rect, net, where in shapes:
            layer, x1, y1, x2, y2 = placed(rect, x, y, width, height, orient)
            for bin_x in range(x1 // BIN, x2 // BIN + 1):
                for bin_y in range(y1 // BIN, y2 // BIN + 1):
                    index[(layer, bin_x, bin_y)].append((x1, y1, x2, y2, net, where))
    pairs = {}

    def check(layer, x1, y1, x2, y2, net):
        for bin_x in range(x1 // BIN, x2 // BIN + 1):
            for bin_y in range(y1 // BIN, y2 // BIN + 1):
                for ox1, oy1, ox2, oy2, other, where in index.get((layer, bin_x, bin_y), ()):
                    if other != net and ox1 <= x2 and x1 <= ox2 and oy1 <= y2 and y1 <= oy2:
                        pairs.setdefault((net, other, where), (net, other, layer, max(x1, ox1), max(y1, oy1),
                                                               min(x2, ox2), min(y2, oy2)))

    for name in ("NETS", "SPECIALNETS"):
        for match in sections(text, name):
            for shape in net_shapes(match.group(2), vias, widths, name == "SPECIALNETS", match.group(1)):
                check(*shape, match.group(1))
    print(f"shorts: {cells} placed cells' pins and obstructions against every net's wires")
    return pairs


if __name__ == "__main__":
    main()
