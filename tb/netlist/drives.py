#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Write the include of nf_netlist_lockstep.sv that pairs each BB and tristate "
                "buffer of the netlist with the RTL's driver of the same pin.")
parser.add_argument("dump", help="RTLIL dump of the netlist's BB and $_TBUF_ cells")
parser.add_argument("ports", nargs="*", help="the shared ports, as name:width")
args = parser.parse_args()

PATH = re.compile(r"[A-Za-z_]\w*(\[\d+\])?(\.[A-Za-z_]\w*(\[\d+\])?)*$")
BIT = re.compile(r"\\(\S+)(?: \[(\d+)\])?$")
CONSTANT = re.compile(r"1'([01])$")


def fail(text):
    sys.exit(f"drives.py: {text}")


# A tristate buffer is the RTL's own `assign ... 'z`, so its enable and data nets are found
# under their RTL names. Synthesis keeps the names of both.
def rtl_net(text, where):
    match = CONSTANT.match(text)
    if match:
        return f"1'b{match.group(1)}"
    match = BIT.match(text)
    if not match or not PATH.match(match.group(1)):
        fail(f"{where}: no RTL name for the net {text}")
    index = f"[{match.group(2)}]" if match.group(2) else ""
    return f"tb_top.dut.{match.group(1)}{index}"


def pin_of(text, where):
    match = BIT.match(text)
    if not match:
        fail(f"{where}: the pad is not on one bit of a port: {text}")
    return match.group(1), int(match.group(2) or 0)


# CELLS
cells = []
cell = None
for number, line in enumerate(open(args.dump), 1):
    words = line.split()
    if not words or words[0] in ("attribute", "parameter") or words[0].startswith("#"):
        continue
    if words[0] == "cell":
        cell = {"type": words[1], "name": words[2].lstrip("\\"), "pins": {},
                "where": f"{args.dump}:{number}"}
    elif words[0] == "connect" and cell:
        cell["pins"][words[1].lstrip("\\")] = line.split(None, 2)[2].strip()
    elif words[0] == "end" and cell:
        cells.append(cell)
        cell = None
    elif cell:
        fail(f"{args.dump}:{number}: unexpected line in a cell: {line.strip()}")

# PAIRS
shared = {name: int(width) for name, _, width in (port.partition(":") for port in args.ports)}
drives = {}
for cell in cells:
    where = f"{cell['where']} {cell['name']}"
    gate = f"gates.\\{cell['name']} "
    if cell["type"] == "\\BB":
        if not PATH.match(cell["name"]):
            fail(f"{where}: the BB has no RTL instance path as its name")
        pin = pin_of(cell["pins"].get("B", ""), where)
        rtl = f"tb_top.dut.{cell['name']}"
        pair = (f"!{gate}.T", f"{gate}.I", f"!{rtl}.T", f"{rtl}.I")
    elif cell["type"] == "$_TBUF_":
        pin = pin_of(cell["pins"].get("Y", ""), where)
        pair = (f"{gate}.E", f"{gate}.A", rtl_net(cell["pins"].get("E", ""), where),
                rtl_net(cell["pins"].get("A", ""), where))
    else:
        fail(f"{where}: unexpected cell type {cell['type']}")
    if pin[0] not in shared:
        fail(f"{where}: drives {pin[0]}[{pin[1]}], which the lockstep check compares by value")
    if pin in drives:
        fail(f"{where}: {pin[0]}[{pin[1]}] has a second tristate driver")
    drives[pin] = pair

for name, width in shared.items():
    for index in range(width):
        if (name, index) not in drives:
            fail(f"{name}[{index}] has no tristate driver in the netlist")

# INCLUDE
pins = sorted(drives)
lines = [f"// Written by tb/netlist/drives.py from {args.dump}.",
         f"localparam int DRIVES = {len(pins)};",
         "",
         "wire [DRIVES-1:0] rtl_enable, rtl_value, gate_enable, gate_value;",
         ""]
for index, pin in enumerate(pins):
    gate_enable, gate_value, rtl_enable, rtl_value = drives[pin]
    lines += [f"assign gate_enable[{index}] = {gate_enable};",
              f"assign gate_value[{index}] = {gate_value};",
              f"assign rtl_enable[{index}] = {rtl_enable};",
              f"assign rtl_value[{index}] = {rtl_value};"]
lines += ["", "function automatic string drive_pin(input int index);", "  case (index)"]
lines += [f'    {index}: return "{pin[0]}[{pin[1]}]";' for index, pin in enumerate(pins)]
lines += ['    default: return "?";', "  endcase", "endfunction"]
print("\n".join(lines))
