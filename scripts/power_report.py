#!/usr/bin/env python3
"""Power, clock gating, cell area and Vt mix of a layout, by unit and by class.

The sign-off power table is joined with the final netlist and DEF. Cells that synthesis left without
hierarchy, and the cells that the layout added, are given to the unit of the cells that they drive, or
failing that of the cells that drive them. The clock network is traced from the clock ports through
buffers and clock gates to the register and SRAM clock pins.
"""

import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Connectivity, Netlist, NetlistError, unit_of_name  # noqa: E402

POWER_TOLERANCE = 0.005
AREA_TOLERANCE = 0.001

FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF([HL])x(\w+?)_(ASAP7_75t_\w+)$")
HOLD_NAME = re.compile(r"^hold\d+$")
# spare cells that flow/spares.tcl places
SPARE_NAME = re.compile(r"^spare_")
# cells that flow/scan_stitch.tcl adds
SCAN_NAME = re.compile(r"^scan_(en_buffer|in_gate|out_gate)_")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCK_PORT = re.compile(r"create_clock\b.*\[get_ports\s+\{?([^\s{}\[\]]+)\}?\s*\]")

TOP_CLOCK = "top clock tree"
TOP_SCAN = "top scan"
TOP = "top"
SPARES = "spare cells"

CLASSES = ["clock tree", "gated registers", "free registers", "combinational logic", "hold cells", "spare cells",
           "SRAM models"]
SIGNOFF_GROUP = {"clock tree": "clock", "gated registers": "sequential", "free registers": "sequential",
                 "combinational logic": "combinational", "hold cells": "combinational", "SRAM models": "macro"}
FUNCTIONS = ["datapath logic", "datapath registers", "scan", "clock tree", "hold cells", "repair buffers", "spare cells"]


class ReportError(Exception):
    pass


# inputs
def read_lefs(paths):
    """{master: {"size": (w, h), "class": str, "pins": {pin: (direction, use)}}}"""
    masters = {}
    for path in paths:
        master = pin = None
        definitions = False
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                definitions = words[0] == "PROPERTYDEFINITIONS"
            elif definitions:
                continue
            elif words[0] == "MACRO" and len(words) > 1:
                master = words[1]
                masters[master] = {"size": None, "class": "", "pins": {}}
            elif master and not pin and words[0] == "CLASS":
                masters[master]["class"] = " ".join(words[1:])
            elif master and not pin and words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ReportError(f"{path}:{number}: cannot read {line.strip()!r}")
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                masters[master]["pins"][pin] = ["", "SIGNAL"]
            elif master and pin and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                masters[master]["pins"][pin][0 if words[0] == "DIRECTION" else 1] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    for name, master in masters.items():
        if master["size"] is None:
            raise ReportError(f"the LEF of {name} has no SIZE")
    return masters


def read_def_components(path):
    """{instance: (master, source)} from the COMPONENTS section."""
    components = {}
    inside = False
    statement = ""
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                    expected = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise ReportError(f"{path}:{number}: cannot read component {' '.join(words)[:80]!r}")
            source = words[words.index("SOURCE") + 1] if "SOURCE" in words else ""
            components[words[1].replace("\\", "")] = (words[2], source)
    if not inside:
        raise ReportError(f"{path}: no COMPONENTS section")
    if len(components) != expected:
        raise ReportError(f"{path}: COMPONENTS announces {expected} instances, {len(components)} were read")
    return components


