import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: shift_macro.py DEF OUTPUT")
source, output = sys.argv[1:]

# The output is written under a new name and moved over the old file, so that a file
# shared with another tree by a hard link stays as it is. A path through a symbolic
# link, such as build/ in a work tree, is refused.
if os.path.realpath(output) != os.path.abspath(output):
    sys.exit(f"{output} lies behind a link, damage only a copy of the build")

MACRO = "g_bank\\[0\\].u_bank.u_header_ram.u_macro"
SHIFT_UM = 2.0

with open(source) as file:
    text = file.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

# HEADER MEMORY OF BANK 0
# The memory moves west by one row halo, as if its halo and not its edge had been put
# against the spine.
pattern = re.compile(r"^(\s*- " + re.escape(MACRO) + r" \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \w+ ;)", re.M)
found = pattern.search(text)
if not found:
    sys.exit(f"no placed {MACRO} in {source}")
x = int(found.group(2)) - round(SHIFT_UM * units)
text = text[:found.start()] + f"{found.group(1)}{x} {found.group(3)}{found.group(4)}" + text[found.end():]

base, extension = os.path.splitext(output)
partial = base + ".partial" + extension
with open(partial, "w") as file:
    file.write(text)
os.replace(partial, output)
print(f"{MACRO} moved {SHIFT_UM} um west in {output}")
