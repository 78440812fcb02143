#!/usr/bin/env python3
"""Places the mapped host-table change in free sites of the start layout.

Every new cell goes to free sites near the cells it connects to. A site run is clear when no
signal wire or via of the start layout has a shape on M1, V1 or M2 over it, and a clear run is
preferred. The next choice is a run with M1 and V1 clear where every signal pin keeps an M2
track free above it, and the wires over it stay. That choice takes the pins to be on M1 alone,
so that an M2 wire passing over a cell without a via touches nothing; but some ASAP7 cells
(XNOR2x1 and XOR2x1 among them) have pin shapes on M2 as well, and a held M2 wire or via over
one is a short. This script does not see those shapes: the route stage finds such shorts
(shorts.py, pins and obstructions) and routes the held net again (sixth route: three). A cell with neither nearby
takes the nearest free run, and the nets whose shapes lie over it are listed for rerouting. No
start cell moves.
"""

import argparse
import bisect
import json
import math
import re
import sys
from collections import defaultdict

CHECKED_LAYERS = ("M1", "V1", "M2")
M2_TRACKS = (45, 81, 117, 153, 189, 225)  # signal tracks of M2 in a 270 dbu row
BIN = 2000  # spatial index bin, dbu
SEARCH_ROWS = 120  # rows searched above and below the target
ACCESS_PENALTY = 1000  # dbu of distance that a clear run may lie further away than an open one
UNCLEAR_PENALTY = 8000  # and an open run further away than a blocked one
VIA_HALF = 27  # half the M2 landing of a pin via, dbu
DENSITY_BIN = 5000  # dbu
PIN_DENSITY = 15.0
# Cells are placed one at a time, and each placed cell is fixed where it landed. Targets taken
# once from the unplaced change left the search tree's inner cells, which have no boundary pin
# and so come late, up to 10 um from cells already placed. So every RETARGET_EVERY placed cells
# the unplaced cells' targets are relaxed again around the placed ones: the change's half-perimeter
# fell from 17,054 to 14,351 um, the median distance to target from 6.5 to 4.1 um.
RETARGET_EVERY = 25
RETARGET_ROUNDS = 30  # signal pins per um2 in a bin, old and new cells together


def fail(message):
    sys.exit(f"eco1 place: {message}")


def read_lef(paths):
    sizes = {}
    vias = {}
    pins = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            pins[match.group(1)] = signal_pins(match.group(2))
        for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.S | re.M):
            vias[match.group(1)] = via_rects(match.group(2), 1000.0)
    return sizes, vias, pins


def signal_pins(body):
    # M1 rectangles of each signal pin, in microns
    result = {}
    for match in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", match.group(2)):
            continue
        rects = []
        for port in re.finditer(r"LAYER\s+M1\s*;(.*?)(?=LAYER|END)", match.group(2), re.S):
            for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", port.group(1)):
                rects.append(tuple(float(value) for value in rect.groups()))
        result[match.group(1)] = rects
    return result


def via_rects(body, scale):
    rects = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 5 and words[0] == "RECT" and layer:
            x1, y1, x2, y2 = (float(value) * scale for value in words[1:5])
            rects.append((layer, x1, y1, x2, y2))
    return rects


