#!/usr/bin/env python3
"""Check that every synchronizer of a mapped ECP5 netlist samples a flip-flop of another clock."""

import argparse
import collections
import json
import sys

# Flip-flops, pins and other sources whose output may enter a synchronizer.
FLOP_TYPES = {"TRELLIS_FF"}
ASYNC_SOURCES = {("EHXPLLL", "LOCK"), ("TRELLIS_IO", "O")}

# Cells whose outputs follow their inputs without a clock, and the clock buffers among them
# as input and enable pin. A buffer whose enable is tied high passes its net on unchanged.
LOGIC_TYPES = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "DCCA", "DELAYG"}
BUFFERS = {"DCCA": ("CLKI", "CE")}

# Clocked inputs of the other cells, as input pin prefix and clock pin. A pin that no prefix
# takes passes to the outputs like logic.
CLOCKED_PINS = {
    "DP16KD": [("DIA", "CLKA"), ("ADA", "CLKA"), ("CEA", "CLKA"), ("OCEA", "CLKA"), ("WEA", "CLKA"),
               ("CSA", "CLKA"), ("RSTA", "CLKA"), ("DIB", "CLKB"), ("ADB", "CLKB"), ("CEB", "CLKB"),
               ("OCEB", "CLKB"), ("WEB", "CLKB"), ("CSB", "CLKB"), ("RSTB", "CLKB")],
    "TRELLIS_DPR16X4": [("DI", "WCK"), ("WAD", "WCK"), ("WRE", "WCK")],
    "ODDRX1F": [("D0", "SCLK"), ("D1", "SCLK"), ("RST", "SCLK")],
}
PIN_SINKS = {("TRELLIS_IO", "I"), ("TRELLIS_IO", "T")}


class Failure(Exception):
    pass


def constant(bit):
    return bit in ("0", "1", "x", "z")


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as problem:
            raise Failure(f"cannot read {path}: {problem}")
        tops = [m for m in design.get("modules", {}).values() if m.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise Failure(f"{path}: {len(tops)} top modules, expected 1")
        module = tops[0]
        self.cells = module.get("cells", {})
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.names = {}

        self.port_bits = set()
        for name, port in module.get("ports", {}).items():
            for bit in port.get("bits", []):
                if port.get("direction") != "output" and not constant(bit):
                    self.port_bits.add(bit)
                if port.get("direction") == "input":
                    self.drivers[bit] = ("port", name)
                elif not constant(bit):
                    self.loads[bit].append(("port", name))

        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            connections = cell.get("connections")
            if not isinstance(connections, dict) or not isinstance(directions, dict) or "type" not in cell:
                raise Failure(f"cell {name} has no type, connections or port directions")
            for pin, bits in connections.items():
                if pin not in directions:
                    raise Failure(f"cell {name} ({cell['type']}): pin {pin} has no direction")
                for bit in bits:
                    if constant(bit):
                        continue
                    if directions[pin] == "output":
                        if bit in self.drivers:
                            raise Failure(f"net bit {bit} has two drivers, {self.drivers[bit][1]} and {name}")
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))

        # Each bit is named after its shallowest source name, so a clock reads as its port or PLL output.
        for name, net in module.get("netnames", {}).items():
            label = net.get("attributes", {}).get("hdlname", name)
            made_up = "$" in name or "_TRELLIS_" in name or "_LUT4_" in name
            for index, bit in enumerate(net.get("bits", [])):
                if constant(bit):
                    continue
                rank = (made_up, label.count(" "), len(label))
                if bit not in self.names or rank < self.names[bit][0]:
                    self.names[bit] = (rank, label if len(net["bits"]) == 1 else f"{label}[{index}]")

        self.async_bits = set()
        for name, net in module.get("netnames", {}).items():
            value = net.get("attributes", {}).get("async_reg")
            if value in ("true", "1", 1) or (isinstance(value, str) and value.strip("0") == "1"):
                self.async_bits.update(b for b in net.get("bits", []) if not constant(b))

    def name(self, bit):
        return self.names.get(bit, (None, f"net {bit}"))[1]

    def pin(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin)
        if bits is None or len(bits) != 1:
            raise Failure(f"cell {cell} has no single {pin} pin")
        return bits[0]


def flop_clock(netlist, cell):
    return netlist.pin(cell, "CLK")


def parameter(cell, name):
    value = cell.get("parameters", {}).get(name, 0)
    if isinstance(value, str):
        return int(value, 2) if value and set(value) <= {"0", "1"} else value.strip()
    return value


def input_clock(netlist, cell, pin):
    """The clock net that samples the cell's input pin, None for logic, 'async' or 'pin'."""
    kind = netlist.cells[cell]["type"]
    if kind in FLOP_TYPES:
        if pin == "LSR" and parameter(netlist.cells[cell], "SRMODE") == "ASYNC":
            return "async"
        return flop_clock(netlist, cell)
    if kind in LOGIC_TYPES:
        return None
    if (kind, pin) in PIN_SINKS:
        return "pin"
    # A block RAM 36 bits wide writes through port A with the data pins of both ports.
    if kind == "DP16KD" and pin.startswith("DI") and parameter(netlist.cells[cell], "DATA_WIDTH_A") == 36:
        return netlist.pin(cell, "CLKA")
    if kind in CLOCKED_PINS:
        for prefix, clock in CLOCKED_PINS[kind]:
            if pin.startswith(prefix):
                return netlist.pin(cell, clock)
        return None
    raise Failure(f"load {cell} of unknown type {kind}")


