#!/usr/bin/env python3
"""Spare-cell clusters of a final layout against the clock domains of the function cells around them."""

import argparse
import collections
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import (PHYSICAL_ONLY, Connectivity, Netlist, NetlistError, def_components, def_rows,  # noqa: E402
                     lef_blocks, lef_clock_pins, lef_clocked_masters, lef_directions, lef_sites, lef_sizes,
                     unit_of_name)

SPARE_PREFIX = "spare_"
TIE_MASTER = "TIELOx1_ASAP7_75t_R"
SPARE_CLOCKED = ("SDFHx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R")
LVT_SPARE = re.compile(r"^X(N)?OR2")
CONSTANT = re.compile(r"^TIE(HI|LO)")
TAP = re.compile(r"^TAPCELL")
ANY = "any"
LEAKAGE_HEADER = ["instance", "cell", "vt", "leakage_w"]
USED_HEADER = ["instance", "cluster", "master", "function", "held"]


class InputError(Exception):
    pass


# layout
class Layout:
    def __init__(self, def_path, netlist_path, lefs):
        for path in [def_path, netlist_path, *lefs]:
            if not Path(path).is_file():
                raise InputError(f"{path} missing")
        self.directions = lef_directions(lefs)
        self.clocked = lef_clocked_masters(lefs)
        self.clock_pins = lef_clock_pins(lefs)
        self.blocks = lef_blocks(lefs)
        self.sizes = lef_sizes(lefs)
        self.sites = lef_sites(lefs)
        self.netlist = Netlist(netlist_path)
        self.connectivity = Connectivity(self.netlist, self.directions)
        self._read_def(def_path)

        # instance pins by direction
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for net, (name, pin) in self.connectivity.driver.items():
            if name != "port":
                self.outputs[name].append((pin, net))
        for net, members in self.connectivity.loads.items():
            for name, pin in members:
                if name != "port":
                    self.inputs[name].append((pin, net))

    def _read_def(self, path):
        text = Path(path).read_text()
        if not re.search(r"^END DESIGN\s*$", text, re.M):
            raise InputError(f"{path}: no END DESIGN, the file is cut short")
        declared = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
        if not declared or "END COMPONENTS" not in text:
            raise InputError(f"{path}: no complete COMPONENTS section")
        section = text[declared.end():text.index("END COMPONENTS")]
        names = re.findall(r"^\s*-\s+(\S+)\s+\S+", section, re.M)
        if len(names) != int(declared.group(1)):
            raise InputError(f"{path}: COMPONENTS announces {declared.group(1)} cells, {len(names)} are listed")
        try:
            components, die, units = def_components(path)
        except (AttributeError, ValueError) as error:
            raise InputError(f"{path}: {error}") from None
        if len(components) != len(names):
            missing = sorted(set(names) - set(components))
            raise InputError(f"{path}: {len(missing)} cells are not placed or not read, first {missing[:3]}")
        self.units = units
        self.die = [value / units for value in die]
        self.components = {name.replace("\\", ""): value for name, value in components.items()}
        if len(self.components) != len(components):
            raise InputError(f"{path}: two cells have the same name once the escapes are taken out")
        self.rows = def_rows(path)
        if not self.rows:
            raise InputError(f"{path}: no ROW statements")
        for row in self.rows:
            if row[1] not in self.sites:
                raise InputError(f"{path}: no LEF site {row[1]} for {row[0]}")

        for name, instance in self.netlist.instances.items():
            if name not in self.components:
                raise InputError(f"{name} is in the netlist but not in the DEF")
            if self.components[name][0] != instance.master:
                raise InputError(f"{name} is a {instance.master} in the netlist,"
                                 f" a {self.components[name][0]} in the DEF")
        for name, (master, *_) in self.components.items():
            if master not in self.sizes:
                raise InputError(f"no LEF size for {master} ({name})")
            if name not in self.netlist.instances and not PHYSICAL_ONLY.match(master):
                raise InputError(f"{name} ({master}) is in the DEF but not in the netlist")

    def box(self, name):
        master, x, y, orientation = self.components[name]
        width, height = self.sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = x / self.units, y / self.units
        return x, y, x + width, y + height

    def centre(self, name):
        x0, y0, x1, y1 = self.box(name)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def area(self, name):
        width, height = self.sizes[self.components[name][0]]
        return width * height


