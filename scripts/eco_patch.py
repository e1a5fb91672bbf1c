#!/usr/bin/env python3
"""Functional patch of a routed netlist from the resynthesized RTL.

No tool computes a functional patch, so this script finds one. Both netlists are simulated with the same
random words on their inputs, register outputs and macro outputs, which pair by name. A register or clock
gate of the new netlist that the start lacks is new; one whose data pin sees another function than in the
start, or reads other registers and ports, is changed. Each new or changed data pin gets the new netlist's
fan-in cone, copied gate by gate until a net of the same function, or of its complement, over the same
registers and ports exists in the start, which the patch then reuses. The patch is written as Tcl for the
layout's database; the layout stage places it, clocks the new registers from their neighbours and removes
the gates that no longer drive anything.

A reused net is a match under random words and the same support, not a proof: a function that parts from
another only in a rare case (a wide decode behind a reset, say) can still pass, so the equivalence run
after the layout is the proof.
"""

import argparse
import gzip
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError, def_components, lef_directions  # noqa: E402

# Each word holds 4,096 draws with each input at 1 half the time, 2,048 at 1 a sixteenth of the time and 2,048
# at 1 fifteen sixteenths of the time, then all inputs at 0 and all at 1, so that functions that part only
# where most inputs agree (wide decodes, counters at zero) are told apart too.
WORD_BITS = 8194
MASK = (1 << WORD_BITS) - 1
# a match must see each value this many times, so that rare functions such as wide decodes are copied
# instead of paired by chance
MIN_ONES = 64
WIDE_NET = 32
HELD_PORTS = {"scan_en": 0, "scan_mode": 0}


# library functions
def group_end(text, start):
    """Index just past the brace that closes the group whose body begins at start."""
    depth = 1
    position = start
    while depth and position < len(text):
        character = text[position]
        depth += character == "{"
        depth -= character == "}"
        position += 1
    return position


def read_liberty(paths):
    """{cell: {"outputs": {pin: function}, "sequential": bool}} from Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            body = text[match.end():group_end(text, match.end())]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():group_end(body, pin.end())]
                chunk = re.sub(r"\{[^{}]*\}", "", re.sub(r"\{[^{}]*\}", "", chunk))
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            cells[match.group(1)] = {"outputs": outputs, "sequential": sequential}
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", expression))
    expression = re.sub(r"(\w+)'", r"(~\1)", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK", "ZERO"})
    code = compile(expression, "<function>", "eval")
    return names, code


# simulation
def draws(name, bits):
    digest = b""
    counter = 0
    while len(digest) * 8 < bits:
        digest += hashlib.sha256(f"{name}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:bits // 8], "little")


def word(name):
    even = draws(name, 4096)
    parts = [draws(f"{name}/{index}", 2048) for index in range(8)]
    rare = parts[0] & parts[1] & parts[2] & parts[3]
    common = parts[4] | parts[5] | parts[6] | parts[7]
    return even | rare << 4096 | common << 6144 | 1 << 8193


# boundary variables (ports, register and macro outputs) by name, shared by both netlists
BOUNDARY = {}


def boundary_bit(name):
    return 1 << BOUNDARY.setdefault(name, len(BOUNDARY))


class Model:
    """Nets, drivers and loads of one netlist, and each net's simulated word."""

    def __init__(self, netlist, library, directions, physical):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        for name, direction in netlist.ports.items():
            for bit in netlist.bits_of(name):
                net = netlist.net(bit)
                if direction == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        self.sequential = set()
        for instance in netlist.instances.values():
            if physical.match(instance.master):
                continue
            cell = library.get(instance.master)
            pins = directions.get(instance.master)
            if pins is None:
                raise NetlistError(f"no LEF for {instance.master}")
            if cell is None or cell["sequential"] or not cell["outputs"]:
                self.sequential.add(instance.name)
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                net = netlist.net(bits[0])
                if pins.get(pin) == "OUTPUT":
                    self.driver[net] = (instance.name, pin)
                elif pins.get(pin) == "INPUT":
                    self.loads.setdefault(net, []).append((instance.name, pin))
        self.library = library
        self.words = {}
        self.supports = {}
        self.compiled = {}

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance].pins.get(pin)
        return self.netlist.net(bits[0]) if bits else None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.words[current] = MASK if current.endswith("1") else 0
                self.supports[current] = 0
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.words[current] = 0
                self.supports[current] = 0
                stack.pop()
                continue
            instance, pin = source
            if instance == "port":
                base = pin.split("[")[0]
                if base in HELD_PORTS:
                    self.words[current] = MASK if HELD_PORTS[base] else 0
                    self.supports[current] = 0
                else:
                    self.words[current] = word(f"port {pin}")
                    self.supports[current] = boundary_bit(f"port {pin}")
                stack.pop()
                continue
            if instance in self.sequential:
                self.words[current] = word(f"{instance}/{pin}")
                self.supports[current] = boundary_bit(f"{instance}/{pin}")
                stack.pop()
                continue
            cell = self.netlist.instances[instance]
            key = (cell.master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.library[cell.master]["outputs"][pin])
            names, code = self.compiled[key]
            inputs = [self.pin_net(instance, name) for name in names]
            missing = [item for item in inputs if item is not None and item not in self.words]
            if missing:
                stack.extend(missing)
                continue
            scope = {"MASK": MASK, "ZERO": 0}
            support = 0
            for name, item in zip(names, inputs):
                scope[name] = self.words[item] if item is not None else 0
                support |= self.supports[item] if item is not None else 0
            self.words[current] = eval(code, {}, scope) & MASK
            self.supports[current] = support
            stack.pop()
        return self.words[net]


