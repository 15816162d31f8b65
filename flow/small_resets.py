#!/usr/bin/env python3
"""Mark the flip-flops of small synchronous-reset groups in an RTLIL netlist."""
import re
import sys
from collections import defaultdict

if len(sys.argv) != 4:
    sys.exit("usage: flow/small_resets.py IN.il OUT.il LIMIT")
source, target, limit = sys.argv[1], sys.argv[2], int(sys.argv[3])

SYNC_RESET = re.compile(r"^  cell (\$_SDFF(?:C?E)?_([PN])([PN])[01][PN]?_) (\S+)$")
CONNECT = re.compile(r"^    connect \\([A-Z]) (.+)$")

with open(source) as stream:
    lines = stream.readlines()

# GROUPS
# A group is one clock, one reset net and one reset polarity, the control set that a tile
# of flip-flops must share.
groups = defaultdict(list)
index = 0
while index < len(lines):
    found = SYNC_RESET.match(lines[index])
    if not found:
        index += 1
        continue
    start = index
    ports = {}
    index += 1
    while lines[index].strip() != "end":
        port = CONNECT.match(lines[index])
        if port:
            ports[port.group(1)] = port.group(2)
        index += 1
    if "C" not in ports or "R" not in ports:
        sys.exit(f"small_resets: cell {found.group(4)} has no C or R connection")
    groups[(found.group(2), ports["C"], found.group(3), ports["R"])].append(start)

marked = [start for cells in groups.values() if len(cells) < limit for start in cells]
small = sum(1 for cells in groups.values() if len(cells) < limit)
if not groups:
    sys.exit("small_resets: no synchronous-reset flip-flop found, wrong netlist stage")

for start in sorted(marked, reverse=True):
    lines.insert(start, "  attribute \\small_reset 1\n")

with open(target, "w") as stream:
    stream.writelines(lines)

total = sum(len(cells) for cells in groups.values())
print(f"small_resets: {len(groups)} groups, {total} flip-flops; {small} groups under "
      f"{limit} flip-flops, {len(marked)} flip-flops marked")
