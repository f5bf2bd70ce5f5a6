"""Density and congestion maps of a placed layout, as one PNG.

usage: maps.py DEF CONGESTION_REPORT OUT.png LEF...

Top panel: the share of each 2 um bin covered by standard cells (black 0%, white
100%), macros in blue. Bottom panel: the same outline with each gcell that global
route left over its adjusted capacity in red (horizontal) or orange (vertical).
"""
import re
import struct
import sys
import zlib

if len(sys.argv) < 5:
    sys.exit(__doc__)
def_path, report_path, out_path = sys.argv[1:4]
lefs = sys.argv[4:]

sizes = {}
macros = set()
for lef in lefs:
    text = open(lef).read()
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
        found = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if found:
            sizes[name] = (float(found.group(1)), float(found.group(2)))
        if re.search(r"CLASS BLOCK", body):
            macros.add(name)

text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
BIN = 2.0
columns = int(die[2] / BIN) + 1
rows = int(die[3] / BIN) + 1
cover = [[0.0] * columns for _ in range(rows)]
macro_boxes = []
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
missing = 0
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
    if master not in sizes:
        missing += 1
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = int(x) / units, int(y) / units
    if master in macros:
        macro_boxes.append((x0, y0, x0 + width, y0 + height))
        continue
    column, row = int((x0 + width / 2) / BIN), int((y0 + height / 2) / BIN)
    cover[row][column] += width * height / (BIN * BIN)
if missing:
    sys.exit(f"{missing} placed components have no size in the LEFs")

congested = []
report = open(report_path).read()
for kind, x0, y0, x1, y1 in re.findall(
        r"violation type: (\w+) congestion.*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report, re.S):
    congested.append((kind, float(x0), float(y0), float(x1), float(y1)))

SCALE = 4  # pixels a um
width_px = int(die[2] * SCALE) + 1
panel_px = int(die[3] * SCALE) + 1
gap = 8
height_px = 2 * panel_px + gap
pixels = [[(40, 40, 40)] * width_px for _ in range(height_px)]

def paint(panel, x0, y0, x1, y1, colour):
    top = panel * (panel_px + gap)
    for py in range(max(0, int(y0 * SCALE)), min(panel_px, int(y1 * SCALE) + 1)):
        row = pixels[top + panel_px - 1 - py]
        for px in range(max(0, int(x0 * SCALE)), min(width_px, int(x1 * SCALE) + 1)):
            row[px] = colour

for row in range(rows):
    for column in range(columns):
        share = min(1.0, cover[row][column])
        level = int(255 * share)
        paint(0, column * BIN, row * BIN, (column + 1) * BIN, (row + 1) * BIN, (level, level, level))
for box in macro_boxes:
    paint(0, *box, (40, 90, 200))
    paint(1, *box, (40, 90, 200))
for kind, x0, y0, x1, y1 in congested:
    paint(1, x0, y0, x1, y1, (230, 30, 30) if kind == "Horizontal" else (255, 160, 0))

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)) \
    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(out_path, "wb").write(png)
full = sum(1 for row in cover for value in row if value > 0.9)
print(f"maps: {out_path}, {len(congested)} congested gcells, {full} of {rows * columns} bins over 90% cell cover")
