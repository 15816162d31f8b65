#!/usr/bin/env python3
"""Count the LUTs and block RAMs of each unit of the requirements' table in a netlist."""
import collections
import json
import re
import sys

# UNITS
# Cells are matched by the instance path that Yosys keeps in hdlname. Whatever no pattern
# takes belongs to the host block and the top level.
UNITS = [
    ("RGMII MAC, FIFOs, counters", 8, r"slice_[ab] (port\[\d\]|counters)( |$)", 2000, 2),
    ("Parser", 8, r"slice_[ab] parse\[\d\]( |$)", 1100, 0),
    ("Packet buffer, queues and egress", 2, r"slice_[ab] buffer( |$)", 1500, 32),
    ("Dispatcher, flow lookup, SRAM controller", 2, r"slice_[ab] (dispatcher|paths|conn)( |$)", 3000, 8),
    ("Classifier", 2, r"slice_[ab] acl( |$)", 3000, 12),
    ("Firewall and balancer", 2, r"slice_[ab] fwlb( |$)", 3500, 4),
    ("L2 switch", 2, r"slice_[ab] l2( |$)", 1800, 8),
]
HOST = ("Host bridge, registers, statistics, MDIO, watchdog, top level", 1, None, 3500, 8)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: flow/unit_table.py NETLIST.json")
    design = json.load(open(sys.argv[1]))
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise SystemExit(f"unit_table: {len(tops)} top modules in {sys.argv[1]}")

    luts = collections.Counter()
    rams = collections.Counter()
    for name, cell in tops[0]["cells"].items():
        weight = {"LUT4": 1, "CCU2C": 2}.get(cell["type"], 0)
        ram = 1 if cell["type"] == "DP16KD" else 0
        if not weight and not ram:
            continue
        path = cell.get("attributes", {}).get("hdlname", name.replace(".", " "))
        unit = next((u[0] for u in UNITS if re.match(u[2], path)), HOST[0])
        luts[unit] += weight
        rams[unit] += ram

    print("| Unit | Count | LUTs each | Estimate | Block RAMs each | Estimate |")
    print("| --- | --- | --- | --- | --- | --- |")
    for unit, count, _, estimate, ram_estimate in UNITS + [HOST]:
        print(f"| {unit} | {count} | {luts[unit] / count:,.0f} | {estimate:,} "
              f"| {rams[unit] / count:g} | {ram_estimate} |")
    print(f"\nLUT4 + 2 x CCU2C {sum(luts.values()):,}, block RAMs {sum(rams.values())}, "
          f"against about 54,000 and 152")


if __name__ == "__main__":
    main()
