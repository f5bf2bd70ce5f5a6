import os
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: add_m6_jog.py GDS OUTPUT")
source, output = sys.argv[1:]

# The output is written under a new name and moved over the old file, so that a file
# shared with another tree by a hard link stays as it is. A path through a symbolic
# link, such as build/ in a work tree, is refused.
if os.path.realpath(output) != os.path.abspath(output):
    sys.exit(f"{output} lies behind a link, damage only a copy of the build")

# M6 in the layer map of the stock kit
M6 = db.LayerInfo(60, 0)

layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]

# A 2 um signal jog on M6 near the middle of the top cell, as a router left free to
# use the held layers would draw it. It is moved north until it touches no M6 shape,
# since a jog drawn over a strap would change nothing.
layer = layout.layer(M6)
existing = db.Region(top.begin_shapes_rec(layer))
box = top.bbox()
width = int(round(0.032 / layout.dbu))
length = int(round(2.0 / layout.dbu))
step = int(round(0.1 / layout.dbu))
centre = box.center()
jog = db.Box(centre.x, centre.y, centre.x + length, centre.y + width)
while not existing.interacting(db.Region(jog.enlarged(step, step))).is_empty():
    jog = jog.moved(0, step)
    if jog.top > box.top:
        sys.exit("no free place for the M6 jog")
top.shapes(layer).insert(jog)

base, extension = os.path.splitext(output)
partial = base + ".partial" + extension
layout.write(partial)
os.replace(partial, output)
print(f"{top.name}: one M6 jog in {output}")
