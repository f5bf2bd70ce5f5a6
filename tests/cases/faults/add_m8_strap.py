import os
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: add_m8_strap.py GDS OUTPUT")
source, output = sys.argv[1:]

# The output is written under a new name and moved over the old file, so that a file
# shared with another tree by a hard link stays as it is. A path through a symbolic
# link, such as build/ in a work tree, is refused.
if os.path.realpath(output) != os.path.abspath(output):
    sys.exit(f"{output} lies behind a link, damage only a copy of the build")

# M8 in the layer map of the stock kit
M8 = db.LayerInfo(80, 0)

layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]

# A supply strap across the middle of the top cell, 2 um wide, as a grid script that
# still routes to M8 would draw it.
box = top.bbox()
width = int(round(2.0 / layout.dbu))
middle = box.center().y
top.shapes(layout.layer(M8)).insert(db.Box(box.left, middle - width // 2, box.right, middle + width // 2))

base, extension = os.path.splitext(output)
partial = base + ".partial" + extension
layout.write(partial)
os.replace(partial, output)
print(f"{top.name}: one M8 strap across the top cell in {output}")
