import os
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: break_scan_chain.py NETLIST CHAIN_FILE OUTPUT")
netlist_path, chains_path, output = sys.argv[1:]

# The output is written under a new name and moved over the old file, so that a file
# shared with another tree by a hard link stays as it is. A path through a symbolic
# link, such as build/ in a work tree, is refused.
if os.path.realpath(output) != os.path.abspath(output):
    sys.exit(f"{output} lies behind a link, damage only a copy of the build")

CHAIN = 7
POSITION = 400

# CHAIN NEIGHBOURS
order = {}
with open(chains_path) as chains:
    for line in chains:
        fields = line.split()
        if len(fields) == 3 and int(fields[0]) == CHAIN:
            order[int(fields[1])] = fields[2].replace("\\", "")
skipped = order[POSITION - 1]
broken = order[POSITION]

with open(netlist_path) as netlist:
    text = netlist.read()


def scan_input(name):
    start = text.find("\\" + name + " ")
    if start < 0:
        sys.exit(f"no instance {name} in {netlist_path}")
    end = text.index(");", start)
    found = re.search(r"\.SI\(([^)]*)\)", text[start:end])
    if not found:
        sys.exit(f"instance {name} has no scan input")
    return start + found.start(1), start + found.end(1)


# STITCH AROUND ONE FLOP
# The flop at POSITION takes the scan input of the flop before it, so the chain is one
# flop shorter than the chain file says.
skipped_start, skipped_end = scan_input(skipped)
broken_start, broken_end = scan_input(broken)
text = text[:broken_start] + text[skipped_start:skipped_end] + text[broken_end:]

base, extension = os.path.splitext(output)
partial = base + ".partial" + extension
with open(partial, "w") as file:
    file.write(text)
os.replace(partial, output)
print(f"chain {CHAIN}: {broken} now shifts from the scan input of {skipped}")