# clock domains
class Domains:
    def __init__(self, layout, clocks, function, macros):
        self.layout = layout
        self.clocks = clocks
        netlist, connectivity = layout.netlist, layout.connectivity
        self.tree = collections.defaultdict(set)
        self.registers = collections.defaultdict(set)
        self.macros = collections.defaultdict(set)
        self.macro_clock_pins = collections.defaultdict(set)
        self.clock_nets = collections.defaultdict(set)
        self.through_logic = set()
        self.gated = set()
        self.leaf_net = {}

        # clock tree, from each clock port through buffers, inverters, clock gates and any other logic
        for clock in clocks:
            if netlist.ports.get(clock) != "input":
                raise InputError(f"the clock {clock} is not an input port of the netlist")
            queue = collections.deque([(netlist.net(clock), False)])
            seen = set()
            while queue:
                net, behind_gate = queue.popleft()
                if net in seen:
                    continue
                seen.add(net)
                self.clock_nets[net].add(clock)
                for name, pin in connectivity.loads.get(net, []):
                    if name == "port" or name not in function and name not in macros:
                        continue
                    master = netlist.instances[name].master
                    pins = layout.clock_pins.get(master, set())
                    if name in macros:
                        self.macros[name].add(clock)
                        self.macro_clock_pins[name].add(pin)
                    elif master in layout.clocked and pin in pins and master.startswith("ICG"):
                        self.tree[name].add(clock)
                        queue.extend((out, True) for _, out in layout.outputs[name])
                    elif master in layout.clocked and pin in pins:
                        self.registers[name].add(clock)
                        self.leaf_net[name] = net
                        if behind_gate:
                            self.gated.add(name)
                    elif master not in layout.clocked:
                        if not re.match(r"^(BUF|INV|CKINV|HB)", master):
                            self.through_logic.add(name)
                        self.tree[name].add(clock)
                        queue.extend((out, behind_gate) for _, out in layout.outputs[name])

        # every clocked cell of the function: registers that no clock reaches are kept apart
        self.unclocked = []
        for name in function:
            master = netlist.instances[name].master
            if master in layout.clocked and name not in self.tree and name not in self.registers:
                if master.startswith("ICG"):
                    self.tree[name] = set()
                else:
                    self.registers[name] = set()
                self.unclocked.append(name)
        combinational = {name for name in function if name not in self.tree and name not in self.registers}
        self.combinational = combinational

        # forward: the registers, clock gates and macros that a cell reaches through logic
        # Scan-enable pins are left out. The scan-enable tree is held at 0 in function and shifts both
        # domains' chains at 100 MHz, so a cell that reaches registers only there is bound to neither.
        def skipped(name):
            master = netlist.instances[name].master
            test = {"SE"} if master.startswith(("SDF", "ICG")) else set()
            return layout.clock_pins.get(master, set()) | test

        self.forward = collections.defaultdict(set)
        endpoints = [(name, found, skipped(name)) for name, found in self.registers.items()]
        endpoints += [(name, found, skipped(name))
                      for name, found in self.tree.items() if netlist.instances[name].master.startswith("ICG")]
        endpoints += [(name, found, self.macro_clock_pins[name]) for name, found in self.macros.items()]
        for clock in clocks:
            queue = collections.deque()
            for name, found, skip in endpoints:
                if clock in found:
                    queue.extend(net for pin, net in layout.inputs[name] if pin not in skip)
            seen = set()
            while queue:
                net = queue.popleft()
                if net in seen:
                    continue
                seen.add(net)
                driver = connectivity.driver.get(net)
                if driver and driver[0] in combinational:
                    self.forward[driver[0]].add(clock)
                    queue.extend(net for _, net in layout.inputs[driver[0]])

        # backward: the registers and macros that drive a cell through logic
        self.backward = collections.defaultdict(set)
        for clock in clocks:
            queue = collections.deque()
            for name, found in list(self.registers.items()) + list(self.macros.items()):
                if clock in found:
                    queue.extend(net for _, net in layout.outputs[name])
            seen = set()
            while queue:
                net = queue.popleft()
                if net in seen:
                    continue
                seen.add(net)
                for name, _ in connectivity.loads.get(net, []):
                    if name in combinational:
                        self.backward[name].add(clock)
                        queue.extend(out for _, out in layout.outputs[name])

        # each function cell's domains, and the rule that gave them
        self.of = {}
        self.rule = {}
        for name in function:
            if name in self.registers or name in self.tree:
                found = self.registers.get(name) or self.tree.get(name)
                rule = "register" if name in self.registers else "clock tree"
            elif self.forward.get(name):
                found, rule = self.forward[name], "forward"
            elif self.backward.get(name):
                found, rule = self.backward[name], "backward"
            else:
                found, rule = set(), "unbound"
            self.of[name] = frozenset(found) if found else frozenset([ANY])
            self.rule[name] = rule if found else "unbound"

    def units(self, function):
        """Function unit of each function cell: its own hierarchy, else the nearest named cell it drives,
        else the nearest named cell that drives it."""
        layout = self.layout
        units = {name: unit_of_name(name) for name in function}
        for name in self.tree:
            if units[name] is None:
                units[name] = "clock tree"
        queue = collections.deque()
        for name in sorted(function):
            if units[name] is not None:
                queue.extend((net, units[name]) for _, net in layout.inputs[name])
        while queue:
            net, unit = queue.popleft()
            driver = layout.connectivity.driver.get(net)
            if driver and driver[0] in self.combinational and units[driver[0]] is None:
                units[driver[0]] = unit
                queue.extend((net, unit) for _, net in layout.inputs[driver[0]])
        for name in sorted(function):
            if units[name] is not None and units[name] != "clock tree":
                queue.extend((net, units[name]) for _, net in layout.outputs[name])
        while queue:
            net, unit = queue.popleft()
            for load, _ in layout.connectivity.loads.get(net, []):
                if load in self.combinational and units[load] is None:
                    units[load] = unit
                    queue.extend((net, unit) for _, net in layout.outputs[load])
        return {name: unit or "top" for name, unit in units.items()}


