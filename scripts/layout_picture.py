"""Draws the block from scripts/layout_dump.tcl's listing as a PNG: macros grey,
flops blue, combinational logic green, buffers orange, clock gates red, pins black, and
cells marked by LAYOUT_MARK magenta, drawn last.

usage: python3 layout_picture.py DUMP OUT.png [WIDTH]
"""
import struct
import sys
import zlib

colours = {
    "macro": (150, 150, 150),
    "flop": (31, 119, 180),
    "logic": (120, 190, 90),
    "buffer": (255, 160, 40),
    "gate": (214, 39, 40),
    "tap": (200, 200, 200),
    "pin": (0, 0, 0),
    "marked": (230, 0, 200),
}

dump_file, out_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 400

with open(dump_file) as dump:
    lines = [line.split() for line in dump if line.strip()]
if not lines or lines[0][0] != "die":
    sys.exit(f"{dump_file}: no die line")
x0, y0, x1, y1 = (int(v) for v in lines[0][1:5])
scale = width / (x1 - x0)
height = int((y1 - y0) * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]

# macros first, cells over them, pins last
order = {"macro": 0, "marked": 2, "pin": 3}
shapes = sorted(lines[1:], key=lambda item: order.get(item[0], 1))
for kind, *box in shapes:
    if kind not in colours:
        sys.exit(f"{dump_file}: unknown kind {kind}")
    bx0, by0, bx1, by1 = (int(v) for v in box)
    px0 = max(0, int((bx0 - x0) * scale))
    px1 = min(width - 1, max(px0, int((bx1 - x0) * scale)))
    py0 = max(0, int((y1 - by1) * scale))
    py1 = min(height - 1, max(py0, int((y1 - by0) * scale)))
    colour = bytes(colours[kind])
    for row in range(py0, py1 + 1):
        pixels[row][3 * px0:3 * (px1 + 1)] = colour * (px1 - px0 + 1)

# PNG, 8-bit RGB, no filter
raw = b"".join(b"\x00" + bytes(row) for row in pixels)
def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))
with open(out_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"wrote {out_file} ({width} x {height}) from {dump_file}")
