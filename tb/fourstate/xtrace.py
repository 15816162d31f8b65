#!/usr/bin/env python3
import argparse
import bisect
import json
import re
import sys
from collections import defaultdict

TOP_SCOPE = "tb_fourstate.dut"
STEP_BEFORE_EDGE = 1          # ps, a flop's inputs are read this long before its edge
PRIMITIVE_LOOKBACK = 20000    # ps, registered primitives are read this far back as well
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe",
         "$sdffce", "$dffsr", "$dffsre", "$dlatch", "$adlatch"}


# WAVEFORM
class Waveform:
    def __init__(self, path):
        self.variables = {}                  # (scope, name) -> (code, width)
        self.registers = set()               # (scope, name) declared as reg
        self.times = defaultdict(list)
        self.values = defaultdict(list)
        scopes = []
        time = 0
        header = True
        with open(path) as vcd:
            for line in vcd:
                if header:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "$scope":
                        scopes.append(words[2].lstrip("\\"))
                    elif words[0] == "$upscope":
                        scopes.pop()
                    elif words[0] == "$var":
                        key = (".".join(scopes), words[4].lstrip("\\"))
                        self.variables[key] = (words[3], int(words[2]))
                        if words[1] == "reg":
                            self.registers.add(key)
                    elif words[0] == "$enddefinitions":
                        header = False
                    continue
                if line[0] == "#":
                    time = int(line[1:])
                elif line[0] in "bB":
                    value, code = line[1:].split()
                    self.times[code].append(time)
                    self.values[code].append(value.lower())
                elif line[0] in "01xzXZ":
                    code = line[1:].strip()
                    self.times[code].append(time)
                    self.values[code].append(line[0].lower())
        self.end = time

    @staticmethod
    def widen(value, width):
        if len(value) < width:
            fill = value[0] if value[0] in "xz" else "0"
            value = fill * (width - len(value)) + value
        return value[-width:]

    def value(self, key, time):
        code, width = self.variables[key]
        index = bisect.bisect_right(self.times[code], time) - 1
        if index < 0:
            return "x" * width
        return self.widen(self.values[code][index], width)

    def history(self, key):
        code, width = self.variables[key]
        return [(time, self.widen(value, width))
                for time, value in zip(self.times[code], self.values[code])]


# NETLIST
class Netlist:
    def __init__(self, path, waveform):
        self.modules = json.load(open(path))["modules"]
        self.waveform = waveform
        self.names = {}
        self.drivers = {}
        self.ports = {}
        for module_name, module in self.modules.items():
            names = defaultdict(list)
            for name, net in module["netnames"].items():
                for index, bit in enumerate(net["bits"]):
                    if isinstance(bit, int):
                        names[bit].append((name, index))
            drivers = {}
            for cell_name, cell in module.get("cells", {}).items():
                for port, direction in cell.get("port_directions", {}).items():
                    if direction in ("output", "inout"):
                        for index, bit in enumerate(cell["connections"][port]):
                            if isinstance(bit, int):
                                drivers[bit] = (cell_name, port, index)
            ports = {}
            for port_name, port in module.get("ports", {}).items():
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        ports[bit] = (port_name, index)
            self.names[module_name] = names
            self.drivers[module_name] = drivers
            self.ports[module_name] = ports

    def is_black_box(self, cell_type):
        module = self.modules.get(cell_type)
        return module is not None and "blackbox" in module.get("attributes", {})

    def is_submodule(self, cell_type):
        return cell_type in self.modules and not self.is_black_box(cell_type)

    # A place is the instance path from the top, as (instance, module) pairs.
    @staticmethod
    def module_of(place):
        return place[-1][1]

    def scope_of(self, place):
        return ".".join([TOP_SCOPE] + [instance for instance, _ in place[1:]])

    def waveform_name(self, place, bit):
        scope = self.scope_of(place)
        found = [(name, index) for name, index in self.names[self.module_of(place)].get(bit, [])
                 if (scope, name) in self.waveform.variables]
        if not found:
            return None
        # A flop is named after its register rather than a wire that carries the same bit.
        found.sort(key=lambda entry: (entry[0].startswith("_"),
                                      (scope, entry[0]) not in self.waveform.registers,
                                      len(entry[0])))
        return (scope, found[0][0]), found[0][1]

    def value(self, place, bit, time):
        if isinstance(bit, str):
            return bit
        found = self.waveform_name(place, bit)
        if found is None:
            return "?"
        key, index = found
        value = self.waveform.value(key, time)
        return value[len(value) - 1 - index]

    def label(self, place, bit):
        if isinstance(bit, str):
            return "constant " + bit
        found = self.waveform_name(place, bit)
        path = "/".join(instance for instance, _ in place[1:])
        if found is None:
            return "%s bit %d" % (path or "top", bit)
        (scope, name), index = found
        full = path + "/" + name if path else name
        return full if self.waveform.variables[(scope, name)][1] == 1 else "%s[%d]" % (full, index)

    def turned_unknown(self, place, bit, time):
        found = self.waveform_name(place, bit)
        if found is None:
            return None
        key, index = found
        start = None
        for change, value in self.waveform.history(key):
            if change > time:
                break
            unknown = value[len(value) - 1 - index] in "xz"
            if unknown and start is None:
                start = change
            elif not unknown:
                start = None
        return start