# spare clusters
class Spares:
    def __init__(self, layout, clocks, names, domains, used=(), held=None):
        self.layout = layout
        self.used = set(used)
        held = held or {}
        netlist, connectivity = layout.netlist, layout.connectivity
        pattern = re.compile(r"^spare_(%s)_(\d\d)_(.+)$" % "|".join(re.escape(clock) for clock in clocks))
        self.names = sorted(names)
        self.clusters = collections.defaultdict(list)
        self.domain = {}
        self.problems = collections.defaultdict(list)
        self.clocked = []
        self.dangling = []
        self.idle = []
        self.cluster_of = {}
        for name in self.names:
            match = pattern.match(name)
            if not match:
                self.problems["names"].append(f"{name} does not read spare_<domain>_<NN>_<cell>")
                continue
            cluster = f"spare_{match.group(1)}_{match.group(2)}"
            self.clusters[cluster].append(name)
            self.cluster_of[name] = cluster
            self.domain[cluster] = match.group(1)

        # masters
        for name in self.names:
            master = netlist.instances[name].master
            if name.endswith("_tie") and name[:-len("_tie")] in self.clusters:
                want = TIE_MASTER
            elif master in layout.clocked:
                want = master if master in SPARE_CLOCKED else SPARE_CLOCKED[0]
            elif LVT_SPARE.match(master):
                want = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_L", master)
            else:
                want = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", master)
            if master != want:
                self.problems["masters"].append(f"{name} is a {master}, {want} expected")

        # tie cell and tie net of each cluster
        self.tie_net = {}
        self.members = {}
        for cluster, members in sorted(self.clusters.items()):
            tie = f"{cluster}_tie"
            self.members[cluster] = [name for name in members if name != tie]
            if tie not in members:
                self.problems["clusters"].append(f"{cluster} has no tie cell {tie}")
                continue
            if not self.members[cluster]:
                self.problems["clusters"].append(f"{cluster} holds only its tie cell")
            outputs = layout.outputs[tie]
            want = netlist.net(f"{tie}_net")
            if len(outputs) != 1 or outputs[0][1] != want:
                found = ", ".join(f"{pin} on {net}" for pin, net in outputs) or "no output net"
                self.problems["ties"].append(f"{tie} must drive the net {tie}_net, found {found}")
                continue
            self.tie_net[cluster] = want
            strangers = [f"{load}/{pin}" for load, pin in connectivity.loads.get(want, [])
                         if load not in self.members[cluster]]
            if strangers:
                self.problems["ties"].append(f"the net {tie} also reaches {len(strangers)} pins outside the cluster,"
                                             f" first {strangers[:3]}")

        # inputs on the tie net, outputs open, clock pins apart
        # A used spare is exempt from these, but one that would pass them all was never rewired.
        for cluster, members in sorted(self.members.items()):
            tie_net = self.tie_net.get(cluster)
            for name in members:
                instance = netlist.instances[name]
                pins = layout.directions[instance.master]
                clock_pins = layout.clock_pins.get(instance.master, set())
                found = collections.defaultdict(list)
                clocked = []
                dangling = []
                for pin, direction in sorted(pins.items()):
                    bits = instance.pins.get(pin) or []
                    net = netlist.net(bits[0]) if len(bits) == 1 else None
                    if direction == "OUTPUT":
                        if net is None:
                            continue
                        loads = connectivity.loads.get(net, [])
                        if loads:
                            targets = ", ".join(f"{load}/{load_pin}" if load != "port" else f"port {load_pin}"
                                                for load, load_pin in loads[:3])
                            found["outputs"].append(f"{name}/{pin} drives {net} ({targets})")
                        else:
                            dangling.append(f"{name}/{pin} on {net}")
                    elif net is None:
                        found["inputs"].append(f"{name}/{pin} is not connected")
                    elif pin in clock_pins:
                        if net != tie_net:
                            clocks_of = sorted(domains.clock_nets.get(net, ()))
                            clocked.append((name, pin, net, "/".join(clocks_of) if clocks_of else "no clock"))
                    elif net != tie_net:
                        found["inputs"].append(f"{name}/{pin} is on {net}, not on {cluster}_tie_net")
                if name in self.used:
                    if not found and not clocked:
                        self.idle.append(name)
                    for pin in held.get(name, ()):
                        bits = instance.pins.get(pin) or []
                        if pin not in pins or len(bits) != 1 or netlist.net(bits[0]) != tie_net:
                            self.problems["inputs"].append(f"{name}/{pin} is recorded as held at 0, but is not on "
                                                           f"{cluster}_tie_net")
                    continue
                for key, lines in found.items():
                    self.problems[key] += lines
                self.clocked += clocked
                self.dangling += dangling

    def centres(self, cluster, used=False):
        return [self.layout.centre(name) for name in self.members.get(cluster, []) if used or name not in self.used]

    def centre(self, cluster):
        boxes = [self.layout.box(name) for name in self.clusters[cluster]]
        return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)