def def_via_rects(body):
    # DEF via with its own rectangles ("+ RECT M1 ( x y ) ( x y )") or a via rule
    rects = []
    for match in re.finditer(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
        layer = match.group(1)
        x1, y1, x2, y2 = (int(match.group(i)) for i in range(2, 6))
        rects.append((layer, x1, y1, x2, y2))
    rule = re.search(r"\+\s*VIARULE\s+\S+.*?\+\s*CUTSIZE\s+(\d+)\s+(\d+).*?\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)"
                     r".*?\+\s*CUTSPACING\s+(\d+)\s+(\d+).*?\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", body, re.S)
    if rule:
        cut_x, cut_y = int(rule.group(1)), int(rule.group(2))
        bottom, cut, top = rule.group(3), rule.group(4), rule.group(5)
        enclosure = [int(rule.group(i)) for i in range(8, 12)]
        rows_cols = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", body)
        rows, cols = (int(rows_cols.group(1)), int(rows_cols.group(2))) if rows_cols else (1, 1)
        space_x, space_y = int(rule.group(6)), int(rule.group(7))
        width = cols * cut_x + (cols - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        rects.append((cut, -width / 2, -height / 2, width / 2, height / 2))
        rects.append((bottom, -width / 2 - enclosure[0], -height / 2 - enclosure[1],
                      width / 2 + enclosure[0], height / 2 + enclosure[1]))
        rects.append((top, -width / 2 - enclosure[2], -height / 2 - enclosure[3],
                      width / 2 + enclosure[2], height / 2 + enclosure[3]))
    return rects


class Layout:
    def __init__(self, def_path, sizes, lef_vias, widths):
        self.rows = []
        self.components = {}
        self.shapes = defaultdict(list)  # bin -> (layer, x1, y1, x2, y2, net)
        self.blockages = []
        self.vias = {name: rects for name, rects in lef_vias.items()}
        with open(def_path) as layout:
            text = layout.read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        self.dbu = int(units.group(1))
        scale = self.dbu / 1000.0
        self.vias = {name: [(layer, x1 * scale, y1 * scale, x2 * scale, y2 * scale)
                            for layer, x1, y1, x2, y2 in rects] for name, rects in lef_vias.items()}
        self.sizes = {name: (round(w * self.dbu), round(h * self.dbu)) for name, (w, h) in sizes.items()}
        self.widths = {layer: width * self.dbu for layer, width in widths.items()}
        for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+"
                                 r"STEP\s+(\d+)\s+(\d+)", text, re.M):
            self.rows.append({"x": int(match.group(3)), "y": int(match.group(4)), "orient": match.group(5),
                              "count": int(match.group(6)), "step": int(match.group(8))})
        self.read_vias(text)
        self.read_components(text)
        self.read_blockages(text)
        self.read_nets(text)

    def read_vias(self, text):
        section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
        if not section:
            return
        for match in re.finditer(r"-\s+(\S+)(.*?);", section.group(1), re.S):
            self.vias[match.group(1)] = def_via_rects(match.group(2))

    def read_components(self, text):
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
            if not place:
                continue
            master = match.group(2)
            if master not in self.sizes:
                fail(f"no LEF size for {master}")
            width, height = self.sizes[master]
            if place.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(place.group(2)), int(place.group(3))
            self.components[match.group(1)] = (master, x, y, x + width, y + height)

    def read_blockages(self, text):
        section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
        if not section:
            return
        for match in re.finditer(r"-\s+PLACEMENT(.*?);", section.group(1), re.S):
            if "SOFT" in match.group(1) or "PARTIAL" in match.group(1):
                continue
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1)):
                self.blockages.append(tuple(int(rect.group(i)) for i in range(1, 5)))

    def add_shape(self, layer, x1, y1, x2, y2, net):
        if layer not in CHECKED_LAYERS:
            return
        for bin_x in range(int(x1 // BIN), int(x2 // BIN) + 1):
            for bin_y in range(int(y1 // BIN), int(y2 // BIN) + 1):
                self.shapes[(bin_x, bin_y)].append((layer, x1, y1, x2, y2, net))

    def add_via(self, name, x, y, net):
        if name not in self.vias:
            fail(f"via {name} has no definition")
        for layer, x1, y1, x2, y2 in self.vias[name]:
            self.add_shape(layer, x + x1, y + y1, x + x2, y + y2, net)

    def read_nets(self, text):
        section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
        token = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)"
                           r"|(ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+(\S+)|([A-Za-z_][\w\[\]]*)")
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.S | re.M):
            net = match.group(1)
            body = match.group(2)
            start = body.find("+ ROUTED")
            if start < 0:
                continue
            layer = None
            point = None
            for item in token.finditer(body[start:]):
                if item.group(8):
                    layer = item.group(9)
                    point = None
                    if layer in ("VIRTUAL",):
                        layer = None
                elif item.group(1) is not None:
                    x = point[0] if item.group(1) == "*" else int(item.group(1))
                    y = point[1] if item.group(2) == "*" else int(item.group(2))
                    if point is not None and layer:
                        half = self.widths.get(layer, 9)
                        self.add_shape(layer, min(point[0], x) - half, min(point[1], y) - half,
                                       max(point[0], x) + half, max(point[1], y) + half, net)
                    point = (x, y)
                elif item.group(4) is not None and point is not None and layer:
                    x1, y1, x2, y2 = (int(item.group(i)) for i in range(4, 8))
                    self.add_shape(layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2, net)
                elif item.group(10) and point is not None:
                    name = item.group(10)
                    if name in self.vias:
                        self.add_via(name, point[0], point[1], net)
                        layer = None

    def nets_over(self, x1, y1, x2, y2, layers=CHECKED_LAYERS):
        found = set()
        for bin_x in range(int(x1 // BIN), int(x2 // BIN) + 1):
            for bin_y in range(int(y1 // BIN), int(y2 // BIN) + 1):
                for layer, sx1, sy1, sx2, sy2, net in self.shapes.get((bin_x, bin_y), ()):
                    if layer in layers and sx1 < x2 and sx2 > x1 and sy1 < y2 and sy2 > y1:
                        found.add(net)
        return found

    def pins_open(self, pins, x, y, height, flipped):
        # every signal pin has an M2 track over it with room for a via
        for rects in pins.values():
            reachable = False
            for rx1, ry1, rx2, ry2 in rects:
                for offset in M2_TRACKS:
                    pin_y1 = height - ry2 * self.dbu if flipped else ry1 * self.dbu
                    pin_y2 = height - ry1 * self.dbu if flipped else ry2 * self.dbu
                    if not pin_y1 <= offset <= pin_y2:
                        continue
                    via_x = x + (rx1 + rx2) / 2 * self.dbu
                    track = y + offset
                    if not self.nets_over(via_x - VIA_HALF, track - 9, via_x + VIA_HALF, track + 9, ("M2",)):
                        reachable = True
            if not reachable:
                return False
        return True


class Sites:
    def __init__(self, layout):
        self.rows = sorted(layout.rows, key=lambda row: (row["y"], row["x"]))
        self.free = []
        for row in self.rows:
            self.free.append(bytearray(b"\x01" * row["count"]))
        self.row_ys = [row["y"] for row in self.rows]
        heights = sorted(set(self.row_ys))
        self.row_height = heights[1] - heights[0]
        for master, x1, y1, x2, y2 in layout.components.values():
            self.take_box(x1, y1, x2, y2)
        for box in layout.blockages:
            self.take_box(*box)

    def row_range(self, y1, y2):
        first = bisect.bisect_left(self.row_ys, y1 - self.row_height + 1)
        last = bisect.bisect_left(self.row_ys, y2)
        for index in range(first, last):
            yield index

    def take_box(self, x1, y1, x2, y2):
        for index in self.row_range(y1, y2):
            row = self.rows[index]
            first = max(0, (x1 - row["x"]) // row["step"])
            last = min(row["count"], -(-(x2 - row["x"]) // row["step"]))
            for site in range(first, last):
                self.free[index][site] = 0


def relax(cells, place, fixed, bit_points, net_pins, rounds):
    # each cell moves to the mean of its neighbours; boundary points and placed cells stay
    for _ in range(rounds):
        for index, cell in enumerate(cells):
            if index in fixed:
                continue
            total_x = total_y = 0.0
            count = 0
            for bits in cell["pins"].values():
                bit = bits[0]
                for point in bit_points.get(bit, ()):
                    total_x += 4 * point[0]
                    total_y += 4 * point[1]
                    count += 4
                for other, _, _ in net_pins[bit]:
                    if other != index:
                        total_x += place[other][0]
                        total_y += place[other][1]
                        count += 1
            if count:
                place[index] = [total_x / count, total_y / count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--boundary", required=True)
    parser.add_argument("--prefix", default="eco1_host")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes, lef_vias, lef_pins = read_lef(args.lef)
    layout = Layout(args.def_path, sizes, lef_vias, {"M1": 0.009, "M2": 0.009})
    sites = Sites(layout)
    boundary = json.load(open(args.boundary))
    module = json.load(open(args.patch))["modules"]["dpc_eco1_host_patch"]

    # port bits of the patch: inputs are start nets, outputs new nets
    bit_net = {}
    bit_points = defaultdict(list)
    output_bits = {}
    for port, info in module["ports"].items():
        for index, bit in enumerate(info["bits"]):
            name = port if len(info["bits"]) == 1 else f"{port}[{index}]"
            if name not in boundary:
                fail(f"port bit {name} is not in the boundary")
            if not isinstance(bit, int):
                fail(f"port bit {name} is a constant")
            entry = boundary[name]
            if info["direction"] == "input":
                bit_net[bit] = name
            else:
                if bit in bit_net:
                    fail(f"output {name} is an input of the patch")
                output_bits[bit] = name
            bit_points[bit].extend(tuple(point) for point in
                                   (entry["points"] if isinstance(entry["points"][0], list) else [entry["points"]]))

    cells = []
    net_pins = defaultdict(list)
    for index, (cell_name, cell) in enumerate(sorted(module["cells"].items())):
        name = f"{args.prefix}_{index}"
        cells.append({"name": name, "master": cell["type"], "pins": cell["connections"]})
        for pin, bits in cell["connections"].items():
            if len(bits) != 1 or not isinstance(bits[0], int):
                fail(f"cell {cell_name} pin {pin} is not one net")
            net_pins[bits[0]].append((len(cells) - 1, pin, cell["port_directions"][pin]))
    for bit, name in output_bits.items():
        drivers = [pin for pin in net_pins[bit] if pin[2] == "output"]
        if len(drivers) != 1:
            fail(f"output {name} has {len(drivers)} drivers in the patch")

    # target places: each cell at the mean of its neighbours, the boundary points held fixed
    all_points = [point for points in bit_points.values() for point in points]
    center = (sum(p[0] for p in all_points) / len(all_points), sum(p[1] for p in all_points) / len(all_points))
    place = [list(center) for _ in cells]
    fixed = set()
    relax(cells, place, fixed, bit_points, net_pins, 200)
    first_target = [list(p) for p in place]

    # The sites beside the loads would take most of the change: packed there, it raised the signal
    # pins in a 5 um bin to 32 per um2 where the whole block peaks at 17 (99% of bins below), and the
    # router left 1,200 markers. So no bin may pass PIN_DENSITY with the new cells in it.
    bin_area = (DENSITY_BIN / layout.dbu) ** 2
    pin_room = defaultdict(lambda: PIN_DENSITY * bin_area)
    for master, x1, y1, x2, y2 in layout.components.values():
        if master in lef_pins:
            pin_room[((x1 + x2) // 2 // DENSITY_BIN, (y1 + y2) // 2 // DENSITY_BIN)] -= len(lef_pins[master])
    start_room = dict(pin_room)

    # Cells tied to the boundary are legalised first, the rest in order of their distance to it.
    order = sorted(range(len(cells)), key=lambda index: -sum(
        len(bit_points.get(bits[0], ())) for bits in cells[index]["pins"].values()))
    results = []
    levels = [0, 0, 0]
    disturbed = set()
    for index in order:
        cell = cells[index]
        width, height = layout.sizes[cell["master"]]
        target_x, target_y = place[index]
        best = None
        row_guess = min(range(len(sites.rows)), key=lambda r: abs(sites.rows[r]["y"] - (target_y - height / 2)))
        nearby = range(max(0, row_guess - SEARCH_ROWS), min(len(sites.rows), row_guess + SEARCH_ROWS + 1))
        for row_index in sorted(nearby, key=lambda r: abs(sites.rows[r]["y"] + height / 2 - target_y)):
            row = sites.rows[row_index]
            need = -(-width // row["step"])
            dy = abs(row["y"] + height / 2 - target_y)
            if best is not None and dy > best[0]:
                break
            free = sites.free[row_index]
            site_guess = int((target_x - width / 2 - row["x"]) // row["step"])
            for offset in range(0, row["count"]):
                for site in (site_guess - offset, site_guess + offset) if offset else (site_guess,):
                    if site < 0 or site + need > row["count"]:
                        continue
                    x = row["x"] + site * row["step"]
                    dx = abs(x + width / 2 - target_x)
                    if best is not None and dx + dy > best[0]:
                        continue
                    if not all(free[site:site + need]):
                        continue
                    density_bin = ((2 * x + width) // 2 // DENSITY_BIN, (2 * row["y"] + height) // 2 // DENSITY_BIN)
                    if pin_room[density_bin] < len(lef_pins[cell["master"]]):
                        continue
                    nets = layout.nets_over(x, row["y"], x + width, row["y"] + height)
                    level = 0
                    if nets:
                        lower = layout.nets_over(x, row["y"], x + width, row["y"] + height, ("M1", "V1"))
                        flipped = row["orient"] in ("FS", "S")
                        if not lower and layout.pins_open(lef_pins[cell["master"]], x, row["y"], height, flipped):
                            level = 1
                            nets = set()
                        else:
                            level = 2
                    cost = dx + dy + (0, ACCESS_PENALTY, UNCLEAR_PENALTY)[level]
                    if best is None or cost < best[0]:
                        best = (cost, row_index, site, need, x, nets, level)
                if best is not None and abs(offset * row["step"]) > best[0]:
                    break
        if best is None:
            fail(f"no free site for {cell['name']}")
        cost, row_index, site, need, x, nets, level = best
        for taken in range(site, site + need):
            sites.free[row_index][taken] = 0
        row = sites.rows[row_index]
        pin_room[((2 * x + width) // 2 // DENSITY_BIN, (2 * row["y"] + height) // 2 // DENSITY_BIN)] -= \
            len(lef_pins[cell["master"]])
        levels[level] += 1
        if nets:
            disturbed.update(nets)
        distance = abs(x + width / 2 - target_x) + abs(row["y"] + height / 2 - target_y)
        results.append((cell, x, row["y"], row["orient"], distance, sorted(nets)))
        place[index] = [x + width / 2, row["y"] + height / 2]
        fixed.add(index)
        if len(fixed) % RETARGET_EVERY == 0:
            relax(cells, place, fixed, bit_points, net_pins, RETARGET_ROUNDS)

    # edits for the database session
    with open(args.edits, "w") as edits:
        edits.write("# generated by eco/eco1/place.py from the mapped patch and the start layout\n")
        edits.write("set eco_cells {\n")
        for cell, x, y, orient, distance, nets in results:
            edits.write(f"    {{{cell['name']} {cell['master']} {x} {y} {orient}}}\n")
        edits.write("}\nset eco_pins {\n")
        for cell in cells:
            for pin, bits in sorted(cell["pins"].items()):
                bit = bits[0]
                if bit in bit_net:
                    net = f"port:{bit_net[bit]}"
                elif bit in output_bits:
                    net = f"{args.prefix}_{output_bits[bit]}"
                else:
                    net = f"{args.prefix}_net_{bit}"
                edits.write(f"    {{{cell['name']} {pin} {{{net}}}}}\n")
        edits.write("}\nset eco_output_nets {\n")
        for bit, name in sorted(output_bits.items(), key=lambda item: item[1]):
            edits.write(f"    {{{{{name}}} {{{args.prefix}_{name}}}}}\n")
        edits.write("}\nset eco_disturbed {\n")
        for net in sorted(disturbed):
            edits.write(f"    {{{net}}}\n")
        edits.write("}\n")

    distances = sorted(result[4] / layout.dbu for result in results)
    wire = 0.0
    for bit, pins in net_pins.items():
        xs = [place[cell][0] for cell, _, _ in pins] + [p[0] for p in bit_points.get(bit, ())]
        ys = [place[cell][1] for cell, _, _ in pins] + [p[1] for p in bit_points.get(bit, ())]
        wire += (max(xs) - min(xs) + max(ys) - min(ys)) / layout.dbu
    with open(args.report, "w") as report:
        report.write(f"cells placed: {len(results)}\n")
        report.write(f"cells on sites with M1, V1 and M2 clear: {levels[0]}\n")
        report.write(f"cells on sites with M1 and V1 clear and an M2 track free over every pin: {levels[1]}\n")
        report.write(f"cells on other sites: {levels[2]}\n")
        report.write(f"nets with shapes over those sites: {len(disturbed)}\n")
        used = [key for key in pin_room if pin_room[key] != start_room.get(key, PIN_DENSITY * bin_area)]
        peak = max(PIN_DENSITY - pin_room[key] / bin_area for key in used)
        report.write(f"5 um bins with new cells: {len(used)}, highest signal-pin density {peak:.1f} per um2\n")
        report.write(f"half-perimeter of the change's nets: {wire:.0f} um\n")
        report.write(f"distance to target (um): median {distances[len(distances) // 2]:.2f}, "
                     f"90% {distances[int(len(distances) * 0.9)]:.2f}, max {distances[-1]:.2f}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
