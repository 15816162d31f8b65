#!/usr/bin/env python3
import re
import sys

# Icarus applies a declaration's initial value without an event, so a reset that starts
# asserted would act only at the first edge of its clock. Each initial value becomes an
# assignment after a zero delay instead, whose edge every asynchronous reset then sees at
# time 0, as the device's flops are in reset from the end of configuration.
DECLARATION = re.compile(r"^(\s*)reg (\[[^\]]+\] )?(\\\S+ |[A-Za-z_][\w$]*)\s*= ([^;]+);$")

source, target = sys.argv[1:3]
count = 0
lines = []

for line in open(source):
    match = DECLARATION.match(line.rstrip("\n"))
    if match:
        indent, dimensions, name, value = match.groups()
        name = name.rstrip() + " "
        lines.append(f"{indent}reg {dimensions or ''}{name};\n")
        lines.append(f"{indent}initial #0 {name}= {value};\n")
        count += 1
    else:
        lines.append(line)

if count == 0:
    sys.exit(f"netlist_init: no initial values found in {source}")

with open(target, "w") as out:
    out.writelines(lines)

print(f"netlist_init: {count} initial values moved to time 0")