# nets of the start whose wires enter the abstract's edge band
# The abstract keeps the real wiring in a band along the die's edges, so that the SoC's router sees the
# pins' surroundings. A net routed again there would change the abstract, so the patch leaves such nets be.
def band_nets(path, band):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x1, y1, x2, y2 = (int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    width = band * units
    inner = (x1 + width, y1 + width, x2 - width, y2 - width)
    section = text[text.index("\nNETS "):text.index("END NETS")]
    names = set()
    for entry in section.split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        for xa, ya, xb, yb in re.findall(r"\( (-?\d+) (-?\d+)(?: \d+)? \)(?: \( (\*|-?\d+) (\*|-?\d+)(?: \d+)? \))?", entry):
            points = [(int(xa), int(ya))]
            if xb:
                points.append((int(xa) if xb == "*" else int(xb), int(ya) if yb == "*" else int(yb)))
            if any(not (inner[0] < x < inner[2] and inner[1] < y < inner[3]) for x, y in points):
                names.add(name)
                break
    return names


# names in the layout's database: escaped names keep their brackets behind a backslash
def db_name(netlist, bit):
    base, _, rest = bit.partition("[")
    if rest and netlist.widths.get(base) is not None:
        return bit
    return bit.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scan-swap", required=True, help="PLAIN:SCAN pairs of the scan stage")
    parser.add_argument("--physical", default=r"^(TAPCELL|FILLER|DECAP)")
    parser.add_argument("--start-def", required=True, help="routed DEF of the start layout")
    parser.add_argument("--band", type=float, required=True,
                        help="width of the abstract's edge band (um): nets with wires in it are not touched")
    parser.add_argument("--tcl", required=True, help="patch written for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    directions = lef_directions(args.lef)
    physical = re.compile(args.physical)
    swap = dict(pair.split(":") for pair in args.scan_swap.split())
    new = Model(Netlist(args.new), library, directions, physical)
    start = Model(Netlist(args.start), library, directions, physical)

    # start nets by word, for reuse; clock and scan nets and nets in the abstract's band are left out
    band = band_nets(args.start_def, args.band)
    left_out = {net for net in start.driver if db_name(start.netlist, net) in band}
    for name, instance in start.netlist.instances.items():
        for pin in ("CLK", "GCLK", "SE", "SI"):
            if instance.pins.get(pin):
                left_out.add(start.netlist.net(instance.pins[pin][0]))
    # All start nets of one function are kept. A net of more than WIDE_NET loads, such as the root of the
    # core reset's tree, is taken only if no narrower copy exists, since a new load means routing it
    # again; among narrow copies the one driven nearest the patch's anchor is taken.
    by_word = {}
    for net, source in start.driver.items():
        if net in left_out:
            continue
        value = start.value(net)
        ones = bin(value).count("1")
        if ones < MIN_ONES or WORD_BITS - ones < MIN_ONES:
            continue
        by_word.setdefault((value, start.supports[net]), []).append(net)
    places = {name: (x, y) for name, (_, x, y, _) in def_components(args.start_def)[0].items()}

    def driver_place(net):
        source = start.driver.get(net)
        return places.get(db_name(start.netlist, source[0])) if source and source[0] != "port" else None

    anchor = [None]

    def choose(key):
        candidates = by_word[key]
        narrow = [net for net in candidates if len(start.loads.get(net, [])) <= WIDE_NET]
        if not narrow:
            return min(candidates, key=lambda net: len(start.loads.get(net, [])))
        if anchor[0] is None:
            return min(narrow, key=lambda net: (len(start.loads.get(net, [])), net))

        def distance(net):
            place = driver_place(net)
            if place is None:
                return float("inf")
            return abs(place[0] - anchor[0][0]) + abs(place[1] - anchor[0][1])
        return min(narrow, key=lambda net: (distance(net), net))

    # registers, clock gates and macros: new, or with a changed data pin
    report = []
    targets = []
    new_instances = []
    for name in sorted(new.sequential):
        instance = new.netlist.instances[name]
        pins = directions[instance.master]
        data_pins = [pin for pin, direction in pins.items()
                     if direction == "INPUT" and pin not in ("CLK", "SE") and instance.pins.get(pin)]
        if name not in start.netlist.instances:
            new_instances.append(name)
            report.append(f"new      {name} ({instance.master})")
            for pin in data_pins:
                targets.append((name, pin))
            continue
        for pin in data_pins:
            before = start.pin_net(name, pin)
            after = new.pin_net(name, pin)
            # A pin whose cone reads other registers or ports than before has changed, even where the words
            # agree: a new register behind a rare decode can leave them equal.
            if before is None or start.value(before) != new.value(after) \
                    or start.supports[before] != new.supports[after]:
                targets.append((name, pin))
                report.append(f"changed  {name} pin {pin}")
    # A register of the start that the new netlist lacks would need its own removal step.
    for name in sorted(start.sequential - set(new.sequential)):
        if re.search(r"\$_|u_icg$", name):
            raise NetlistError(f"{name} is in the start netlist but not in the new one")

    # cone copy
    created = {}
    nets = {}
    edits = []
    counter = [0]

    def new_net_name(net):
        counter[0] += 1
        return f"eco_net_{counter[0]}"

    def map_net(net):
        if net in nets:
            return nets[net]
        if net.startswith("1'b"):
            nets[net] = ("const", net[-1])
            return nets[net]
        source = new.driver.get(net)
        value = new.value(net)
        key = (value, new.supports[net])
        fixed = None
        if source and source[0] == "port":
            fixed = start.netlist.net(source[1])
        elif source and source[0] in new.sequential:
            owner, pin = source
            if owner not in start.netlist.instances:
                nets[net] = ("new", new_net_name(net))
                return nets[net]
            fixed = start.pin_net(owner, pin)
            if fixed is None:
                raise NetlistError(f"{owner} pin {pin} is unconnected in the start")
        if fixed is not None:
            # A port or register output in the band is reached through a copy of it elsewhere, if any.
            if db_name(start.netlist, fixed) not in band:
                nets[net] = ("start", db_name(start.netlist, fixed))
                return nets[net]
            if key in by_word:
                nets[net] = ("start", db_name(start.netlist, choose(key)))
                return nets[net]
            report.append(f"band     {db_name(start.netlist, fixed)} gains a load: no copy of it lies outside the band")
            nets[net] = ("start", db_name(start.netlist, fixed))
            return nets[net]
        ones = bin(value).count("1")
        if MIN_ONES <= ones <= WORD_BITS - MIN_ONES:
            if key in by_word:
                nets[net] = ("start", db_name(start.netlist, choose(key)))
                return nets[net]
            inverse = (~value & MASK, key[1])
            if inverse in by_word:
                name = new_net_name(net)
                counter[0] += 1
                cell = f"eco_inv_{counter[0]}"
                created[cell] = "INVx1_ASAP7_75t_L"
                edits.append(("pin", cell, "A", ("start", db_name(start.netlist, choose(inverse)))))
                edits.append(("pin", cell, "Y", ("new", name)))
                nets[net] = ("new", name)
                return nets[net]
        if source is None:
            raise NetlistError(f"net {net} of the new netlist has no driver")
        owner, pin = source
        name = new_net_name(net)
        nets[net] = ("new", name)
        cell = f"eco_{owner}"
        if cell not in created:
            instance = new.netlist.instances[owner]
            created[cell] = instance.master
            for input_pin, direction in directions[instance.master].items():
                bits = instance.pins.get(input_pin)
                if direction == "INPUT" and bits:
                    edits.append(("pin", cell, input_pin, map_net(new.netlist.net(bits[0]))))
        edits.append(("pin", cell, pin, nets[net]))
        return nets[net]

    # The anchor of a changed register is its own place; a new one's is the middle of its module's cells.
    def module_middle(name):
        prefix = db_name(new.netlist, name).rsplit(".", 1)[0] + "."
        points = [place for cell, place in places.items() if cell.startswith(prefix)]
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    for name, pin in targets:
        anchor[0] = places.get(db_name(start.netlist, name)) if name not in new_instances else module_middle(name)
        net = new.pin_net(name, pin)
        mapped = map_net(net)
        if name in new_instances:
            edits.append(("pin", db_name(new.netlist, name), pin, mapped))
        else:
            edits.append(("reconnect", db_name(start.netlist, name), pin, mapped))

    # outputs of new registers and gates
    for name in new_instances:
        instance = new.netlist.instances[name]
        for pin, direction in directions[instance.master].items():
            bits = instance.pins.get(pin)
            if not bits or direction != "OUTPUT":
                continue
            net = new.netlist.net(bits[0])
            if net not in nets and new.loads.get(net):
                nets[net] = ("new", new_net_name(net))
            if net in nets:
                edits.append(("pin", db_name(new.netlist, name), pin, nets[net]))

    # clocks and scan
    # A new register on an existing clock or gate takes the clock net of the nearest start register on the
    # same source; one behind a new gate takes that gate's output, through a leaf buffer that the layout
    # stage adds. A new gate takes the clock and scan enable nets of the nearest start gate on its source.
    # Each new flop joins a scan chain just ahead of the nearest start flop on the same root clock.
    def sinks_of(clock, gates):
        return [load for load, load_pin in new.loads.get(clock, [])
                if load_pin == "CLK" and load in start.netlist.instances
                and new.netlist.instances[load].master.startswith("ICG") == gates]

    def root_clock(clock):
        source = new.driver.get(clock)
        while source and source[0] != "port" and new.netlist.instances[source[0]].master.startswith("ICG"):
            clock = new.pin_net(source[0], "CLK")
            source = new.driver.get(clock)
        return clock

    lines = []
    for name in new_instances:
        instance = new.netlist.instances[name]
        clock = new.pin_net(name, "CLK")
        source = new.driver.get(clock)
        gate = instance.master.startswith("ICG")
        if source and source[0] in new_instances:
            edits.append(("pin", db_name(new.netlist, name), "CLK", nets[clock]))
        else:
            neighbours = sinks_of(clock, gate)
            if not neighbours:
                raise NetlistError(f"{name}: no start {'gate' if gate else 'register'} shares its clock")
            lines.append(f"eco_clock {tcl_word(db_name(new.netlist, name))} "
                         f"{tcl_word(' '.join(db_name(start.netlist, n) for n in neighbours))}")
        if gate:
            continue
        if instance.master not in swap:
            raise NetlistError(f"{name}: {instance.master} has no scan twin")
        chained = [n for n in sinks_of(clock, False) if start.netlist.instances[n].pins.get("SI")]
        if not chained:
            chained = [n for n in sinks_of(root_clock(clock), False) if start.netlist.instances[n].pins.get("SI")]
        if not chained:
            raise NetlistError(f"{name}: no scan flop of the start on its root clock")
        lines.append(f"eco_scan {tcl_word(db_name(new.netlist, name))} "
                     f"{tcl_word(' '.join(db_name(start.netlist, n) for n in chained))}")

    # the patch
    with open(args.tcl, "w") as out:
        out.write("# Functional patch, written by scripts/eco_patch.py from the new and the start netlists\n")
        for cell, master in sorted(created.items()):
            out.write(f"eco_cell {tcl_word(cell)} {master}\n")
        for name in new_instances:
            master = new.netlist.instances[name].master
            out.write(f"eco_cell {tcl_word(db_name(new.netlist, name))} {swap.get(master, master)}\n")
        for kind, cell, pin, (where, net) in edits:
            out.write(f"eco_{kind} {tcl_word(cell)} {pin} {where} {tcl_word(net)}\n")
        out.write("\n".join(lines) + "\n")
        for name in sorted(band):
            out.write(f"eco_band {tcl_word(name)}\n")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
        out.write(f"gates copied {sum(1 for cell in created if not cell.startswith('eco_inv_'))}, "
                  f"inverters added {sum(1 for cell in created if cell.startswith('eco_inv_'))}, "
                  f"registers and gates new {len(new_instances)}, data pins patched {len(targets)}\n")
    print(open(args.report).read().splitlines()[-1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