def read_tsv(path, header):
    """(line number, line, fields) of each row of a tab-separated table with this exact header."""
    with open(path) as lines:
        found = next(lines, "").rstrip("\n").split("\t")
        if found != header:
            raise ReportError(f"{path}: unexpected header {found}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ReportError(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
            yield number, line, fields


def read_power_table(path):
    """{instance: (cell, internal, switching, leakage, total)} in watts."""
    rows = {}
    for number, line, fields in read_tsv(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        try:
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot read {line.strip()[:80]!r}") from None
    return rows


def read_leakage_table(path):
    rows = {}
    for number, line, fields in read_tsv(path, ["instance", "cell", "vt", "leakage_w"]):
        try:
            rows[fields[0]] = float(fields[3])
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot read {line.strip()[:80]!r}") from None
    return rows


def read_activity(path):
    """{pin: (toggles per second, probability of 1)}, pins written as instance.PIN."""
    activity = {}
    applying = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("set ") and not applying:
            match = ACTIVITY.match(line)
            if not match:
                raise ReportError(f"{path}:{number}: cannot read {line[:80]!r}")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise ReportError(f"{path}:{number}: cannot read {line[:80]!r}") from None
        elif line.strip():
            # the loop at the end that applies the values in the timer
            applying = True
    if not activity:
        raise ReportError(f"{path}: no activity")
    return activity


def read_macro_power(path):
    """{macro: mW} that the sign-off configuration adds to each copy of a macro ([power] macro_mw)."""
    found = {}
    pending = [Path(path)]
    while pending:
        config = pending.pop()
        if not config.is_file():
            raise ReportError(f"no sign-off configuration {config}")
        try:
            data = tomllib.loads(config.read_text())
        except tomllib.TOMLDecodeError as error:
            raise ReportError(f"{config}: {error}") from None
        found |= data.get("power", {}).get("macro_mw", {})
        for include in [data["include"]] if isinstance(data.get("include"), str) else data.get("include", []):
            pending.append(Path(include) if Path(include).is_file() else config.parent / include)
    return found


def read_clock_ports(path):
    ports = CLOCK_PORT.findall(Path(path).read_text())
    if not ports:
        raise ReportError(f"{path}: no create_clock on a port")
    return ports


def majority(votes):
    if not votes:
        return None
    count = collections.Counter(votes)
    return min(count, key=lambda unit: (-count[unit], unit))


class Design:
    def __init__(self, args):
        self.lefs = read_lefs(args.lef)
        self.netlist = Netlist(args.netlist)
        directions = {name: {pin: direction for pin, (direction, use) in master["pins"].items()
                             if use not in ("POWER", "GROUND") and direction}
                      for name, master in self.lefs.items()}
        self.connectivity = Connectivity(self.netlist, directions)
        self.components = read_def_components(args.def_file)
        for name, instance in self.netlist.instances.items():
            if name not in self.components:
                raise ReportError(f"{name} is in the netlist but not in the DEF")
            if self.components[name][0] != instance.master:
                raise ReportError(f"{name} is a {instance.master} in the netlist, a {self.components[name][0]} in the DEF")
        for name, (master, _) in self.components.items():
            if name not in self.netlist.instances and not PHYSICAL_ONLY.match(master):
                raise ReportError(f"{name} ({master}) is in the DEF but not in the netlist")
            if master not in self.lefs:
                raise ReportError(f"no LEF for {master} ({name})")
        self.instances = self.netlist.instances
        self.inputs = collections.defaultdict(set)
        self.outputs = collections.defaultdict(set)
        for name, instance in self.instances.items():
            pins = self.lefs[instance.master]["pins"]
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    key = pin if pin in pins else f"{pin}[{len(bits) - 1 - index}]"
                    net = self.netlist.net(bit)
                    (self.outputs if pins[key][0] == "OUTPUT" else self.inputs)[name].add(net)

    def is_macro(self, name):
        return self.lefs[self.instances[name].master]["class"].startswith("BLOCK")

    def clock_pins(self, name):
        return {pin for pin, (direction, use) in self.lefs[self.instances[name].master]["pins"].items()
                if use == "CLOCK"}

    def area(self, master):
        width, height = self.lefs[master]["size"]
        return width * height


# clock network
class ClockNetwork:
    def __init__(self, design, ports):
        self.tree = {}
        self.registers = {}
        self.macro_pins = 0
        self.through_logic = set()
        self.data_pins = set()
        self.gate_clock = {}
        netlist, connectivity = design.netlist, design.connectivity
        queue = collections.deque()
        seen = set()
        for port in ports:
            if port not in netlist.ports:
                raise ReportError(f"the clock port {port} is not a port of the netlist")
            queue.append((netlist.net(port), port, None))
        while queue:
            net, clock, gate = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in connectivity.loads.get(net, []):
                if name == "port":
                    continue
                master = design.instances[name].master
                if design.is_macro(name):
                    self.macro_pins += 1
                    continue
                clock_pins = design.clock_pins(name)
                outputs = design.outputs[name]
                if pin in clock_pins and master.startswith("ICG"):
                    self.tree[name] = gate
                    self.gate_clock[name] = clock
                    queue.extend((out, clock, name) for out in outputs)
                elif pin in clock_pins:
                    self.registers[name] = (clock, gate)
                elif clock_pins:
                    self.data_pins.add(f"{name}/{pin}")
                else:
                    if not BUFFER.match(master):
                        self.through_logic.add(name)
                    self.tree[name] = gate
                    queue.extend((out, clock, gate) for out in outputs)


# classification
def classify(design, clocks, hold_cells, used=()):
    classes = {}
    for name, instance in design.instances.items():
        if SPARE_NAME.match(name) and name not in used:
            classes[name] = "spare cells"
        elif design.is_macro(name):
            classes[name] = "SRAM models"
        elif name in clocks.tree:
            classes[name] = "clock tree"
        elif name in clocks.registers:
            classes[name] = "gated registers" if clocks.registers[name][1] else "free registers"
        elif design.clock_pins(name):
            raise ReportError(f"the register {name} is reached by no clock")
        elif instance.master in hold_cells or HOLD_NAME.match(name):
            classes[name] = "hold cells"
        else:
            classes[name] = "combinational logic"
    return classes


def assign_units(design, classes):
    units = {name: unit_of_name(name) for name in design.instances}
    for name, unit in units.items():
        if classes[name] == "spare cells":
            units[name] = SPARES
        elif unit is None and classes[name] == "clock tree":
            units[name] = TOP_CLOCK
        elif unit is None and SCAN_NAME.match(name):
            units[name] = TOP_SCAN
    open_cells = {name for name, unit in units.items() if unit is None}
    driver_of = design.connectivity.driver
    loads_of = design.connectivity.loads

    def load_cells(name):
        return [load for net in design.outputs[name] for load, _ in loads_of.get(net, []) if load != "port"]

    def driver_cells(name):
        return [driver_of[net][0] for net in design.inputs[name]
                if net in driver_of and driver_of[net][0] != "port"]

    def vote(cells):
        found = [units[cell] for cell in cells if units.get(cell) is not None]
        return majority([unit for unit in found if unit not in (TOP_CLOCK, TOP_SCAN)]) or majority(found)

    # Backwards from the registers and macros: each open cell goes to the unit of its loads.
    pending = {name: len({load for load in load_cells(name) if load in open_cells} - {name}) for name in open_cells}
    ready = collections.deque(sorted(name for name, count in pending.items() if count == 0))
    waiting = sorted(open_cells, reverse=True)
    done = set()
    while len(done) < len(open_cells):
        if not ready:
            # a loop among open cells, entered at its first name
            while waiting[-1] in done:
                waiting.pop()
            ready.append(waiting[-1])
        name = ready.popleft()
        if name in done:
            continue
        done.add(name)
        units[name] = vote(load_cells(name))
        for driver in set(driver_cells(name)) - {name}:
            if driver in pending and driver not in done:
                pending[driver] -= 1
                if pending[driver] == 0:
                    ready.append(driver)

    # forwards, for cells that drive only ports or other such cells
    changed = True
    while changed:
        changed = False
        for name in sorted(name for name in open_cells if units[name] is None):
            unit = vote(driver_cells(name))
            if unit is not None:
                units[name] = unit
                changed = True
    for name in open_cells:
        if units[name] is None:
            units[name] = TOP
    return units


def function_of(design, name, cls):
    master = design.instances[name].master
    source = design.components[name][1]
    if cls == "clock tree":
        return "clock tree"
    if cls in ("hold cells", "spare cells"):
        return cls
    if SCAN_NAME.match(name):
        return "scan"
    if cls in ("gated registers", "free registers"):
        return "datapath registers"
    if source == "TIMING" and BUFFER.match(master):
        return "repair buffers"
    return "datapath logic"


def plain_flop(design, master, swaps):
    """The plain flop of the same drive as a scan flop, or None for a cell that is no scan flop."""
    if master in swaps:
        return swaps[master]
    match = SCAN_FLOP.match(master)
    if not match:
        return None
    edge, drive, suffix = match.groups()
    for candidate in (f"DFF{edge}QNx{drive}_{suffix}", f"DFF{edge}Qx{drive}_{suffix}"):
        if candidate in design.lefs:
            return candidate
    raise ReportError(f"no plain flop of the drive of {master} in the LEF files")


# tables
def unit_order(unit):
    special = {TOP_CLOCK: 1, TOP_SCAN: 2, TOP: 3, SPARES: 4}
    return (special.get(unit, 0), unit)


def write_table(path, header, rows):
    with open(path, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(f"{value:.4f}" if isinstance(value, float) else str(value) for value in row) + "\n")


def relative(ours, theirs):
    if theirs == 0:
        return 0.0 if ours == 0 else float("inf")
    return (ours - theirs) / theirs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--signoff", required=True, help="sign-off run folder (power/, activity/, report.json)")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once a file")
    parser.add_argument("--config", required=True, help="sign-off configuration, for the fixed power of each macro")
    parser.add_argument("--sdc", required=True, help="constraints whose create_clock lines name the clock ports")
    parser.add_argument("--hold-cells", nargs="*", default=[], help="masters that only hold repair uses")
    parser.add_argument("--scan-swap", nargs="*", default=[], help="plain:scan master pairs of the scan swap")
    parser.add_argument("--leakage", help="per-instance SS leakage table of scripts/leakage.tcl")
    parser.add_argument("--used", help="record of the spares that a metal-only change used, which now serve the "
                                       "function")
    parser.add_argument("--out", required=True, help="folder for the tables and summary.txt")
    parser.add_argument("--max-hold-cells", type=int, help="bound on the hold cells of the final netlist")
    parser.add_argument("--max-cell-area-um2", type=float,
                        help="bound on the area of the cells that serve the function, fill, decap and taps aside")
    parser.add_argument("--max-leakage-ss-mw", type=float,
                        help="bound on the standard cells' SS leakage (needs --leakage)")
    args = parser.parse_args()
    try:
        return report(args)
    except (ReportError, NetlistError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"power_report: FAIL: {error}", file=sys.stderr)
        return 1


def report(args):
    signoff = Path(args.signoff)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = Design(args)
    power = read_power_table(signoff / "power" / "instances.tsv")
    figures = json.loads((signoff / "report.json").read_text())["figures"]
    activity = read_activity(signoff / "activity" / "activity.tcl")
    clocks = ClockNetwork(design, read_clock_ports(args.sdc))
    hold_cells = set(args.hold_cells)
    swaps = {}
    for pair in args.scan_swap:
        plain, _, scan = pair.partition(":")
        if not scan:
            raise ReportError(f"--scan-swap takes plain:scan pairs, not {pair!r}")
        swaps[scan] = plain

    if power.keys() != design.components.keys():
        missing = sorted(design.components.keys() - power.keys())[:3]
        extra = sorted(power.keys() - design.components.keys())[:3]
        raise ReportError(f"the power table and the DEF differ (not in the table: {missing}, not in the DEF: {extra})")
    for name, (master, _) in design.components.items():
        if power[name][0] != master:
            raise ReportError(f"{name} is a {power[name][0]} in the power table, a {master} in the DEF")
    for name, (master, _) in design.components.items():
        if PHYSICAL_ONLY.match(master) and power[name][4] != 0.0:
            raise ReportError(f"the physical cell {name} has power in the table")

    used = set()
    if args.used:
        rows = Path(args.used).read_text().splitlines()
        if len(rows) < 3 or not rows[0].startswith("# Generated by") or rows[1].split("\t")[0] != "instance":
            raise ReportError(f"{args.used} is no record of used spares")
        used = {row.split("\t")[0] for row in rows[2:] if row.strip()}
    classes = classify(design, clocks, hold_cells, used)
    units = assign_units(design, classes)
    unit_names = sorted(set(units.values()), key=unit_order)
    failures = []
    lines = []

    # power by class
    # The sign-off adds a fixed figure to each SRAM model's Liberty power, as its configuration states.
    macro_mw = read_macro_power(args.config)
    fixed = {name: float(macro_mw.get(design.instances[name].master, 0.0)) if cls == "SRAM models" else 0.0
             for name, cls in classes.items()}
    watts = {name: power[name][4] + fixed[name] / 1e3 for name in classes}
    by_class = {cls: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for cls in CLASSES}
    for name, cls in classes.items():
        row = by_class[cls]
        row[0] += 1
        for index in range(3):
            row[index + 1] += power[name][index + 1] * 1e3
        row[4] += fixed[name]
        row[5] += watts[name] * 1e3
    total = sum(row[5] for row in by_class.values())
    logic = total - by_class["SRAM models"][5]
    write_table(out / "power_by_class.tsv",
                ["class", "cells", "internal_mw", "switching_mw", "leakage_mw", "fixed_mw", "total_mw", "share_of_logic_pct"],
                [[cls, *row, 100 * row[5] / logic if cls != "SRAM models" else ""] for cls, row in by_class.items()]
                + [["total", *[sum(row[index] for row in by_class.values()) for index in range(6)], ""]])

    # power by unit
    by_unit = {unit: {cls: 0.0 for cls in CLASSES} for unit in unit_names}
    cells_of = collections.Counter(units.values())
    for name, cls in classes.items():
        by_unit[units[name]][cls] += watts[name] * 1e3
    rows = []
    for unit in unit_names:
        values = [by_unit[unit][cls] for cls in CLASSES]
        rows.append([unit, cells_of[unit], *values, sum(values), sum(values) - by_unit[unit]["SRAM models"]])
    rows.append(["total", len(classes), *[sum(row[index] for row in rows) for index in range(2, 2 + len(CLASSES) + 2)]])
    write_table(out / "power_by_unit.tsv",
                ["unit", "cells", *[f"{cls.replace(' ', '_')}_mw" for cls in CLASSES], "total_mw", "logic_mw"], rows)

    # power against the sign-off figures
    # Sign-off counts a spare flop as sequential and a spare gate as combinational.
    groups = collections.Counter()
    for cls, row in by_class.items():
        if cls != "spare cells":
            groups[SIGNOFF_GROUP[cls]] += row[5]
    for name, cls in classes.items():
        if cls == "spare cells":
            groups["sequential" if design.clock_pins(name) else "combinational"] += watts[name] * 1e3
    table_parts = [sum(row[index] for row in power.values()) * 1e3 for index in (1, 2, 3)]
    checks = [("power_mw", total)]
    checks += [(f"{group}_power_mw", groups[group]) for group in ("clock", "sequential", "combinational", "macro")]
    checks += [(f"{part}_power_mw", value) for part, value in zip(("internal", "switching", "leakage"), table_parts)]
    rows = []
    for figure, ours in checks:
        if figure not in figures:
            raise ReportError(f"report.json has no figure {figure}")
        difference = relative(ours, figures[figure])
        ok = abs(difference) <= POWER_TOLERANCE
        rows.append([figure, figures[figure], ours, f"{100 * difference:+.3f}", "pass" if ok else "FAIL"])
        if not ok:
            failures.append(f"{figure}: {ours:.4f} here, {figures[figure]:.4f} in report.json")
    write_table(out / "power_check.tsv", ["figure", "signoff", "here", "difference_pct", "verdict"], rows)

    # clock gating
    gates = sorted(name for name in clocks.tree if design.instances[name].master.startswith("ICG"))
    behind = collections.Counter(gate for _, gate in clocks.registers.values() if gate)
    rows = []
    for gate in gates:
        needed = [f"{gate}.{pin}" for pin in ("ENA", "CLK", "GCLK")]
        for pin in needed:
            if pin not in activity:
                raise ReportError(f"the activity file has no value for {pin}")
        enable, clock, gated = (activity[pin] for pin in needed)
        rows.append([gate, units[gate], design.instances[gate].master, clocks.gate_clock[gate], behind[gate],
                     f"{enable[1]:.4f}", f"{clock[0] * 1e-9:.4f}", f"{gated[0] * 1e-9:.4f}",
                     f"{gated[0] / clock[0]:.4f}" if clock[0] else "0"])
    write_table(out / "clock_gates.tsv",
                ["gate", "unit", "cell", "clock", "registers", "enable_probability", "clk_toggles_per_ns",
                 "gclk_toggles_per_ns", "gclk_over_clk"], rows)
    coverage = {unit: collections.Counter() for unit in unit_names}
    for name, (clock, gate) in clocks.registers.items():
        coverage[units[name]]["gated" if gate else "free"] += 1
        coverage[units[name]][f"free {clock}" if not gate else f"gated {clock}"] += 1
    clock_names = sorted({clock for clock, _ in clocks.registers.values()})
    rows = []
    for unit in unit_names:
        count = coverage[unit]
        registers = count["gated"] + count["free"]
        if registers:
            rows.append([unit, registers, count["gated"], count["free"], 100.0 * count["gated"] / registers,
                         *[count[f"free {clock}"] for clock in clock_names]])
    gated = sum(row[2] for row in rows)
    registers = sum(row[1] for row in rows)
    rows.append(["total", registers, gated, registers - gated, 100.0 * gated / registers,
                 *[sum(row[5 + index] for row in rows) for index in range(len(clock_names))]])
    write_table(out / "gating_by_unit.tsv",
                ["unit", "registers", "gated", "free", "gated_pct", *[f"free_on_{clock}" for clock in clock_names]], rows)

    # area by function and unit
    functions = {}
    area_of = collections.defaultdict(float)
    cells_in = collections.Counter()
    unit_area = {unit: collections.defaultdict(float) for unit in unit_names}
    layout_logic = collections.Counter()
    for name, cls in classes.items():
        if cls == "SRAM models":
            continue
        master = design.instances[name].master
        function = function_of(design, name, cls)
        parts = [(function, design.area(master))]
        plain = plain_flop(design, master, swaps) if function == "datapath registers" else None
        if plain:
            parts = [("datapath registers", design.area(plain)), ("scan", design.area(master) - design.area(plain))]
        functions[name] = function
        cells_in[function] += 1
        for part, area in parts:
            area_of[part] += area
            unit_area[units[name]][part] += area
        if function == "datapath logic" and design.components[name][1] == "TIMING":
            layout_logic[master.split("_")[0]] += 1
    cell_area = sum(area_of.values())
    rows = [[function, cells_in[function], area_of[function], 100 * area_of[function] / cell_area] for function in FUNCTIONS]
    rows.append(["total", sum(cells_in.values()), cell_area, 100.0])
    write_table(out / "area_by_function.tsv", ["function", "cells", "area_um2", "share_pct"], rows)
    rows = []
    for unit in unit_names:
        values = [unit_area[unit][function] for function in FUNCTIONS]
        rows.append([unit, sum(1 for name in functions if units[name] == unit), *values, sum(values)])
    rows.append(["total", len(functions), *[sum(row[index] for row in rows) for index in range(2, 2 + len(FUNCTIONS) + 1)]])
    write_table(out / "area_by_unit.tsv",
                ["unit", "cells", *[f"{function.replace(' ', '_')}_um2" for function in FUNCTIONS], "total_um2"], rows)
    difference = relative(cell_area, figures["cell_area_um2"])
    if abs(difference) > AREA_TOLERANCE:
        failures.append(f"cell_area_um2: {cell_area:.2f} here, {figures['cell_area_um2']:.2f} in report.json")
    physical = collections.Counter()
    for name, (master, _) in design.components.items():
        if PHYSICAL_ONLY.match(master):
            physical[re.match(r"[A-Z]+", master).group()] += design.area(master)

    # Vt mix
    mix = {flavour: [0, 0.0] for flavour in FLAVOURS.values()}
    for name in functions:
        match = FLAVOUR.search(design.instances[name].master)
        if not match:
            raise ReportError(f"{design.instances[name].master} ({name}) has no Vt suffix")
        mix[FLAVOURS[match.group(1)]][0] += 1
        mix[FLAVOURS[match.group(1)]][1] += design.area(design.instances[name].master)
    count = sum(row[0] for row in mix.values())
    rows = [[flavour, cells, 100 * cells / count, area, 100 * area / cell_area] for flavour, (cells, area) in mix.items()]
    rows.append(["total", count, 100.0, cell_area, 100.0])
    write_table(out / "vt_mix.tsv", ["vt", "cells", "cells_pct", "area_um2", "area_pct"], rows)

    # leakage, TT from the power table and SS from the leakage session
    leakage_ss = read_leakage_table(args.leakage) if args.leakage else None
    if leakage_ss is not None and leakage_ss.keys() != classes.keys():
        missing = sorted(classes.keys() - leakage_ss.keys())[:3]
        raise ReportError(f"{args.leakage} does not hold the netlist's instances (missing {missing})")
    rows = []
    for unit in unit_names:
        names = [name for name in classes if units[name] == unit]
        row = [unit, sum(power[name][3] for name in names if classes[name] != "SRAM models") * 1e3,
               sum(power[name][3] for name in names if classes[name] == "SRAM models") * 1e3]
        if leakage_ss is not None:
            row += [sum(leakage_ss[name] for name in names if classes[name] != "SRAM models") * 1e3,
                    sum(leakage_ss[name] for name in names if classes[name] == "SRAM models") * 1e3]
        rows.append(row)
    rows.append(["total", *[sum(row[index] for row in rows) for index in range(1, len(rows[0]))]])
    header = ["unit", "cells_tt_mw", "sram_tt_mw"] + (["cells_ss_mw", "sram_ss_mw"] if leakage_ss is not None else [])
    write_table(out / "leakage_by_unit.tsv", header, rows)
    rows = []
    for flavour in list(FLAVOURS.values()) + ["SRAM"]:
        names = [name for name in classes
                 if (classes[name] == "SRAM models") == (flavour == "SRAM")
                 and (flavour == "SRAM" or FLAVOURS[FLAVOUR.search(design.instances[name].master).group(1)] == flavour)]
        row = [flavour, len(names), sum(power[name][3] for name in names) * 1e3]
        if leakage_ss is not None:
            row.append(sum(leakage_ss[name] for name in names) * 1e3)
        rows.append(row)
    rows.append(["total", *[sum(row[index] for row in rows) for index in range(1, len(rows[0]))]])
    write_table(out / "leakage_by_vt.tsv", ["vt", "cells", "tt_mw"] + (["ss_mw"] if leakage_ss is not None else []), rows)

    # summary
    lines.append(f"netlist {args.netlist}, DEF {args.def_file}, sign-off {args.signoff}")
    lines.append(f"power {total:.3f} mW at TT on the workload: logic {logic:.3f} mW, SRAM models "
                 f"{by_class['SRAM models'][5]:.3f} mW, of which {by_class['SRAM models'][4]:.3f} mW fixed by the configuration")
    lines.append("logic by class: " + ", ".join(f"{cls} {by_class[cls][5]:.3f}" for cls in CLASSES[:-1]) + " mW")
    lines.append(f"sign-off split: clock {groups['clock']:.3f}, sequential {groups['sequential']:.3f}, "
                 f"combinational {groups['combinational']:.3f}, macro {groups['macro']:.3f} mW")
    lines.append(f"clock network: {len(clocks.tree)} tree cells ({len(gates)} clock gates), {len(clocks.registers)} "
                 f"registers, {clocks.macro_pins} SRAM clock pins")
    if clocks.through_logic:
        lines.append(f"clock passes through {len(clocks.through_logic)} logic cells: {sorted(clocks.through_logic)[:5]}")
    if clocks.data_pins:
        lines.append(f"clock reaches {len(clocks.data_pins)} register data pins: {sorted(clocks.data_pins)[:5]}")
    lines.append(f"registers behind a clock gate: {gated} of {registers} ({100.0 * gated / registers:.1f}%)")
    lines.append(f"cell area {cell_area:.2f} um2 ({figures['cell_area_um2']:.2f} in report.json, "
                 f"{100 * difference:+.3f}%), fill, decap and taps aside: "
                 + ", ".join(f"{kind} {area:.1f}" for kind, area in sorted(physical.items())) + " um2")
    spare_area = area_of["spare cells"]
    function_area = cell_area - spare_area
    lines.append(f"cell area serving the function {function_area:.2f} um2, spare cells {spare_area:.2f} um2 "
                 f"({100 * spare_area / function_area:.2f}% of the function's)")
    lines.append("area by function: " + ", ".join(f"{function} {area_of[function]:.1f}" for function in FUNCTIONS) + " um2")
    if layout_logic:
        ties = sum(number for kind, number in layout_logic.items() if kind.startswith("TIE"))
        lines.append(f"datapath logic holds {sum(layout_logic.values()) - ties} gates and {ties} tie cells that the layout made")
    lines.append("Vt mix: " + ", ".join(f"{flavour} {cells} cells {area:.1f} um2" for flavour, (cells, area) in mix.items())
                 + f", SLVT share {100 * mix['SLVT'][0] / count:.1f}% of cells, {100 * mix['SLVT'][1] / cell_area:.1f}% of area")
    # The grade's leakage bound is on the cells that serve the function. The spares are given apart.
    function_cells = [name for name in classes if classes[name] not in ("SRAM models", "spare cells")]
    spare_cells = [name for name in classes if classes[name] == "spare cells"]
    tt_cells = sum(power[name][3] for name in function_cells) * 1e3
    line = f"leakage of the cells serving the function: TT {tt_cells:.4f} mW"
    if leakage_ss is not None:
        ss_cells = sum(leakage_ss[name] for name in function_cells) * 1e3
        line += f", SS {ss_cells:.4f} mW"
    lines.append(line + " (SRAM models from their typical view at both)")
    line = f"spare cells: {len(spare_cells)}, leakage TT {sum(power[name][3] for name in spare_cells) * 1e3:.4f} mW"
    if leakage_ss is not None:
        line += f", SS {sum(leakage_ss[name] for name in spare_cells) * 1e3:.4f} mW"
    lines.append(line + f", power {by_class['spare cells'][5]:.4f} mW at TT on the workload")
    holds = sum(1 for name in classes if classes[name] == "hold cells")

    # the grade's bounds
    if args.max_hold_cells is None:
        lines.append(f"hold cells {holds}")
    else:
        lines.append(f"hold cells {holds}, at most {args.max_hold_cells}")
        if holds > args.max_hold_cells:
            failures.append(f"{holds} hold cells, over the bound of {args.max_hold_cells}")
    if args.max_leakage_ss_mw is not None:
        if leakage_ss is None:
            failures.append("a bound on SS leakage needs --leakage")
        else:
            lines.append(f"SS leakage of the cells serving the function {ss_cells:.4f} mW, at most {args.max_leakage_ss_mw} mW")
            if ss_cells > args.max_leakage_ss_mw:
                failures.append(f"SS leakage {ss_cells:.4f} mW, over the bound of {args.max_leakage_ss_mw} mW")
    if args.max_cell_area_um2 is not None:
        lines.append(f"cell area serving the function {function_area:.2f} um2, at most {args.max_cell_area_um2} um2")
        if function_area > args.max_cell_area_um2:
            failures.append(f"cell area serving the function {function_area:.2f} um2, over the bound of "
                            f"{args.max_cell_area_um2} um2")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("power_report: " + ("FAIL" if failures else "PASS"))
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
