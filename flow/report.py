#!/usr/bin/env python3
"""Read the synthesis, packing and place-and-route reports and check them against their targets."""

import argparse
import fnmatch
import json
import os
import re
import sys

DEVICE_LUTS = 83640
DEVICE_RAMS = 208

SYNTH_CELLS = ["LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD",
               "MULT18X18D", "TRELLIS_IO", "IDDRX1F", "ODDRX1F", "DELAYG", "EHXPLLL", "OSCG"]
PNR_RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO",
                 "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL", "OSCG"]

FMAX_LINE = re.compile(r"^(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': "
                       r"([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
CROSS_HEADER = re.compile(r"^Info: Critical path report for cross-domain path '([^']+)' -> '([^']+)':")
CLOCK_HEADER = re.compile(r"^Info: Critical path report for clock '([^']+)'")
PATH_STEP = re.compile(r"^Info:\s+[\w-]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+")
HOLD_LINE = re.compile(r"(\d+) Hold/min time violations")


class Failure(Exception):
    pass


class Checker:
    def __init__(self):
        self.errors = []

    def error(self, text):
        self.errors.append(text)
        print(f"report: ERROR: {text}")


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as problem:
        raise Failure(f"cannot read {path}: {problem}")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as problem:
        raise Failure(f"cannot read {path}: {problem}")


def read_table(path, columns):
    rows = []
    for number, line in enumerate(read_lines(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != columns:
            raise Failure(f"{path}:{number}: expected {columns} fields, found '{line.strip()}'")
        try:
            rows.append((words[0], words[1], float(words[2])) if columns == 3 else (words[0], float(words[1])))
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse '{line.strip()}'")
    if not rows:
        raise Failure(f"{path} holds no entries")
    return rows


# SYNTHESIS

def synth(args, check):
    stat = load_json(args.stat)
    modules = stat.get("modules")
    if not isinstance(modules, dict) or not modules:
        raise Failure(f"{args.stat} has no module statistics")
    tops = [m for m in modules if m.lstrip("\\") == args.top]
    if len(tops) != 1:
        raise Failure(f"{args.stat} has no statistics for the top {args.top}")
    cells = modules[tops[0]].get("num_cells_by_type")
    if not isinstance(cells, dict):
        raise Failure(f"{args.stat} has no cell counts for {args.top}")
    # nextpnr absorbs a tristate buffer at a pin into the pin's I/O cell and ignores scope
    # records, so only other generic cells are left unmapped.
    unknown = sorted(c for c in cells if c not in SYNTH_CELLS and not c.startswith("$"))
    generic = sorted(c for c in cells if c.startswith("$") and c not in ("$_TBUF_", "$scopeinfo"))
    if generic:
        check.error(f"generic cells left after mapping: {', '.join(generic)}")

    luts = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0)
    print(f"Synthesis of {args.top}")
    print(f"{'cell':18} {'count':>8}")
    for name in SYNTH_CELLS + unknown:
        if name in cells:
            print(f"{name:18} {cells[name]:8d}")
    print(f"LUT4 + 2 x CCU2C    {luts:8d} of {DEVICE_LUTS} ({100.0 * luts / DEVICE_LUTS:.1f}%)")
    rams = cells.get("DP16KD", 0)
    print(f"block RAMs          {rams:8d} of {DEVICE_RAMS} ({100.0 * rams / DEVICE_RAMS:.1f}%)")
    warnings = read_lines(args.warnings)
    print(f"Yosys warnings      {len(warnings):8d}")
    if luts > DEVICE_LUTS or rams > DEVICE_RAMS:
        check.error("the design does not fit the device")


# PACKING

def utilization(report, path, check):
    used = report.get("utilization")
    if not isinstance(used, dict):
        raise Failure(f"{path} has no utilization section")
    lines = [f"{'resource':14} {'used':>7} {'available':>10} {'share':>7}"]
    for name in PNR_RESOURCES:
        entry = used.get(name)
        if not isinstance(entry, dict) or "used" not in entry or "available" not in entry:
            raise Failure(f"{path}: utilization has no entry for {name}")
        share = 100.0 * entry["used"] / entry["available"] if entry["available"] else 0.0
        lines.append(f"{name:14} {entry['used']:7d} {entry['available']:10d} {share:6.1f}%")
        if entry["used"] > entry["available"]:
            check.error(f"{name}: {entry['used']} used, {entry['available']} available")
    return lines


def nextpnr_errors(log, check):
    errors = [line for line in log if line.startswith("ERROR")]
    for line in errors:
        check.error(f"nextpnr: {line}")
    return len([line for line in log if line.startswith("Warning")])


CONSTRAINED = re.compile(r"^Info: constraining clock net '([^']+)' to ([\d.]+) MHz")
LOCATE = re.compile(r'^\s*LOCATE\s+COMP\s+"([^"\[]+)(?:\[(\d+)\])?"\s+SITE\s+"([^"]+)"\s*;')

# Delay taps that nextpnr-ecp5 0.11 programs for a DELAYG mode. It takes a numeric DEL_VALUE
# in place of the mode's taps, so a mode only counts when the taps show it.
DELAY_TAPS = {"SCLK_ZEROHOLD": 59, "SCLK_CENTERED": 39}
REGISTER_KINDS = ("ff", "ddr", "reg", "-")
DDR_MODES = ("IDDRX1_ODDRX1", "IDDRXN", "ODDRXN", "MIDDRX_MODDRX")


def read_io_table(path):
    rows = {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 5:
            raise Failure(f"{path}:{number}: expected 5 fields, found '{line.strip()}'")
        port, *kinds, delay = words
        if any(kind not in REGISTER_KINDS for kind in kinds):
            raise Failure(f"{path}:{number}: a register is one of {', '.join(REGISTER_KINDS)}: '{line.strip()}'")
        if delay not in DELAY_TAPS and delay not in ("USER_DEFINED", "-"):
            raise Failure(f"{path}:{number}: unknown delay mode {delay}")
        if port in rows:
            raise Failure(f"{path}:{number}: {port} is listed twice")
        rows[port] = (*kinds, delay)
    if not rows:
        raise Failure(f"{path} holds no entries")
    return rows


def read_pins(path):
    pins = []
    for line in read_lines(path):
        found = LOCATE.match(line)
        if found:
            pins.append((found.group(1), int(found.group(2) or 0), found.group(3)))
    if not pins:
        raise Failure(f"{path} locates no port")
    return pins


def connected(cell, port):
    return any(isinstance(bit, int) for bit in cell.get("connections", {}).get(port, []))


# What the I/O cell of one pad holds: the kind of input, output and enable register, and the
# input delay in taps.
def io_cell(pad, logic):
    if logic is None:
        return "-", "-", "-", 0
    mode = logic["parameters"].get("MODE")
    if mode is None:
        raise Failure(f"I/O logic cell at {logic['attributes'].get('BEL')} has no MODE")
    options = logic["parameters"]
    pad_options = pad.get("parameters", {})
    ddr = mode in DDR_MODES
    if ddr and (connected(logic, "RXDATA0") or connected(logic, "RXDATA1")):
        received = "ddr"
    elif options.get("FF.INREGMODE") == "FF" and connected(logic, "INFF"):
        received = "ff"
    else:
        received = "-"
    if ddr and pad_options.get("DATAMUX_ODDR") == "IOLDO":
        sent = "ddr"
    elif options.get("OUTREG.OUTREGMODE") == "FF" and pad_options.get("DATAMUX_OREG") == "IOLDO":
        sent = "ff"
    else:
        sent = "-"
    if options.get("TSREG.OUTREGMODE") == "FF" and pad_options.get("TRIMUX_TSREG") == "IOLTO":
        enable = "ff"
    elif options.get("MTDDRX.MODE", "NONE") != "NONE" and connected(logic, "IOLTO"):
        enable = "ddr"
    else:
        enable = "-"
    try:
        taps = int(str(options.get("DELAY.DEL_VALUE", "0")).strip() or "0", 2)
    except ValueError:
        raise Failure(f"cannot read the delay of the I/O logic at {logic['attributes'].get('BEL')}")
    return received, sent, enable, taps


def io_registers(args, check):
    table = read_io_table(args.io_registers)
    pins = read_pins(args.lpf)
    packed = load_json(args.packed)
    modules = packed.get("modules")
    if not isinstance(modules, dict) or len(modules) != 1:
        raise Failure(f"{args.packed} does not hold exactly one module")
    top = next(iter(modules.values()))
    cells, ports = top.get("cells"), top.get("ports")
    if not isinstance(cells, dict) or not isinstance(ports, dict):
        raise Failure(f"{args.packed} has no cells or ports")

    # Pads by the bit of their port, I/O logic by site
    pad_of_bit = {}
    logic_at = {}
    for name, cell in cells.items():
        if cell.get("type") == "TRELLIS_IO":
            bits = cell.get("connections", {}).get("B", [])
            if len(bits) != 1:
                raise Failure(f"{args.packed}: pad {name} has no pin")
            pad_of_bit[bits[0]] = cell
        elif cell.get("type") in ("IOLOGIC", "SIOLOGIC"):
            site = cell.get("attributes", {}).get("BEL", "")
            found = re.match(r"^(X\d+/Y\d+)/S?IOLOGIC([A-D])$", site)
            if not found:
                raise Failure(f"{args.packed}: I/O logic {name} at unknown site '{site}'")
            logic_at[found.groups()] = cell

    # Every located port must be in the table, and every row must match a port.
    results = {port: [] for port in table}
    for port, index, site in pins:
        if port not in table:
            check.error(f"{port}[{index}] at {site} is not in {args.io_registers}")
            continue
        if port not in ports or index >= len(ports[port].get("bits", [])):
            raise Failure(f"{args.packed} has no port bit {port}[{index}]")
        pad = pad_of_bit.get(ports[port]["bits"][index])
        if pad is None:
            raise Failure(f"{args.packed}: no pad on {port}[{index}]")
        found = re.match(r"^(X\d+/Y\d+)/PIO([A-D])$", pad.get("attributes", {}).get("BEL", ""))
        if not found:
            raise Failure(f"{args.packed}: the pad of {port}[{index}] is not placed at a PIO site")
        results[port].append((index, io_cell(pad, logic_at.get(found.groups()))))

    lines = ["", f"I/O registers and input delays against {args.io_registers}",
             f"{'port':16} {'pins':>4}  {'input':>6} {'output':>6} {'enable':>6}  {'delay':14} result"]
    names = ("input register", "output register", "enable register")
    for port, (*kinds, delay) in table.items():
        found = sorted(results[port])
        if not found:
            check.error(f"{port} of {args.io_registers} is not in {args.lpf}")
            continue
        faults = 0
        for column, (kind, name) in enumerate(zip(kinds, names)):
            if kind == "-":
                continue
            wrong = [index for index, cell in found if cell[column] == "-" or (kind != "reg" and cell[column] != kind)]
            if wrong:
                faults += 1
                built = sorted({cell[column] for index, cell in found if index in wrong})
                check.error(f"{port}: {name} ({kind}) not in the I/O cell on {len(wrong)} of {len(found)} pins "
                            f"({', '.join(built)} found)")
        if delay != "-":
            wrong = [(index, cell[3]) for index, cell in found
                     if (cell[3] == 0 if delay == "USER_DEFINED" else cell[3] != DELAY_TAPS[delay])]
            if wrong:
                faults += 1
                taps = sorted({taps for _, taps in wrong})
                check.error(f"{port}: input delay {delay} missing on {len(wrong)} of {len(found)} pins "
                            f"({', '.join(map(str, taps))} taps found)")
        lines.append(f"{port:16} {len(found):4d}  {kinds[0]:>6} {kinds[1]:>6} {kinds[2]:>6}  "
                     f"{delay:14} {'PASS' if not faults else 'FAIL'}")
    return lines


def pack(args, check):
    log = read_lines(args.log)
    nextpnr_errors(log, check)

    # nextpnr ignores a FREQUENCY line whose net it cannot find, so every clock of the list
    # must be confirmed by the log.
    constrained = {m.group(1): float(m.group(2)) for m in map(CONSTRAINED.match, log) if m}
    for pattern, mhz in read_table(args.clocks, 2):
        found = [name for name in constrained if fnmatch.fnmatchcase(name, pattern)]
        if not found:
            check.error(f"clock {pattern} is not constrained in {args.log}")
        for name in found:
            if abs(constrained[name] - mhz) > 0.01 * mhz:
                check.error(f"clock {name} constrained to {constrained[name]:g} MHz, expected {mhz:g} MHz")
    if not os.path.isfile(args.report):
        raise Failure(f"{args.report} missing, packing did not finish")
    report = load_json(args.report)
    print(f"Packing for LFE5U-85F, CABGA756, speed grade 8")
    print("\n".join(utilization(report, args.report, check)))
    print(f"clocks constrained  {len(constrained)}")
    warnings = [line for line in log if line.startswith("Warning")]
    print(f"nextpnr warnings    {len(warnings)}")
    for line in warnings:
        print(f"  {line}")
    print("\n".join(io_registers(args, check)))


# PLACE AND ROUTE

def fmax_from_log(log):
    # The last block of lines is the report after routing.
    blocks, current = [], {}
    for line in log:
        found = FMAX_LINE.match(line)
        if found:
            name, achieved, _, target = found.groups()
            if name in current:
                blocks.append(current)
                current = {}
            current[name] = {"achieved": float(achieved), "constraint": float(target)}
        elif current and not line.startswith(("Info: Max frequency", "ERROR: Max frequency")):
            blocks.append(current)
            current = {}
    if current:
        blocks.append(current)
    return blocks[-1] if blocks else {}


def crossings_from_log(log):
    paths = {}
    current = None
    for line in log:
        header = CROSS_HEADER.match(line)
        if header:
            current = (header.group(1), header.group(2))
            paths[current] = 0.0
            continue
        if CLOCK_HEADER.match(line) or line.startswith("Info: Max frequency"):
            current = None
            continue
        step = PATH_STEP.match(line) if current else None
        if step:
            paths[current] = float(step.group(2))
    return paths


def crossings_from_report(report, path):
    paths = {}
    for entry in report.get("critical_paths", []):
        if not {"from", "to", "path"} <= set(entry):
            raise Failure(f"{path}: critical path entry without from, to or path")
        if entry["from"] == entry["to"]:
            continue
        try:
            delay = sum(float(step["delay"]) for step in entry["path"])
        except (KeyError, TypeError, ValueError):
            raise Failure(f"{path}: cannot read the delays of {entry['from']} -> {entry['to']}")
        paths[(entry["from"], entry["to"])] = delay
    return paths


def net_name(clock):
    # nextpnr names a promoted clock after its global buffer net.
    if clock.startswith("$glbnet$"):
        clock = clock[len("$glbnet$"):]
    if clock.endswith("$TRELLIS_IO_IN"):
        clock = clock[:-len("$TRELLIS_IO_IN")]
    return clock


def clock_name(event):
    return net_name(event.split(" ", 1)[1] if " " in event else event)


def pnr_seed(directory, clocks, bounds, check):
    lines = [f"Seed directory {directory}"]
    log = read_lines(os.path.join(directory, "nextpnr.log"))
    report_path = os.path.join(directory, "report.json")
    report = None
    if os.path.isfile(report_path):
        report = load_json(report_path)
    else:
        check.error(f"{report_path} missing, nextpnr stopped before writing it (figures below are from the log)")

    if report is not None:
        lines.append("")
        lines.append("Utilization")
        lines.extend(utilization(report, report_path, check))

    # CLOCKS
    fmax = report.get("fmax") if report is not None else fmax_from_log(log)
    if not isinstance(fmax, dict) or not fmax:
        raise Failure(f"{directory}: no clock frequencies in the report or the log")
    lines.append("")
    lines.append("Clocks")
    lines.append(f"{'clock':22} {'target MHz':>11} {'achieved MHz':>13} {'result':>7}")
    for name, entry in sorted(fmax.items()):
        try:
            achieved, target = float(entry["achieved"]), float(entry["constraint"])
        except (KeyError, TypeError, ValueError):
            raise Failure(f"{directory}: cannot read the frequency of {name}")
        expected = [mhz for pattern, mhz in clocks if fnmatch.fnmatchcase(net_name(name), pattern)]
        result = "PASS" if achieved >= target else "FAIL"
        lines.append(f"{name:22} {target:11.2f} {achieved:13.2f} {result:>7}")
        if not expected:
            check.error(f"{directory}: clock {name} is not in the clock list")
        elif abs(expected[0] - target) > 0.01 * expected[0]:
            check.error(f"{directory}: clock {name} constrained to {target:g} MHz, expected {expected[0]:g} MHz")
        if achieved < target:
            check.error(f"{directory}: clock {name} reaches {achieved:.2f} MHz against {target:.2f} MHz")
    for pattern, mhz in clocks:
        if not any(fnmatch.fnmatchcase(net_name(name), pattern) for name in fmax):
            check.error(f"{directory}: no clock matching {pattern} ({mhz:g} MHz) in the timing report")

    # HOLD
    # nextpnr lists hold violations only when there are some, so the count is taken as zero
    # only when the final timing report is present.
    if not any(CLOCK_HEADER.match(line) for line in log):
        raise Failure(f"{directory}: the log holds no timing report")
    holds = [int(m.group(1)) for m in map(HOLD_LINE.search, log) if m]
    hold_count = holds[-1] if holds else 0
    lines.append("")
    lines.append(f"Hold violations: {hold_count}")
    if hold_count:
        check.error(f"{directory}: {hold_count} hold violations")

    # CROSSINGS
    paths = crossings_from_report(report, report_path) if report is not None else crossings_from_log(log)
    lines.append("")
    lines.append("Clock crossings (worst routed path of each pair)")
    lines.append(f"{'from':22} {'to':22} {'delay ns':>9} {'bound ns':>9} {'result':>7}")
    matched_rows = set()
    for (start, end), delay in sorted(paths.items()):
        row = next((i for i, (a, b, _) in enumerate(bounds)
                    if fnmatch.fnmatchcase(clock_name(start), a) and fnmatch.fnmatchcase(clock_name(end), b)), None)
        if row is None:
            lines.append(f"{start:22} {end:22} {delay:9.2f} {'none':>9} {'FAIL':>7}")
            check.error(f"{directory}: crossing {start} -> {end} is not in the crossing list")
            continue
        matched_rows.add(row)
        bound = bounds[row][2]
        result = "PASS" if delay <= bound else "FAIL"
        lines.append(f"{start:22} {end:22} {delay:9.2f} {bound:9.2f} {result:>7}")
        if delay > bound:
            check.error(f"{directory}: crossing {start} -> {end} takes {delay:.2f} ns, bound {bound:.2f} ns")
    for i, (a, b, bound) in enumerate(bounds):
        if i not in matched_rows:
            check.error(f"{directory}: no crossing {a} -> {b} in the report")

    lines.append("")
    lines.append(f"nextpnr warnings: {nextpnr_errors(log, check)}")
    return lines


# OUT OF CONTEXT

LPF_FREQUENCY = re.compile(r'^FREQUENCY NET "([^"]+)" ([\d.]+) MHz;$')


def ooc(args, check):
    targets = {}
    for line in read_lines(args.lpf):
        found = LPF_FREQUENCY.match(line.strip())
        if not found:
            raise Failure(f"{args.lpf}: cannot parse '{line.strip()}'")
        targets[found.group(1)] = float(found.group(2))
    stat = load_json(os.path.join(args.directory, "stat.json"))
    cells = next((m.get("num_cells_by_type", {}) for name, m in stat.get("modules", {}).items()
                  if name.lstrip("\\") == args.top), None)
    if cells is None:
        raise Failure(f"no statistics for {args.top}")
    log = read_lines(os.path.join(args.directory, "nextpnr.log"))
    report_path = os.path.join(args.directory, "report.json")
    if os.path.isfile(report_path):
        fmax = load_json(report_path).get("fmax", {})
    else:
        check.error(f"{report_path} missing, nextpnr stopped before writing it (figures from the log)")
        fmax = fmax_from_log(log)
    luts = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0)
    print(f"{args.top}: {luts} LUTs (LUT4 + 2 x CCU2C), {cells.get('TRELLIS_FF', 0)} flip-flops, "
          f"{cells.get('DP16KD', 0)} block RAMs, {cells.get('TRELLIS_DPR16X4', 0)} distributed RAMs")
    for name, target in sorted(targets.items()):
        entry = fmax.get(name)
        if entry is None:
            check.error(f"clock {name} is not in the timing report")
            continue
        achieved, constraint = float(entry["achieved"]), float(entry["constraint"])
        result = "PASS" if achieved >= target else "FAIL"
        print(f"  {name:14} target {target:7.2f} MHz  achieved {achieved:7.2f} MHz  {result}")
        if abs(constraint - target) > 0.001 * target:
            check.error(f"clock {name} constrained to {constraint:g} MHz, expected {target:g} MHz")
        if achieved < target:
            check.error(f"clock {name} reaches {achieved:.2f} MHz against {target:.2f} MHz")
    for name in fmax:
        if name not in targets:
            check.error(f"clock {name} has no constraint")
    for line in log:
        if line.startswith("ERROR") and "Max frequency" not in line:
            check.error(f"nextpnr: {line}")


def pnr(args, check):
    clocks = read_table(args.clocks, 2)
    bounds = read_table(args.crossings, 3)
    for directory in args.seeds:
        before = len(check.errors)
        try:
            lines = pnr_seed(directory, clocks, bounds, check)
        except Failure as problem:
            check.error(str(problem))
            lines = [f"Seed directory {directory}", "", f"report could not be read: {problem}"]
        lines.append("")
        lines.append("RESULT: " + ("PASS" if len(check.errors) == before else
                                   f"FAIL ({len(check.errors) - before} errors)"))
        text = "\n".join(lines) + "\n"
        with open(os.path.join(directory, "summary.txt"), "w") as handle:
            handle.write(text)
        print(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    stages = parser.add_subparsers(dest="stage", required=True)
    synth_args = stages.add_parser("synth")
    synth_args.add_argument("stat")
    synth_args.add_argument("warnings")
    synth_args.add_argument("--top", default="canopy_nf")
    pack_args = stages.add_parser("pack")
    pack_args.add_argument("report")
    pack_args.add_argument("log")
    pack_args.add_argument("--clocks", default="flow/clocks.txt")
    pack_args.add_argument("--packed", help="packed netlist, by default packed.json beside the report")
    pack_args.add_argument("--lpf", default="constraints/canopy_nf.lpf")
    pack_args.add_argument("--io-registers", default="flow/io_registers.txt")
    ooc_args = stages.add_parser("ooc")
    ooc_args.add_argument("directory")
    ooc_args.add_argument("lpf")
    ooc_args.add_argument("--top", required=True)
    pnr_args = stages.add_parser("pnr")
    pnr_args.add_argument("seeds", nargs="+")
    pnr_args.add_argument("--clocks", default="flow/clocks.txt")
    pnr_args.add_argument("--crossings", default="flow/crossings.txt")
    args = parser.parse_args()
    if args.stage == "pack" and args.packed is None:
        args.packed = os.path.join(os.path.dirname(args.report), "packed.json")

    check = Checker()
    try:
        {"synth": synth, "pack": pack, "ooc": ooc, "pnr": pnr}[args.stage](args, check)
    except Failure as problem:
        check.error(str(problem))
    if check.errors:
        print(f"report: FAIL: {len(check.errors)} error(s)")
        return 1
    print("report: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as failure:
        print(f"report: ERROR: check could not run: {failure!r}")
        sys.exit(1)