# CAUSES
# Each rule returns the inputs that are unknown and explain an unknown output, and an empty
# list at a root: a flop that was never known, a memory word or a pin.
def causes(netlist, place, bit, time):
    module_name = netlist.module_of(place)
    unknown = lambda pairs: [(place, input_bit, when) for input_bit, when in pairs
                             if netlist.value(place, input_bit, when) in "xz?"]

    if bit not in netlist.drivers[module_name]:
        if bit in netlist.ports[module_name] and len(place) > 1:
            port, index = netlist.ports[module_name][bit]
            parent = place[:-1]
            cell = netlist.modules[netlist.module_of(parent)]["cells"][place[-1][0]]
            return "port " + port, [(parent, cell["connections"][port][index], time)]
        return "pin or undriven", []

    cell_name, port, index = netlist.drivers[module_name][bit]
    cell = netlist.modules[module_name]["cells"][cell_name]
    cell_type = cell["type"]
    connections = cell["connections"]

    if netlist.is_submodule(cell_type):
        inner = place + ((cell_name, cell_type),)
        inner_bit = netlist.modules[cell_type]["ports"][port]["bits"][index]
        return "output of " + cell_name, [(inner, inner_bit, time)]

    if cell_type in FLOPS:
        start = netlist.turned_unknown(place, bit, time)
        if start is None:
            return "flop known or missing from the waveform", []
        if start == 0:
            return "never known since time 0 (%s)" % cell_type, []
        if "ALOAD" in connections and netlist.value(place, connections["ALOAD"][0], start) != "0":
            return ("asynchronous load at %d ps" % start,
                    unknown([(connections["ALOAD"][0], start), (connections["AD"][index], start)]))
        if "ARST" in connections and netlist.value(place, connections["ARST"][0], start) != "0":
            return "asynchronous reset at %d ps" % start, unknown([(connections["ARST"][0], start)])
        before = start - STEP_BEFORE_EDGE
        inputs = [(connections["D"][index], before)]
        inputs += [(connections[name][0], before) for name in ("EN", "CLK", "SRST")
                   if name in connections]
        return "loaded at %d ps" % start, unknown(inputs)

    if cell_type.startswith("$mem"):
        inputs = [(input_bit, time) for name in ("ADDR", "EN") for input_bit in connections.get(name, [])]
        memory = cell["parameters"].get("MEMID", "?").lstrip("\\")
        return "memory " + memory, unknown(inputs)

    if cell_type in ("$mux", "$bwmux"):
        select = connections["S"][0 if cell_type == "$mux" else index]
        choice = netlist.value(place, select, time)
        if choice in "xz":
            return ("unknown select",
                    unknown([(select, time), (connections["A"][index], time),
                             (connections["B"][index], time)]))
        return cell_type, unknown([(connections["B" if choice == "1" else "A"][index], time)])

    if cell_type == "$pmux":
        width = len(connections["Y"])
        selects = connections["S"]
        unknown_selects = unknown([(select, time) for select in selects])
        if unknown_selects:
            return "unknown select", unknown_selects
        chosen = [case for case, select in enumerate(selects)
                  if netlist.value(place, select, time) == "1"]
        if not chosen:
            return "$pmux default", unknown([(connections["A"][index], time)])
        return "$pmux", unknown([(connections["B"][case * width + index], time) for case in chosen])

    bitwise = cell_type in ("$and", "$or", "$xor", "$xnor", "$not", "$tribuf")
    if bitwise and len(connections["Y"]) > 1:
        inputs = [(connections[name][index], time) for name in ("A", "B")
                  if name in connections and index < len(connections[name])]
        inputs += [(connections["EN"][0], time)] if "EN" in connections else []
        return cell_type, unknown(inputs)

    inputs = [(input_bit, time) for name, direction in cell["port_directions"].items()
              if direction == "input" for input_bit in connections[name]]
    if netlist.is_black_box(cell_type):
        inputs += [(input_bit, time - PRIMITIVE_LOOKBACK) for input_bit, _ in inputs]
    return cell_type, unknown(inputs)


