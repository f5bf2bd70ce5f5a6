import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", metavar="DEF")
parser.add_argument("output", metavar="OUTPUT")
parser.add_argument("--bank", type=int, default=0)
parser.add_argument("--macro", default="u_header_ram.u_macro", help="instance in the bank, such as u_operand_ram.u_macro_hi")
direction = parser.add_mutually_exclusive_group()
direction.add_argument("--west", type=float, metavar="UM")
direction.add_argument("--east", type=float, metavar="UM")
arguments = parser.parse_args()
source, output = arguments.source, arguments.output

# The output is written under a new name and moved over the old file, so that a file
# shared with another tree by a hard link stays as it is. A path through a symbolic
# link, such as build/ in a work tree, is refused.
if os.path.realpath(output) != os.path.abspath(output):
    sys.exit(f"{output} lies behind a link, damage only a copy of the build")

# By default the header memory of bank 0 moves west by one row halo, as if its halo
# and not its edge had been put against the spine.
macro = f"g_bank\\[{arguments.bank}\\].u_bank.{arguments.macro}"
if arguments.east is not None:
    shift_um, side = arguments.east, "east"
else:
    shift_um, side = (2.0 if arguments.west is None else arguments.west), "west"

with open(source) as file:
    text = file.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

# MACRO
pattern = re.compile(r"^(\s*- " + re.escape(macro) + r" \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \w+ ;)", re.M)
found = pattern.search(text)
if not found:
    sys.exit(f"no placed {macro} in {source}")
step = round(shift_um * units)
x = int(found.group(2)) + (step if side == "east" else -step)
text = text[:found.start()] + f"{found.group(1)}{x} {found.group(3)}{found.group(4)}" + text[found.end():]

base, extension = os.path.splitext(output)
partial = base + ".partial" + extension
with open(partial, "w") as file:
    file.write(text)
os.replace(partial, output)
print(f"{macro} moved {shift_um} um {side} in {output}")