class Nearest:
    """Nearest cluster to a point, by the Manhattan distance to the centre of its nearest spare cell."""

    def __init__(self, clusters):
        self.clusters = []
        for name, centres in clusters:
            if centres:
                xs = [x for x, _ in centres]
                ys = [y for _, y in centres]
                self.clusters.append((name, min(xs), min(ys), max(xs), max(ys), centres))

    def __call__(self, x, y):
        bounds = sorted((max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1), index)
                        for index, (_, x0, y0, x1, y1, _) in enumerate(self.clusters))
        best, found = math.inf, None
        for bound, index in bounds:
            if bound >= best:
                break
            for cx, cy in self.clusters[index][5]:
                distance = abs(cx - x) + abs(cy - y)
                if distance < best:
                    best, found = distance, self.clusters[index][0]
        return best, found


# leakage
def read_leakage(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != LEAKAGE_HEADER:
            raise InputError(f"{path}: header {header}, {LEAKAGE_HEADER} expected")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 4:
                    raise ValueError
                rows[fields[0]] = (fields[1], fields[2], float(fields[3]))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read {line.strip()[:80]!r}") from None
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


# report
class Report:
    def __init__(self):
        self.lines = []
        self.passed = 0
        self.failed = 0

    def add(self, text=""):
        self.lines.append(text)

    def table(self, header, rows, indent="  "):
        cells = [header] + [[str(value) for value in row] for row in rows]
        widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
        numeric = [bool(rows) and all(re.fullmatch(r"-?[\d.]+|-", row[index]) for row in cells[1:])
                   for index in range(len(header))]
        for number, row in enumerate(cells):
            self.add(indent + "  ".join(value.rjust(width) if numeric[index] else value.ljust(width)
                                        for index, (value, width) in enumerate(zip(row, widths))).rstrip())
            if number == 0:
                self.add(indent + "  ".join("-" * width for width in widths))

    def check(self, name, ok, detail):
        self.add(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def close(self, out):
        self.add(f"{self.passed} passed, {self.failed} failed")
        text = "\n".join(self.lines) + "\n"
        print(text, end="")
        if out:
            Path(out).parent.mkdir(parents=True, exist_ok=True)
            Path(out).write_text(text)
        return 1 if self.failed else 0


def extent(points):
    if not points:
        return ["-"] * 4
    return [f"{min(x for x, _ in points):.2f}", f"{max(x for x, _ in points):.2f}",
            f"{min(y for _, y in points):.2f}", f"{max(y for _, y in points):.2f}"]


def rectangle_overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def run(args, report):
    layout = Layout(args.def_file, args.netlist, args.lef)
    netlist = layout.netlist
    table = None
    if args.leakage:
        if not Path(args.leakage).is_file():
            raise InputError(f"{args.leakage} missing")
        table = read_leakage(args.leakage)
        foreign = [name for name in table if name not in netlist.instances]
        absent = [name for name, instance in netlist.instances.items()
                  if name not in table and not PHYSICAL_ONLY.match(instance.master)]
        if foreign or absent:
            raise InputError(f"{args.leakage} is not of this layout: {len(foreign)} rows name no instance of the"
                             f" netlist (first {foreign[:2]}), {len(absent)} cells have no row (first {absent[:2]})")
    clocks = args.clock

    # instances by role
    spares, physical, macros, function = [], [], [], []
    for name, instance in netlist.instances.items():
        if name.startswith(SPARE_PREFIX):
            spares.append(name)
        elif PHYSICAL_ONLY.match(instance.master):
            physical.append(name)
        elif instance.master in layout.blocks:
            macros.append(name)
        else:
            function.append(name)
    physical += [name for name, (master, *_) in layout.components.items()
                 if name not in netlist.instances]

    # Spares that a metal-only change put to use join the function cells. A tie cell holds its cluster's
    # unused spares, so it cannot be one of them.
    used = read_used(args.used) if args.used else {}
    spare_names = set(spares)
    used_spares = sorted(name for name in used if name in spare_names and not name.endswith("_tie"))
    unused_spares = [name for name in spares if name not in used_spares]
    function += used_spares

    function_set, macro_set = set(function), set(macros)
    domains = Domains(layout, clocks, function_set, macro_set)
    units = domains.units(function)
    held = {name: [] if used[name][3] == "-" else used[name][3].split(",") for name in used_spares}
    spare_set = Spares(layout, clocks, spares, domains, used_spares, held)

    report.add(f"# Spare cells of {netlist.name}")
    report.add(f"# Generated by scripts/spares.py from {args.def_file} and {args.netlist}")
    report.add()

    # domains of the function cells
    report.add("Function cells by clock domain")
    groups = collections.defaultdict(collections.Counter)
    for name in function:
        key = "+".join(sorted(domains.of[name])) if ANY not in domains.of[name] else "none"
        groups[key][domains.rule[name]] += 1
    rules = ["register", "clock tree", "forward", "backward", "unbound"]
    order = sorted(groups, key=lambda key: (key == "none", "+" in key, key))
    report.table(["domains", "cells", *rules], [[key, sum(groups[key].values()), *[groups[key][rule] for rule in rules]]
                                                for key in order])
    constants = [name for name in function if CONSTANT.match(netlist.instances[name].master)]
    constant_rules = collections.Counter(domains.rule[name] for name in constants)
    report.add()
    report.add("  Registers and clock gates take the clocks that reach their clock pins, and the clock tree the clocks")
    report.add("  that pass through it. Any other cell takes the clocks of the registers, clock gates and SRAM macros")
    report.add("  that it reaches through logic (forward), else of those that drive it (backward). Tie cells follow")
    report.add("  the same rule. A cell that neither reaches nor is reached by any register is unbound and must lie")
    report.add("  within reach of a cluster of any domain.")
    report.add(f"  tie cells: {len(constants)}, "
               + ", ".join(f"{rule} {count}" for rule, count in sorted(constant_rules.items())))
    unbound = [name for name in function if domains.rule[name] == "unbound"]
    loadless = [name for name in unbound
                if not any(layout.connectivity.loads.get(net) for _, net in layout.outputs[name])]
    report.add(f"  unbound cells: {len(unbound)}, of which {len(loadless)} drive no pin at all")
    report.add(f"  clock tree cells other than buffers, inverters and clock gates: {len(domains.through_logic)}")
    if domains.unclocked:
        report.add(f"  clocked cells that no clock reaches (unbound): {len(domains.unclocked)},"
                   f" first {domains.unclocked[:3]}")
    report.add()

    # extent of each domain
    report.add("Extent of each domain (cell centres, um)")
    rows = []
    for clock in clocks:
        every = [layout.centre(name) for name in function if clock in domains.of[name]]
        alone = [layout.centre(name) for name in function if domains.of[name] == {clock}]
        rows.append([clock, "all", len(every), *extent(every)])
        rows.append([clock, "only", len(alone), *extent(alone)])
    report.table(["domain", "cells", "count", "x min", "x max", "y min", "y max"], rows)
    report.add()

    # SRAM macros
    report.add("SRAM macros, left out of the check because a spare cell cannot stand in for them")
    report.table(["macro", "master", "domain", "x", "y"],
                 [[name, netlist.instances[name].master, "+".join(sorted(domains.macros.get(name, ()))) or "none",
                   f"{layout.centre(name)[0]:.2f}", f"{layout.centre(name)[1]:.2f}"] for name in sorted(macros)])
    report.add()

    # spares by master
    report.add("Spare cells by master")
    by_master = collections.Counter(netlist.instances[name].master for name in spares)
    used_by_master = collections.Counter(netlist.instances[name].master for name in used_spares)
    spare_area = sum(layout.area(name) for name in unused_spares)
    used_area = sum(layout.area(name) for name in used_spares)

    def master_area(master, count):
        return f"{count * layout.sizes[master][0] * layout.sizes[master][1]:.3f}"

    if args.used:
        report.table(["master", "cells", "area um2", "used", "used area um2"],
                     [[master, count, master_area(master, count), used_by_master[master],
                       master_area(master, used_by_master[master])] for master, count in sorted(by_master.items())]
                     + [["total", len(spares), f"{spare_area + used_area:.3f}", len(used_spares), f"{used_area:.3f}"]])
    else:
        report.table(["master", "cells", "area um2"],
                     [[master, count, master_area(master, count)] for master, count in sorted(by_master.items())]
                     + [["total", len(spares), f"{spare_area:.3f}"]])
    report.add()

    # the used-spare record against the layout
    if args.used:
        record = []
        for name, (cluster, master, _, _) in sorted(used.items()):
            if name not in spare_set.cluster_of:
                record.append(f"{name} is no spare cell of the layout")
            elif name.endswith("_tie"):
                record.append(f"{name} is the tie cell of {spare_set.cluster_of[name]}")
            elif cluster != spare_set.cluster_of[name]:
                record.append(f"{name} is recorded in {cluster}, but belongs to {spare_set.cluster_of[name]}")
            elif master != netlist.instances[name].master:
                record.append(f"{name} is recorded as a {master}, but is a {netlist.instances[name].master}")
        record += [f"{name} is recorded as used, but its inputs are still on {spare_set.cluster_of[name]}_tie_net"
                   f" and its outputs open" for name in spare_set.idle]
        report.add(f"Used spares, from {args.used}")
        report.table(["instance", "cluster", "master", "function", "held at 0"],
                     [[name, *used[name]] for name in used_spares])
        by_cluster = collections.Counter(spare_set.cluster_of[name] for name in used_spares)
        report.add(f"  {len(used_spares)} of {len(spares)} spare cells used")
        report.add("  by master: " + (", ".join(f"{master} {count}" for master, count in sorted(used_by_master.items()))
                                      or "none"))
        report.add("  by cluster: " + (", ".join(f"{cluster} {count}" for cluster, count in sorted(by_cluster.items()))
                                       or "none"))
        report.add("  The used spares count as function cells below, and the reach is measured to the unused ones.")
        report.add(f"  record rows wrong: {len(record)}")
        for line in record[:args.list]:
            report.add(f"    {line}")
        report.add()

    # nearest cluster of each domain for each function cell
    def nearest(used):
        finders = {clock: Nearest([(cluster, spare_set.centres(cluster, used)) for cluster in sorted(spare_set.clusters)
                                   if spare_set.domain[cluster] == clock]) for clock in clocks}
        finders[ANY] = Nearest([(cluster, spare_set.centres(cluster, used)) for cluster in sorted(spare_set.clusters)])
        return finders

    finders = nearest(False)
    served = collections.defaultdict(collections.Counter)
    worst = {}
    over = collections.defaultdict(list)
    checked = collections.Counter()
    for name in sorted(function):
        x, y = layout.centre(name)
        for clock in sorted(domains.of[name]):
            if not finders[clock].clusters:
                continue
            distance, cluster = finders[clock](x, y)
            checked[clock] += 1
            served[cluster][units[name]] += 1
            if clock not in worst or distance > worst[clock][0]:
                worst[clock] = (distance, name, cluster)
            if distance > args.reach + 1e-9:
                over[clock].append((distance, name, cluster, x, y))

    # clusters
    report.add("Clusters")
    rows = []
    for cluster in sorted(spare_set.clusters, key=lambda item: (spare_set.domain[item], item)):
        x, y = spare_set.centre(cluster)
        total = sum(served[cluster].values())
        region = ", ".join(f"{unit} {100.0 * count / total:.0f}%" for unit, count in served[cluster].most_common(2)) \
            if total else "none"
        area = sum(layout.area(name) for name in spare_set.clusters[cluster])
        rows.append([cluster, spare_set.domain[cluster], len(spare_set.clusters[cluster]), f"{area:.3f}",
                     f"{x:.2f}", f"{y:.2f}", total, region])
    report.table(["cluster", "domain", "cells", "area um2", "x", "y", "serves", "region"], rows)
    report.add()

    # distances
    report.add("Distance to the nearest cluster of each domain"
               f" (Manhattan, cell centre to spare cell centre, reach {args.reach} um)")
    rows = []
    for clock in [*clocks, ANY]:
        if clock in worst:
            distance, name, cluster = worst[clock]
            rows.append([clock if clock != ANY else "unbound", checked[clock], f"{distance:.2f}", cluster, name,
                         len(over[clock])])
    report.table(["domain", "cells", "largest um", "cluster", "cell", "over"], rows)
    beyond = sorted((item + (clock,) for clock in over for item in over[clock]), reverse=True)
    if beyond:
        report.add()
        report.add(f"  Cells beyond reach ({len(beyond)}, the farthest {min(len(beyond), args.list)} listed)")
        report.table(["cell", "domain", "x", "y", "nearest", "um"],
                     [[name, clock if clock != ANY else "unbound", f"{x:.2f}", f"{y:.2f}", cluster, f"{distance:.2f}"]
                      for distance, name, cluster, x, y, clock in beyond[:args.list]], indent="    ")
        by_unit = collections.Counter(units[item[1]] for item in beyond)
        report.add("    by unit: " + ", ".join(f"{unit} {count}" for unit, count in by_unit.most_common()))

    # cells beyond reach only because spares are used
    if args.used and beyond:
        with_used = nearest(True)
        lost = []
        for distance, name, cluster, x, y, clock in beyond:
            previous, _ = with_used[clock](x, y)
            if previous <= args.reach + 1e-9:
                lost.append([name, clock if clock != ANY else "unbound", cluster, f"{distance:.2f}", f"{previous:.2f}"])
        report.add()
        report.add(f"  Cells beyond reach only since spares are used ({len(lost)})")
        if lost:
            report.table(["cell", "domain", "nearest", "um", "with used um"], lost, indent="    ")
    report.add()

    # area
    function_area = sum(layout.area(name) for name in function)
    share = 100.0 * spare_area / function_area if function_area else math.inf
    report.add("Area")
    label = "unused spare cells" if args.used else "spare cells"
    report.add(f"  {label} {spare_area:.3f} um2, function cells {function_area:.3f} um2, share {share:.3f}%"
               f" (bound {args.max_share}%)")
    if args.used:
        report.add(f"  used spares {len(used_spares)} cells, {used_area:.3f} um2, counted with the function cells")
    report.add()

    # leakage
    if table is not None:
        spare_leakage = sum(table[name][2] for name in unused_spares)
        used_leakage = sum(table[name][2] for name in used_spares)
        function_leakage = sum(table[name][2] for name in function)
        macro_leakage = sum(table[name][2] for name in macros)

        def share_of_function(watts):
            return f"{100.0 * watts / function_leakage:.2f}" if function_leakage else "-"

        rows = [["function cells", len(function), f"{function_leakage * 1e6:.3f}", "100.0"]]
        if args.used:
            rows += [["  of which used spares", len(used_spares), f"{used_leakage * 1e6:.3f}",
                      share_of_function(used_leakage)],
                     ["unused spare cells", len(unused_spares), f"{spare_leakage * 1e6:.3f}",
                      share_of_function(spare_leakage)]]
        else:
            rows.append(["spare cells", len(spares), f"{spare_leakage * 1e6:.3f}", share_of_function(spare_leakage)])
        rows.append(["SRAM macros", len(macros), f"{macro_leakage * 1e6:.3f}", "-"])
        report.add("Leakage at SS")
        report.table(["part", "cells", "uW", "share of function %"], rows)
        by_vt = collections.Counter()
        for name in unused_spares:
            by_vt[table[name][1]] += table[name][2]
        split = ", ".join(f"{vt} {watts * 1e6:.3f} uW" for vt, watts in sorted(by_vt.items()))
        report.add(f"  {'unused ' if args.used else ''}spare cells by threshold: {split or 'none'}")
        report.add()

    # ties, open outputs and clocks
    report.add("Tie nets and open outputs")
    for key, label in [("names", "names"), ("clusters", "clusters"), ("masters", "masters"), ("ties", "tie nets"),
                       ("inputs", "inputs off the tie net"), ("outputs", "outputs that drive a load")]:
        found = spare_set.problems[key]
        report.add(f"  {label}: {len(found)}")
        for line in found[:args.list]:
            report.add(f"    {line}")
    report.add(f"  outputs on a net without loads (taken as open): {len(spare_set.dangling)}")
    report.add()
    report.add("Clock pins of the spare flops and clock gates")
    flops = [name for name in unused_spares if netlist.instances[name].master in layout.clocked]
    report.add(f"  spare flops and clock gates: {len(flops)}, clocked (clock pin not on the tie net):"
               f" {len(spare_set.clocked)}")
    for name, pin, net, clock in spare_set.clocked[:args.list]:
        report.add(f"    {name}/{pin} on {net} ({clock})")
    report.add()

    # The leaf that a fix joins a spare flop to: the nearest register of the cluster's domain on the
    # ungated tree, with the cell that drives its leaf net.
    report.add(f"Nearest ungated leaf of each cluster's domain (a register on it, Manhattan from the cluster's centre)")
    leaf_rows = []
    farthest_leaf = (0.0, None)
    free = collections.defaultdict(list)
    for name, found in domains.registers.items():
        if name not in domains.gated:
            for clock in found:
                free[clock].append(name)
    for cluster in sorted(spare_set.clusters):
        clock = spare_set.domain[cluster]
        cx, cy = spare_set.centre(cluster)
        best = None
        for name in free.get(clock, []):
            x, y = layout.centre(name)
            distance = abs(x - cx) + abs(y - cy)
            if best is None or distance < best[0]:
                best = (distance, name)
        if best is None:
            leaf_rows.append([cluster, clock, "-", "-", "-", "-"])
            farthest_leaf = (math.inf, cluster)
            continue
        net = domains.leaf_net[best[1]]
        driver = layout.connectivity.driver.get(net)
        driver_master = netlist.instances[driver[0]].master if driver and driver[0] != "port" else "port"
        leaf_rows.append([cluster, clock, f"{best[0]:.1f}", best[1], net, driver_master])
        if best[0] > farthest_leaf[0]:
            farthest_leaf = (best[0], cluster)
    report.table(["cluster", "domain", "um", "register", "leaf net", "leaf driver"], leaf_rows)
    if farthest_leaf[1] is not None:
        report.add(f"  farthest: {farthest_leaf[1]}, {farthest_leaf[0]:.1f} um")
    report.add()

    # utilization
    units_per_um = layout.units
    core = 0.0
    row_boxes = []
    for name, site, x, y, orientation, columns, count, step_x, step_y in layout.rows:
        width, height = layout.sites[site]
        x0, y0 = x / units_per_um, y / units_per_um
        box = (x0, y0, x0 + (columns - 1) * step_x / units_per_um + width,
               y0 + (count - 1) * step_y / units_per_um + height)
        row_boxes.append(box)
        core += (box[2] - box[0]) * (box[3] - box[1])
    macro_boxes = [layout.box(name) for name in macros]
    under_macros = sum(rectangle_overlap(row, macro) for row in row_boxes for macro in macro_boxes)
    placeable = core - under_macros
    taps = [name for name in physical if TAP.match(layout.components[name][0])]
    tap_area = sum(layout.area(name) for name in taps)
    report.add("Utilization of the rows less the macros")
    report.add(f"  rows {core:.1f} um2, under macros {under_macros:.1f} um2, placeable {placeable:.1f} um2")
    report.add(f"  function cells {function_area:.1f} um2, tap cells {tap_area:.1f} um2,"
               f" spare cells {spare_area:.1f} um2")
    report.add(f"  without spares {100.0 * (function_area + tap_area) / placeable:.2f}%,"
               f" with spares {100.0 * (function_area + tap_area + spare_area) / placeable:.2f}%")
    if args.core_margin is not None:
        x0, y0, x1, y1 = layout.die
        margin_core = (x1 - x0 - 2 * args.core_margin) * (y1 - y0 - 2 * args.core_margin)
        macro_area = sum(layout.area(name) for name in macros)
        cells = function_area + tap_area
        report.add(f"  as the floorplan check counts it (cells and macros over the die less {args.core_margin} um):"
                   f" without spares {100.0 * (cells + macro_area) / margin_core:.2f}%,"
                   f" with spares {100.0 * (cells + spare_area + macro_area) / margin_core:.2f}%")
    report.add()

    # verdicts
    report.check("spares/present", bool(spares), f"{len(spares)} spare cells in {len(spare_set.clusters)} clusters")
    for key in ["names", "clusters", "masters", "ties", "inputs", "outputs"]:
        found = spare_set.problems[key]
        report.check(f"spares/{key}", not found, "none wrong" if not found else f"{len(found)} wrong, first {found[0]}")
    report.check("spares/clocks", not spare_set.clocked,
                 "every spare flop's clock pin on its tie net" if not spare_set.clocked else
                 f"{len(spare_set.clocked)} clocked, first {spare_set.clocked[0][0]} on {spare_set.clocked[0][2]}")
    if args.used:
        report.check("spares/used", not record,
                     f"{len(used_spares)} used spare cells recorded, each rewired" if not record
                     else f"{len(record)} wrong, first {record[0]}")
    for clock in clocks:
        cells = sum(1 for name in function if clock in domains.of[name])
        clusters = sum(1 for cluster in spare_set.clusters if spare_set.domain[cluster] == clock)
        if cells and not finders[clock].clusters:
            report.check(f"reach/{clock}", False, f"{cells} cells and no cluster with spare cells of {clock}")
            continue
        if not cells:
            report.check(f"reach/{clock}", True, f"no function cells, {clusters} clusters")
            continue
        distance, name, cluster = worst[clock]
        report.check(f"reach/{clock}", not over[clock],
                     f"{cells} cells, largest {distance:.2f} um ({name} to {cluster}),"
                     f" {len(over[clock])} over {args.reach} um")
    if unbound:
        if not finders[ANY].clusters:
            report.check("reach/unbound", False, f"{len(unbound)} cells and no cluster")
        else:
            distance, name, cluster = worst[ANY]
            report.check("reach/unbound", not over[ANY], f"{len(unbound)} cells, largest {distance:.2f} um ({name} to"
                         f" {cluster}), {len(over[ANY])} over {args.reach} um")
    report.check("area/share", share <= args.max_share,
                 f"{share:.3f}% of the function cells' area, bound {args.max_share}%")

    # Each planned spare is still there, of its master and in its place: repair neither sized, moved nor
    # removed it, and nothing else took its name.
    if args.sites:
        planned = read_sites(args.sites)
        changed = []
        for name, (master, x, y) in planned.items():
            if name not in layout.components:
                changed.append(f"{name} removed")
                continue
            final_master, final_x, final_y, _ = layout.components[name]
            if final_master != master:
                changed.append(f"{name} is a {final_master}, planned {master}")
            elif abs(final_x / layout.units - x) > 1e-3 or abs(final_y / layout.units - y) > 1e-3:
                changed.append(f"{name} at ({final_x / layout.units:.3f}, {final_y / layout.units:.3f}),"
                               f" planned ({x:.3f}, {y:.3f})")
        added = sorted(set(spares) - set(planned))
        changed += [f"{name} not planned" for name in added]
        report.check("spares/kept", not changed,
                     f"{len(planned)} planned spare cells in place" if not changed
                     else f"{len(changed)} changed, first {changed[0]}")


def read_sites(path):
    """{instance: (master, x, y)} of the planned spares, from scripts/spare_sites.py's table."""
    planned = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise InputError(f"{path} line {number}: {len(fields)} fields, not 7")
        try:
            planned[fields[2]] = (fields[3], float(fields[4]), float(fields[5]))
        except ValueError:
            raise InputError(f"{path} line {number}: unparsed place {fields[4]} {fields[5]}") from None
    if not planned:
        raise InputError(f"{path} lists no spare cell")
    return planned


def read_used(path):
    """{instance: (cluster, master, function, held)} of the used spares, from the metal-only change's record,
    held naming the input pins that stay at 0 on the tie net (or '-')."""
    if not Path(path).is_file():
        raise InputError(f"{path} missing")
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# Generated by"):
        raise InputError(f"{path}: the first line must read '# Generated by ...'")
    if len(lines) < 2 or lines[1].split("\t") != USED_HEADER:
        raise InputError(f"{path}: the second line must be the header {' '.join(USED_HEADER)}, tab-separated")
    used = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != 5 or not all(field.strip() for field in fields):
            raise InputError(f"{path} line {number}: {len(fields)} fields, 5 expected and none empty")
        if fields[0] in used:
            raise InputError(f"{path} line {number}: {fields[0]} recorded twice")
        used[fields[0]] = (fields[1], fields[2], fields[3], fields[4])
    if not used:
        raise InputError(f"{path} records no used spare")
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--clock", nargs="+", default=["clk", "pclk"], help="clock ports, one domain each")
    parser.add_argument("--reach", type=float, default=30.0, help="largest distance to a cluster of each domain, um")
    parser.add_argument("--max-share", type=float, default=2.0, help="spare area bound, percent of the function cells")
    parser.add_argument("--leakage", help="per-instance leakage table of scripts/leakage.tcl")
    parser.add_argument("--core-margin", type=float, help="CORE_MARGIN, for the floorplan check's utilization")
    parser.add_argument("--list", type=int, default=20, help="how many cells or pins to list for each finding")
    parser.add_argument("--sites", help="planned spares, scripts/spare_sites.py's table, to compare with the layout")
    parser.add_argument("--used", help="record of the spares that a metal-only change put to use")
    parser.add_argument("--out")
    args = parser.parse_args()

    report = Report()
    try:
        run(args, report)
    except (InputError, NetlistError, OSError, UnicodeDecodeError) as error:
        report = Report()
        report.add("# Generated by scripts/spares.py")
        report.check("inputs", False, str(error))
    return report.close(args.out)


if __name__ == "__main__":
    sys.exit(main())