# SEARCH
def trace(netlist, place, bit, time, limit):
    seen = set()
    roots = []
    stack = [(place, bit, time, 0)]
    while stack and len(seen) < limit:
        place, bit, time, depth = stack.pop()
        if (place, bit, time) in seen:
            continue
        seen.add((place, bit, time))
        reason, inputs = causes(netlist, place, bit, time)
        name = netlist.label(place, bit)
        if not name.split("/")[-1].startswith("_") and not reason.startswith(("port", "output of")):
            print("%s%s at %d ps: %s" % ("  " * min(depth, 30), name, time, reason))
        if not inputs:
            roots.append((time, name, reason))
        stack.extend((input_place, input_bit, when, depth + 1)
                     for input_place, input_bit, when in reversed(inputs))
    earliest = {}
    for root_time, name, reason in roots:
        if (name, reason) not in earliest or root_time < earliest[(name, reason)]:
            earliest[(name, reason)] = root_time
    return sorted((root_time, name, reason) for (name, reason), root_time in earliest.items()), \
        len(seen) >= limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("waveform")
    parser.add_argument("pin", help="a top-level pin, for example phy_reset_n[3]")
    parser.add_argument("--at", type=int, help="time in ps, by default the last time the pin became unknown")
    parser.add_argument("--limit", type=int, default=20000, help="most nodes to visit")
    arguments = parser.parse_args()

    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", arguments.pin)
    if not match:
        sys.exit("xtrace: cannot read the pin name " + arguments.pin)
    pin, index = match.group(1), int(match.group(2) or 0)

    waveform = Waveform(arguments.waveform)
    netlist = Netlist(arguments.netlist, waveform)
    place = (("", "canopy_nf"),)
    port = netlist.modules["canopy_nf"]["ports"].get(pin)
    if port is None or index >= len(port["bits"]):
        sys.exit("xtrace: no pin " + arguments.pin)
    bit = port["bits"][index]

    time = arguments.at
    if time is None:
        time = netlist.turned_unknown(place, bit, waveform.end)
        if time is None:
            sys.exit("xtrace: %s is known at the end of the waveform, give --at" % arguments.pin)

    roots, cut = trace(netlist, place, bit, time, arguments.limit)
    print("roots:")
    for root_time, name, reason in roots:
        print("  %s at %d ps: %s" % (name, root_time, reason))
    if cut:
        print("xtrace: stopped after %d nodes, the roots above may be incomplete" % arguments.limit)


if __name__ == "__main__":
    main()