def through_buffers(netlist, bit):
    """The net behind any clock buffers that drive this one."""
    while True:
        driver = netlist.drivers.get(bit)
        if driver is None or driver[0] == "port" or netlist.cells[driver[0]]["type"] not in BUFFERS:
            return bit
        cell = netlist.cells[driver[0]]
        into, enable = BUFFERS[cell["type"]]
        if cell["connections"].get(enable) != ["1"]:
            return bit
        bit = netlist.pin(driver[0], into)


def other_loads(netlist, start, source_clock, first_stages):
    """Loads in the fan-out of the crossing net that another clock samples without a synchronizer."""
    faults = []
    seen = {start}
    queue = [(start, False)]
    while queue:
        bit, through_logic = queue.pop()
        for cell, pin in netlist.loads.get(bit, []):
            if cell == "port":
                continue
            if (cell, pin) in first_stages:
                if through_logic:
                    faults.append(f"reaches synchronizer {cell} through logic")
                continue
            clock = input_clock(netlist, cell, pin)
            if clock is None:
                buffer = netlist.cells[cell]["type"] in BUFFERS
                for out_pin, direction in netlist.cells[cell]["port_directions"].items():
                    if direction != "output":
                        continue
                    for out_bit in netlist.cells[cell]["connections"][out_pin]:
                        if not constant(out_bit) and out_bit not in seen:
                            seen.add(out_bit)
                            queue.append((out_bit, through_logic or not buffer))
            elif clock == "pin":
                continue
            elif clock == "async":
                if netlist.pin(cell, "Q") not in netlist.async_bits and flop_clock(netlist, cell) != source_clock:
                    faults.append(f"reaches the asynchronous reset of {cell} "
                                  f"(clock {netlist.name(flop_clock(netlist, cell))})")
            elif clock != source_clock:
                faults.append(f"reaches {cell} pin {pin} (clock {netlist.name(clock)}) without a synchronizer")
    return faults


def check(netlist, report):
    errors = []
    flops = {}
    for bit in netlist.async_bits:
        driver = netlist.drivers.get(bit)
        if driver is None or driver[0] == "port" or netlist.cells[driver[0]]["type"] not in FLOP_TYPES:
            errors.append(f"{netlist.name(bit)} carries async_reg but no flip-flop drives it")
            continue
        flops[driver[0]] = bit

    # A stage whose input comes from a synchronizer flop of its own clock is a later stage.
    first_stages = {}
    for cell, bit in flops.items():
        data = netlist.pin(cell, "DI")
        driver = netlist.drivers.get(data)
        if driver and driver[0] in flops and flop_clock(netlist, driver[0]) == flop_clock(netlist, cell):
            continue
        first_stages[(cell, "DI")] = bit

    counts = collections.Counter()
    for (cell, _), bit in sorted(first_stages.items(), key=lambda item: netlist.name(item[1])):
        label = f"{netlist.name(bit)} (clock {netlist.name(flop_clock(netlist, cell))})"
        data = netlist.pin(cell, "DI")
        if constant(data):
            if constant(netlist.pin(cell, "LSR")):
                errors.append(f"{label}: constant input and no reset")
            else:
                counts["constant, with a reset"] += 1
            continue
        source = through_buffers(netlist, data)
        driver = netlist.drivers.get(source)
        if source in netlist.port_bits:
            counts["pin"] += 1
            source_clock = None
        elif driver is None:
            errors.append(f"{label}: input {netlist.name(data)} has no driver")
            continue
        else:
            kind = netlist.cells[driver[0]]["type"]
            if kind in FLOP_TYPES:
                source_clock = flop_clock(netlist, driver[0])
                if source_clock == flop_clock(netlist, cell):
                    errors.append(f"{label}: input {netlist.name(data)} comes from a flip-flop of the same clock")
                    continue
                counts["flip-flop of another clock"] += 1
            elif (kind, driver[1]) in ASYNC_SOURCES:
                counts[f"{kind} {driver[1]}"] += 1
                source_clock = None
            elif kind in LOGIC_TYPES or kind in CLOCKED_PINS:
                errors.append(f"{label}: input {netlist.name(data)} is driven by logic ({kind} {driver[0]})")
                continue
            else:
                errors.append(f"{label}: input {netlist.name(data)} has an unknown driver ({kind} {driver[0]})")
                continue
        for fault in other_loads(netlist, source, source_clock, first_stages):
            errors.append(f"{label}: input {netlist.name(data)} {fault}")

    report.append(f"{'synchronizer flip-flops':36} {len(flops):6d}")
    report.append(f"{'first stages, by input':36} {len(first_stages):6d}")
    for kind, count in sorted(counts.items()):
        report.append(f"  {kind:34} {count:6d}")
    if not first_stages:
        errors.append("no synchronizer found (no flip-flop drives a net with async_reg)")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    report = [f"Synchronizers in {args.netlist}"]
    try:
        errors = check(Netlist(args.netlist), report)
    except Failure as problem:
        errors = [str(problem)]
    print("\n".join(report))
    for text in errors:
        print(f"sync_check: ERROR: {text}")
    if errors:
        print(f"sync_check: FAIL: {len(errors)} error(s)")
        return 1
    print("sync_check: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as failure:
        print(f"sync_check: ERROR: check could not run: {failure!r}")
        sys.exit(1)
