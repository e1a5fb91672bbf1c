#!/usr/bin/env python3
"""Metal-only patch of a routed netlist: a written patch in spare cells, mapped onto the base's nets and spares.

The patch (eco/*.eco) gives the new logic as gates of the spare cells' kinds, and names the base's nets by
their function over registers and ports. Both the base and the resynthesized netlist are simulated with the
same random words on ports, register outputs and macro outputs, which pair by name. That gives each named
function its candidate nets in the base, and the compare of the two netlists gives the registers whose data
pins the change touches. Each patch gate takes the nearest free spare of its kind in a cluster of its clock
domain, each new flop a leaf net of the clock tree behind its gate, and each gate input the nearest net of its
function. The patched netlist is simulated again and must agree with the resynthesized one at every register,
clock gate, macro and output; the equivalence run afterwards is the proof.
"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError, def_components, lef_directions, liberty_cells, port_ends  # noqa: E402

# Each word holds 4,096 draws with each input at 1 half the time, 2,048 at 1 a sixteenth of the time, 2,048 at
# 1 fifteen sixteenths of the time and 8,192 in which every register bus holds a value from 0 to 15 and every
# other input is at 1 three quarters of the time, then all inputs at 0 and all at 1. The last part makes a
# full address decode with its strobes true often enough to tell apart.
SMALL_BITS = 8192
WORD_BITS = 8192 + SMALL_BITS + 2
MASK = (1 << WORD_BITS) - 1
# a signal must take each value this many times before its nets are trusted
MIN_COUNT = 32
HELD_PORTS = {"scan_en": 0, "scan_mode": 0}
# a stand-in cell counts as this many um further away than the kind's own cell
STAND_IN_COST = 5.0
SPARE = re.compile(r"^spare_(\w+?)_(\d+)_")
# A new flop's clock stub, its distance to the nearest cell of its leaf net, is held to this many um: within it
# the stub adds under 3 ps at the leaf's sinks on any leaf, inside the 5 ps of skew that the specification
# (section Spare flops) keeps for a fix.
STUB_CAP = 10.0


class PatchError(Exception):
    pass


# Spare cells that stand in for a gate kind, with the pins that its inputs take. The cell's other inputs stay
# on the cluster's tie net, at 0: an XNOR2 with B at 0 inverts, an XOR2 buffers, and an AOI21, OAI21, AOI22 or
# OAI22 with the rest of its inputs at 0 is a NAND2.
STAND_INS = {
    "INVx2": [("XNOR2x1", {"A": "A"})],
    "BUFx2": [("XOR2x1", {"A": "A"})],
    "NAND2x1": [("AOI21x1", {"A": "A1", "B": "A2"}), ("OAI21x1", {"A": "A1", "B": "B"}),
                ("AOI22x1", {"A": "A1", "B": "A2"}), ("OAI22x1", {"A": "A1", "B": "B1"})],
}


def pin_map(kind, master):
    """The pins of master that a gate of the given kind connects, or None if master can't serve it."""
    if master.startswith(kind + "_"):
        return {}
    for prefix, pins in STAND_INS.get(kind, []):
        if master.startswith(prefix + "_"):
            return pins
    return None


# library functions
def read_liberty(paths):
    """{cell: {"outputs": {pin: function}, "sequential": bool}}"""
    return {name: {"outputs": cell["outputs"], "sequential": cell["kind"] != "logic"}
            for name, cell in liberty_cells(paths).items()}


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", expression))
    expression = re.sub(r"(\w+)'", r"(~\1)", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK", "ZERO"})
    return names, compile(expression, "<function>", "eval")


# random words
def draws(name, bits):
    digest = b""
    counter = 0
    while len(digest) * 8 < bits:
        digest += hashlib.sha256(f"{name}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:bits // 8], "little")


WORDS = {}
# lowest bit of each register bus, by the bus's name
BUS_LOW = {}
BIT = re.compile(r"^register (.+)\[(\d+)\]$")


def word(name):
    if name not in WORDS:
        even = draws(name, 4096)
        parts = [draws(f"{name}/{index}", 2048) for index in range(8)]
        rare = parts[0] & parts[1] & parts[2] & parts[3]
        common = parts[4] | parts[5] | parts[6] | parts[7]
        bit = BIT.match(name)
        if bit and bit.group(1) in BUS_LOW:
            position = int(bit.group(2)) - BUS_LOW[bit.group(1)]
            small = draws(f"bus {bit.group(1)}/{position}", SMALL_BITS) if position < 4 else 0
        else:
            small = draws(f"{name}/small", SMALL_BITS) | draws(f"{name}/small/1", SMALL_BITS)
        WORDS[name] = even | rare << 4096 | common << 6144 | small << 8192 | 1 << (WORD_BITS - 1)
    return WORDS[name]


def find_buses(names):
    for name in names:
        match = re.match(r"^(.+)\[(\d+)\]$", register_name(name))
        if match:
            low = BUS_LOW.get(match.group(1))
            BUS_LOW[match.group(1)] = int(match.group(2)) if low is None else min(low, int(match.group(2)))


def register_name(instance):
    """The RTL name of a register instance: synthesis appends its cell type after a '$'."""
    return instance.split("$", 1)[0]


class Model:
    """Drivers, loads and simulated words of one netlist. Register outputs are words of the register's RTL
    name, so that a register holds the same value in every netlist; a QN pin gives its complement."""

    def __init__(self, netlist, library, directions, physical, registers=None):
        self.netlist = netlist
        self.library = library
        self.directions = directions
        self.registers = registers or {}
        self.driver = {}
        self.loads = {}
        self.sequential = set()
        port_ends(netlist, self.driver, self.loads)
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
        self.words = {}
        self.compiled = {}

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance].pins.get(pin)
        return self.netlist.net(bits[0]) if bits else None

    def function(self, instance, pin):
        """The compiled Liberty function of an output pin: its input pin names and code, once a cell kind."""
        master = self.netlist.instances[instance].master
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.library[master]["outputs"][pin])
        return self.compiled[key]

    def register(self, instance):
        return self.registers.get(instance, register_name(instance))

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.words[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.words[current] = 0
                stack.pop()
                continue
            instance, pin = source
            if instance == "port":
                base = pin.split("[")[0]
                self.words[current] = (MASK if HELD_PORTS[base] else 0) if base in HELD_PORTS else word(f"port {pin}")
                stack.pop()
                continue
            if instance in self.sequential:
                if pin in ("Q", "QN"):
                    stored = word(f"register {self.register(instance)}")
                    self.words[current] = stored if pin == "Q" else ~stored & MASK
                else:
                    self.words[current] = word(f"{instance}/{pin}")
                stack.pop()
                continue
            names, code = self.function(instance, pin)
            inputs = [self.pin_net(instance, name) for name in names]
            missing = [item for item in inputs if item is not None and item not in self.words]
            if missing:
                stack.extend(missing)
                continue
            scope = {"MASK": MASK, "ZERO": 0}
            for name, item in zip(names, inputs):
                scope[name] = self.words[item] if item is not None else 0
            self.words[current] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.words[net]

    def data_pins(self, instance):
        """Input pins of a register, clock gate or macro whose words are compared: all but clocks and scan."""
        pins = self.directions[self.netlist.instances[instance].master]
        return sorted(pin for pin, direction in pins.items()
                      if direction == "INPUT" and pin not in ("CLK", "SE", "SI")
                      and self.netlist.instances[instance].pins.get(pin))


# netlist compare
def compare(new, old, old_names):
    """Registers, clock gates, macros and outputs whose data words differ, by RTL name. old_names maps the
    old netlist's register names to its instances."""
    differences = []
    for name in sorted(new.sequential):
        key = register_name(name)
        if key not in old_names:
            differences.append(("new", key, ""))
            continue
        for pin in new.data_pins(name):
            before = old.pin_net(old_names[key], pin)
            if before is None or old.value(before) != new.value(new.pin_net(name, pin)):
                differences.append(("changed", key, pin))
    for port, direction in new.netlist.ports.items():
        if direction != "output":
            continue
        for bit in new.netlist.bits_of(port):
            if new.value(new.netlist.net(bit)) != old.value(old.netlist.net(bit)):
                differences.append(("changed", "port", bit))
    return differences


# the patch
class Patch:
    def __init__(self, path):
        self.signals = {}
        self.flops = {}
        self.gates = {}
        self.cuts = []
        self.points = {}
        self.fallbacks = {}
        self.order = []
        domain = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            where = f"{path}:{number}"
            if words[0] == "domain":
                domain = words[1]
            elif words[0] == "signal":
                name, equals, expression = line[len("signal"):].strip().partition("=")
                if not equals:
                    raise PatchError(f"{where}: signal without '='")
                expression, _, fallback = expression.partition(" else ")
                self.signals[name.strip()] = expression.strip()
                if fallback:
                    parts = fallback.split()
                    fields = dict(part.split("=", 1) for part in parts[1:])
                    near = fields.pop("near", None)
                    weight = float(fields.pop("weight", 1))
                    self.fallbacks[name.strip()] = {"kind": parts[0], "domain": domain, "pins": fields,
                                                    "near": near, "weight": weight}
            elif words[0] == "flop":
                fields = dict(word.split("=", 1) for word in words[3:])
                if set(fields) != {"D", "clock", "near"}:
                    raise PatchError(f"{where}: a flop takes D=, clock= and near=")
                self.flops[words[1]] = {"register": words[2], "domain": domain, **fields}
                self.order.append(words[1])
            elif words[0] == "gate":
                fields = dict(word.split("=", 1) for word in words[3:])
                near = fields.pop("near", None)
                weight = float(fields.pop("weight", 1))
                self.gates[words[1]] = {"kind": words[2], "domain": domain, "pins": fields, "near": near,
                                        "weight": weight}
                self.order.append(words[1])
            elif words[0] == "cut":
                register, _, pin = words[1].partition("/")
                self.cuts.append({"register": register, "pin": pin, "signal": words[2], "net": words[3]})
            elif words[0] == "point":
                register, _, pin = words[2].partition("/")
                if len(words) != 5 or words[3] not in ("and", "or"):
                    raise PatchError(f"{where}: point NAME REGISTER/PIN and|or TERM")
                self.points[words[1]] = {"register": register, "pin": pin, "mode": words[3], "term": words[4]}
                self.signals[words[1]] = None
            else:
                raise PatchError(f"{where}: unknown statement {words[0]!r}")
            if words[0] in ("flop", "gate") and domain is None:
                raise PatchError(f"{where}: no domain given before it")
        for name, gate in list(self.gates.items()) + list(self.fallbacks.items()):
            for net in gate["pins"].values():
                self.check_net(net, name)
        for name, flop in self.flops.items():
            self.check_net(flop["D"], name)
        for name, point in self.points.items():
            self.check_net(point["term"].lstrip("~"), name)
        read = {net for gate in self.gates.values() for net in gate["pins"].values()}
        read |= {flop["D"] for flop in self.flops.values()} | {cut["net"] for cut in self.cuts}
        read |= {point["term"].lstrip("~") for point in self.points.values()}
        unread = sorted(set(self.gates) - read)
        if unread:
            raise PatchError(f"gates whose output nothing reads: {unread}")
        for cut in self.cuts:
            if cut["signal"] not in self.signals:
                raise PatchError(f"cut at {cut['register']}: no signal {cut['signal']}")
            self.check_net(cut["net"], cut["register"])

    def check_net(self, net, user):
        if net not in self.signals and net not in self.gates and net not in self.flops:
            raise PatchError(f"{user} reads {net}, which is neither a signal, a gate nor a flop of the patch")


def evaluate(expression, model, registers, signals):
    """Word of a signal's expression over the base's registers (R), buses (EQ) and pins (P)."""
    def reg(name):
        if name not in registers:
            raise PatchError(f"the base has no register {name}")
        return word(f"register {name}")

    def equal(bus, low, high, value):
        result = MASK
        for bit in range(low, high + 1):
            stored = reg(f"{bus}[{bit}]")
            result &= stored if value >> (bit - low) & 1 else ~stored & MASK
        return result

    def any_of(words):
        result = 0
        for item in words:
            result |= item
        return result

    def pin(reference):
        instance, _, pin_name = reference.rpartition("/")
        if instance not in registers:
            raise PatchError(f"the base has no register {instance}")
        net = model.pin_net(registers[instance], pin_name)
        if net is None:
            raise PatchError(f"{reference} is not connected in the base")
        return model.value(net)

    scope = {"__builtins__": {"range": range}, "R": reg, "EQ": equal, "P": pin, "ANY": any_of, **signals}
    return eval(expression, scope) & MASK


def db_name(netlist, bit):
    """A net or instance name as the layout's database spells it: escaped names keep their brackets behind a
    backslash, bus bits don't."""
    base, _, rest = bit.partition("[")
    if rest and netlist.widths.get(base) is not None:
        return bit
    return bit.replace("[", "\\[").replace("]", "\\]")


def verilog_name(netlist, bit):
    base, _, rest = bit.partition("[")
    if rest and netlist.widths.get(base) is not None:
        return bit
    return bit if re.fullmatch(r"[A-Za-z_]\w*", bit) else f"\\{bit} "


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True)
    parser.add_argument("--base", required=True, help="final netlist of the base layout")
    parser.add_argument("--base-def", required=True, help="final DEF of the base layout, for places")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--physical", default=r"^(TAPCELL|FILLER|DECAP)")
    parser.add_argument("--slack", help="worst setup slack through each pin of the base's cones, for the points")
    parser.add_argument("--tcl", help="edits for the layout's database")
    parser.add_argument("--netlist", help="the patched netlist")
    parser.add_argument("--record", help="used spares, for the spare check")
    parser.add_argument("--renames", help="each used spare flop with its register's name in the resynthesized "
                                          "netlist, for the equivalence tool, which pairs registers by name")
    parser.add_argument("--stub-cap", type=float, default=STUB_CAP,
                        help="longest clock stub, um, from a new flop to its leaf before the flop moves")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    directions = lef_directions(args.lef)
    physical = re.compile(args.physical)
    patch = Patch(args.patch)
    base_netlist = Netlist(args.base)
    base = Model(base_netlist, library, directions, physical)
    new = Model(Netlist(args.new), library, directions, physical)
    find_buses(name for name in base.sequential | new.sequential if not SPARE.match(name))
    report = []

    # places, in um, by instance name as the netlist spells it
    components, _, units = def_components(args.base_def)
    places = {}
    masters = {}
    for name, (master, x, y, _) in components.items():
        plain = name.replace("\\", "")
        places[plain] = (x / units, y / units)
        masters[plain] = master

    def place_of(member):
        return places.get(member[0]) if member[0] != "port" else None

    # registers of the base by RTL name; spares stand apart
    registers = {}
    spares = {}
    for name in base.sequential | set(base_netlist.instances):
        match = SPARE.match(name)
        if match:
            spares[name] = {"domain": match.group(1), "cluster": f"spare_{match.group(1)}_{match.group(2)}",
                            "master": base_netlist.instances[name].master}
        elif name in base.sequential:
            registers[register_name(name)] = name
    if not spares:
        raise PatchError("the base has no spare cells")

    # what the change touches, by the compare of the two netlists
    expected = {flop["register"] for flop in patch.flops.values()} | {cut["register"] for cut in patch.cuts}
    before = compare(new, base, registers)
    touched = {key for _, key, _ in before}
    report.append("compare of the resynthesized netlist with the base:")
    report += [f"  {kind:8s} {key} {pin}".rstrip() for kind, key, pin in before]
    if touched != expected:
        raise PatchError(f"the patch covers {sorted(expected)}, but the netlists differ at {sorted(touched)}")

    # candidate base nets of each signal: every net of its word, clock, scan enable and spare nets aside
    left_out = set()
    for name, instance in base_netlist.instances.items():
        if SPARE.match(name):
            left_out.update(base_netlist.net(bits[0]) for bits in instance.pins.values() if bits)
        for pin in ("CLK", "GCLK", "SE"):
            if instance.pins.get(pin):
                left_out.add(base_netlist.net(instance.pins[pin][0]))
    by_word = {}
    for net in base.driver:
        if net not in left_out:
            by_word.setdefault(base.value(net), []).append(net)
    signal_words = {}
    candidates = {}
    for name, expression in patch.signals.items():
        if name in patch.points:
            continue
        signal_words[name] = evaluate(expression, base, registers, signal_words)
        ones = bin(signal_words[name]).count("1")
        if min(ones, WORD_BITS - ones) < MIN_COUNT:
            raise PatchError(f"signal {name} takes one value only {min(ones, WORD_BITS - ones)} times in "
                             f"{WORD_BITS} draws, too rarely to tell its nets apart")
        candidates[name] = by_word.get(signal_words[name], [])
    # A signal that no base net carries is made by its fallback gate, if it has one, which takes a spare
    # just ahead of the signal's first reader.
    wired = {net for gate in patch.gates.values() for net in gate["pins"].values()}
    wired |= {flop["D"] for flop in patch.flops.values()}
    while True:
        missing = sorted(name for name in wired & set(patch.signals) - set(patch.points) if not candidates[name])
        if not missing:
            break
        name = missing[0]
        if name not in patch.fallbacks:
            raise PatchError(f"no net of the base has the function of signal {name} ({patch.signals[name]})")
        alias = patch.fallbacks[name]
        if not alias["pins"]:
            other = alias["kind"]
            if other not in patch.signals or not candidates[other]:
                raise PatchError(f"signal {name} has no net, nor has its stand-in {other}")
            signal_words[name] = signal_words[other]
            candidates[name] = candidates[other]
            patch.signals[name] = patch.signals[other]
            del patch.fallbacks[name]
            report.append(f"fallback {name}: no base net carries it, so {other} stands in")
            continue
        patch.gates[name] = patch.fallbacks[name]
        del patch.signals[name]
        first = min(patch.order.index(user) for user in patch.order
                    if name in (patch.gates.get(user) or {}).get("pins", {}).values()
                    or patch.flops.get(user, {}).get("D") == name)
        patch.order.insert(first, name)
        wired |= set(patch.fallbacks[name]["pins"].values())
        report.append(f"fallback {name}: no base net carries it, so a spare {patch.fallbacks[name]['kind']} makes it")

    def net_points(net):
        members = [base.driver.get(net)] + base.loads.get(net, [])
        return [place_of(member) for member in members if member and place_of(member)]

    def nearest_net(signal, point):
        def distance(net):
            points = net_points(net)
            return min(abs(x - point[0]) + abs(y - point[1]) for x, y in points) if points else float("inf")
        return min(candidates[signal], key=lambda net: (distance(net), net))

    # words of the patch's own nets over the base's: a flop holds its register, a gate computes its function
    patch_words = {}

    def patch_word(net):
        if net in signal_words:
            return signal_words[net]
        if net in patch_words:
            return patch_words[net]
        if net in patch.flops:
            patch_words[net] = ~word(f"register {patch.flops[net]['register']}") & MASK
            return patch_words[net]
        if net not in patch.gates:
            raise PatchError(f"the word of {net} is not known before the points are chosen")
        kind = patch.gates[net]["kind"]
        master = next(data["master"] for data in spares.values() if pin_map(kind, data["master"]) == {})
        (output, function), = library[master]["outputs"].items()
        names, code = compile_function(function)
        scope = {"MASK": MASK, "ZERO": 0}
        for pin_name in names:
            scope[pin_name] = patch_word(patch.gates[net]["pins"][pin_name])
        patch_words[net] = eval(code, {}, scope) & MASK
        return patch_words[net]

    # points: the net of a register pin's fan-in cone where the term joins, by AND or OR, so that the pin
    # takes the resynthesized netlist's function. Only nets whose path to the pin is the pin's alone are
    # tried, so that no other register sees the change, and of those the one with the most slack is taken.
    slack = {}
    if args.slack:
        for line in Path(args.slack).read_text().splitlines():
            pin_name, _, value = line.partition("\t")
            if value:
                slack[pin_name.replace("\\", "")] = float(value)
    new_names = {register_name(name): name for name in new.sequential}
    chosen = {}
    for name, point in patch.points.items():
        if point["register"] not in registers:
            raise PatchError(f"point {name}: the base has no register {point['register']}")
        instance = registers[point["register"]]
        target = new.value(new.pin_net(new_names[point["register"]], point["pin"]))
        term = patch_word(point["term"].lstrip("~"))
        if point["term"].startswith("~"):
            term = ~term & MASK
        start = base.pin_net(instance, point["pin"])

        def evaluate_cone(net, changed, replaced):
            if net == changed:
                return replaced
            source = base.driver.get(net)
            if not source or source[0] == "port" or source[0] in base.sequential:
                return base.value(net)
            cell = base_netlist.instances[source[0]]
            names, code = base.function(source[0], source[1])
            scope = {"MASK": MASK, "ZERO": 0}
            for pin_name in names:
                scope[pin_name] = evaluate_cone(base_netlist.net(cell.pins[pin_name][0]), changed, replaced)
            return eval(code, {}, scope) & MASK

        tried = []
        frontier = [(start, (instance, point["pin"]))]
        for depth in range(8):
            following = []
            for net, load in frontier:
                if net in base.sequential or base.driver.get(net, ("port",))[0] == "port":
                    continue
                value = base.value(net)
                replaced = value & term if point["mode"] == "and" else value | term
                if evaluate_cone(start, net, replaced) == target:
                    pin_slack = slack.get(f"{load[0]}/{load[1]}")
                    tried.append((pin_slack if pin_slack is not None else -depth, -depth, net, load))
                source = base.driver[net]
                if source[0] in base.sequential:
                    continue
                cell = base_netlist.instances[source[0]]
                if len(base.loads.get(net, [])) > 1 and net != start:
                    continue
                for pin_name, direction in directions[cell.master].items():
                    if direction == "INPUT" and cell.pins.get(pin_name):
                        following.append((base_netlist.net(cell.pins[pin_name][0]), (source[0], pin_name)))
            frontier = following
        if not tried:
            raise PatchError(f"point {name}: no net of the cone of {instance}/{point['pin']} takes the term")
        best = max(tried, key=lambda item: (item[0], item[1]))
        chosen[name] = best[2]
        signal_words[name] = base.value(best[2])
        candidates[name] = [best[2]]
        for pin_slack, depth, net, load in sorted(tried, reverse=True):
            report.append(f"point    {name}: {net} at {load[0]}/{load[1]}, depth {-depth}, "
                          f"slack {'unknown' if pin_slack is None or not args.slack else f'{pin_slack:.1f} ps'}"
                          f"{'  (taken)' if net == best[2] else ''}")

    # places of the cut pins and of the flops' neighbours
    cut_places = []
    for cut in patch.cuts:
        if cut["register"] not in registers:
            raise PatchError(f"cut at {cut['register']}, which the base lacks")
        instance = registers[cut["register"]]
        cut["instance"] = instance
        # the loads of the signal's net inside the register pin's fan-in cone, nearest the pin first
        start = base.pin_net(instance, cut["pin"])
        frontier = [(start, (instance, cut["pin"]))]
        seen = set()
        found = None
        while frontier and found is None:
            following = []
            for net, load in frontier:
                if net in seen:
                    continue
                seen.add(net)
                if (net == chosen[cut["signal"]]) if cut["signal"] in chosen else \
                        base.value(net) == signal_words[cut["signal"]]:
                    found = (net, [item for item_net, item in frontier if item_net == net])
                    break
                source = base.driver.get(net)
                if source and source[0] != "port" and source[0] not in base.sequential:
                    cell = base_netlist.instances[source[0]]
                    for pin, direction in directions[cell.master].items():
                        if direction == "INPUT" and cell.pins.get(pin):
                            following.append((base_netlist.net(cell.pins[pin][0]), (source[0], pin)))
            frontier = following
        if found is None:
            raise PatchError(f"no net of signal {cut['signal']} in the fan-in cone of {instance}/{cut['pin']}")
        cut["base_net"], cut["loads"] = found
        points = [places[load[0]] for load in found[1]]
        cut_places.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
        for load in cut["loads"]:
            report.append(f"cut      {cut['register']}: {load[0]}/{load[1]} leaves {found[0]} for {cut['net']}")

    # first places of the patch's cells: the mean of what they connect to, found in turn
    estimate = {}
    for name, flop in patch.flops.items():
        if flop["near"] not in registers:
            raise PatchError(f"flop {name}: the base has no register {flop['near']}")
        estimate[name] = places[registers[flop["near"]]]
    users = {}
    for name, gate in patch.gates.items():
        for net in gate["pins"].values():
            users.setdefault(net, []).append(name)
    for name, flop in patch.flops.items():
        users.setdefault(flop["D"], []).append(name)
    for round_number in range(20):
        for name in patch.gates:
            points = []
            for net in patch.gates[name]["pins"].values():
                if net in estimate:
                    points.append(estimate[net])
                elif net in patch.signals and name in estimate:
                    points += net_points(nearest_net(net, estimate[name]))[:1]
            for user in users.get(name, []):
                if user in estimate:
                    points.append(estimate[user])
            for cut, point in zip(patch.cuts, cut_places):
                if cut["net"] == name:
                    points.append(point)
            if points:
                estimate[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    missing = [name for name in patch.order if name not in estimate]
    if missing:
        raise PatchError(f"no place found for {missing}")

    # spares, nearest free one of each kind and domain, in the patch's order
    used = {}
    free = dict(spares)
    for name in patch.order:
        item = patch.gates.get(name) or patch.flops[name]
        kind = item.get("kind", "SDFHx1")
        point = estimate[name]
        choices = [spare for spare, data in free.items()
                   if data["domain"] == item["domain"] and pin_map(kind, data["master"]) is not None]
        if not choices:
            raise PatchError(f"{name}: no free spare {kind} in domain {item['domain']}")
        spare = min(choices, key=lambda spare: (abs(places[spare][0] - point[0]) + abs(places[spare][1] - point[1])
                                                + STAND_IN_COST * bool(pin_map(kind, spares[spare]["master"])), spare))
        used[name] = spare
        free.pop(spare)
        estimate[name] = places[spare]

    # Then each cell moves to a free spare of its kind, or trades places with a cell of the patch of the same
    # kind, while that shortens the wires to what it connects to. A gate with near= is held to that
    # register, whose output it taps, a hundred times as hard, since a long tap would load that register's paths.
    near = {}
    for name, gate in patch.gates.items():
        if gate.get("near"):
            if gate["near"] not in registers:
                raise PatchError(f"gate {name}: the base has no register {gate['near']}")
            near[name] = places[registers[gate["near"]]]
    fixed_points = {}
    for cut, point in zip(patch.cuts, cut_places):
        fixed_points.setdefault(cut["net"], []).append(point)
    for name, flop in patch.flops.items():
        fixed_points.setdefault(name, []).append(places[registers[flop["near"]]])

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def cost(name, point):
        item = patch.gates.get(name) or patch.flops[name]
        inputs = item["pins"].values() if name in patch.gates else [item["D"]]
        total = 0.0
        for net in inputs:
            if net in used:
                total += distance(point, places[used[net]])
            elif net in candidates and candidates[net]:
                total += min(distance(point, spot) for candidate in candidates[net] for spot in net_points(candidate))
        for user in users.get(name, []):
            total += distance(point, places[used[user]])
        for spot in fixed_points.get(name, []):
            total += distance(point, spot)
        if name in near:
            total += 100 * distance(point, near[name])
        return total * item.get("weight", 1)

    for round_number in range(10):
        moved = 0
        for name in patch.order:
            item = patch.gates.get(name) or patch.flops[name]
            kind = item.get("kind", "SDFHx1")
            here = used[name]
            best = (cost(name, places[here]) + STAND_IN_COST * bool(pin_map(kind, spares[here]["master"])), None, None)
            for spare, data in free.items():
                if data["domain"] == item["domain"] and pin_map(kind, data["master"]) is not None:
                    gain = cost(name, places[spare]) + STAND_IN_COST * bool(pin_map(kind, data["master"]))
                    if gain < best[0] - 0.01:
                        best = (gain, spare, None)
            for other in patch.order:
                other_item = patch.gates.get(other) or patch.flops[other]
                if other == name or other_item.get("kind", "SDFHx1") != kind:
                    continue
                before = cost(name, places[here]) + cost(other, places[used[other]])
                used[name], used[other] = used[other], used[name]
                after = cost(name, places[used[name]]) + cost(other, places[used[other]])
                used[name], used[other] = used[other], used[name]
                if after < before - 0.01 and after - before < best[0] - cost(name, places[here]):
                    best = (cost(name, places[here]) + after - before, None, other)
            if best[1]:
                free[here] = spares[here]
                used[name] = best[1]
                free.pop(best[1])
                moved += 1
            elif best[2]:
                used[name], used[best[2]] = used[best[2]], used[name]
                moved += 1
        if not moved:
            break
    report.append(f"placement of the patch: {round_number + 1} rounds of moves and trades")

    # clock leaves: each new flop joins the nearest leaf net of its register's clock gate, or of the ungated
    # tree (by gate, then distance). A stub over the cap would load that leaf's sinks by more than the skew kept
    # for a fix, so the flop then moves to the free spare flop of its domain with the least wire cost among
    # those within the cap of such a leaf; with none, it keeps the longer stub, which the report lists.
    def gate_of(net):
        """The clock gate or port that a clock net descends from, through buffers and inverters."""
        while True:
            source = base.driver.get(net)
            if source is None:
                return None
            if source[0] == "port":
                return source[1]
            cell = base_netlist.instances[source[0]]
            if cell.master.startswith("ICG"):
                return register_name(source[0])
            if "A" not in cell.pins:
                return None
            net = base_netlist.net(cell.pins["A"][0])

    leaves = {}
    for name, instance in base_netlist.instances.items():
        clock = instance.pins.get("CLK")
        if not clock or SPARE.match(name) or instance.master.startswith("ICG") \
                or name not in base.sequential or instance.master.startswith("fake"):
            continue
        net = base_netlist.net(clock[0])
        leaves.setdefault(net, []).append(name)
    leaf_gate = {net: gate_of(net) for net in leaves}

    def nearest_leaf(flop, point):
        """(leaf net, stub in um) of the flop's gate nearest the point: the stub runs to the leaf's nearest
        sink or to its driver."""
        choices = [net for net, gate in leaf_gate.items() if gate == flop["clock"]]
        if not choices:
            raise PatchError(f"flop {flop['register']}: no leaf net of {flop['clock']}")

        def leaf_distance(net):
            points = [places[sink] for sink in leaves[net]]
            source = base.driver.get(net)
            if source and source[0] != "port":
                points.append(places[source[0]])
            return min(abs(px - point[0]) + abs(py - point[1]) for px, py in points)
        leaf = min(choices, key=lambda net: (leaf_distance(net), net))
        return leaf, leaf_distance(leaf)

    for name, flop in patch.flops.items():
        here = used[name]
        stub = nearest_leaf(flop, places[here])[1]
        if stub <= args.stub_cap:
            continue
        kind = flop.get("kind", "SDFHx1")
        options = sorted((cost(name, places[spare]), spare) for spare, data in free.items()
                         if data["domain"] == flop["domain"] and pin_map(kind, data["master"]) is not None
                         and nearest_leaf(flop, places[spare])[1] <= args.stub_cap)
        if options:
            spare = options[0][1]
            free[here] = spares[here]
            used[name] = spare
            free.pop(spare)
            report.append(f"stub     {name}: {stub:.1f} um from {here} to its leaf, over the {args.stub_cap:.1f} um "
                          f"cap; takes {spare} of cluster {spares[spare]['cluster']} instead")
        else:
            report.append(f"stub     {name}: {stub:.1f} um from {here} to its leaf, over the {args.stub_cap:.1f} um "
                          f"cap, and no free spare flop of its domain lies within the cap of a leaf: kept (LONG STUB)")

    # connections: every input of a used spare that the patch names, each output to a net of its own
    edits = []
    new_nets = {}
    for name in patch.order:
        new_nets[name] = f"eco_{name}"

    def net_for(net, spare):
        if net in patch.signals:
            return ("base", nearest_net(net, places[spare]))
        return ("new", new_nets[net])

    for name in patch.order:
        spare = used[name]
        pins = directions[spares[spare]["master"]]
        output = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        if len(output) != 1:
            raise PatchError(f"{spares[spare]['master']} has {len(output)} outputs")
        if name in patch.gates:
            named = patch.gates[name]["pins"]
            mapping = pin_map(patch.gates[name]["kind"], spares[spare]["master"])
            inputs = {pin for pin, direction in pins.items() if direction == "INPUT"}
            if (set(named) != inputs) if not mapping else (set(named) != set(mapping)):
                raise PatchError(f"gate {name}: {spares[spare]['master']} has inputs {sorted(inputs)}, "
                                 f"the patch names {sorted(named)}")
            for pin, net in named.items():
                edits.append((spare, mapping.get(pin, pin), *net_for(net, spare)))
        else:
            edits.append((spare, "D", *net_for(patch.flops[name]["D"], spare)))
        edits.append((spare, output[0], "new", new_nets[name]))
    for cut in patch.cuts:
        for instance, pin in cut["loads"]:
            edits.append((instance, pin, "new", new_nets[cut["net"]]))

    # clocks: the nearest leaf of the flop's gate, or of the ungated tree, found above
    for name, flop in patch.flops.items():
        spare = used[name]
        leaf, stub = nearest_leaf(flop, places[spare])
        edits.append((spare, "CLK", "base", leaf))
        flop["leaf"] = leaf
        report.append(f"clock    {name} ({spare}) on leaf {leaf} of {flop['clock']}, {len(leaves[leaf])} sinks, "
                      f"nearest {stub:.1f} um (cap {args.stub_cap:.1f})")

    # the patched netlist, simulated again
    patched = base_netlist
    for instance, pin, _, net in edits:
        patched.instances[instance].pins[pin] = [net]
    spare_registers = {used[name]: flop["register"] for name, flop in patch.flops.items()}
    after_model = Model(patched, library, directions, physical, spare_registers)
    after_names = dict(registers)
    for spare, register in spare_registers.items():
        after_names[register] = spare
    after = compare(new, after_model, after_names)
    report.append("compare of the resynthesized netlist with the patched base:")
    report += [f"  {kind:8s} {key} {pin}".rstrip() for kind, key, pin in after] or ["  no difference"]

    # report and record
    report.append("spares used:")
    for name in patch.order:
        spare = used[name]
        point = places[spare]
        report.append(f"  {spare:28s} {spares[spare]['master']:22s} {name}  "
                      f"({point[0]:.1f}, {point[1]:.1f}) um")
    report.append("inputs:")
    for instance, pin, where, net in edits:
        if where == "base" and pin != "CLK":
            points = net_points(net)
            distance = min(abs(x - places[instance][0]) + abs(y - places[instance][1]) for x, y in points)
            report.append(f"  {instance}/{pin} on {net}, {len(base.loads.get(net, []))} loads, {distance:.1f} um away")
    report.append(f"summary: {len(used)} spares used in {len({spares[s]['cluster'] for s in used.values()})} clusters, "
                  f"{len(patch.cuts)} cuts, {len(edits)} pin edits, {len(after)} differences after the patch")
    Path(args.report).write_text("\n".join(report) + "\n")
    print(report[-1])
    if after:
        raise PatchError(f"the patched base still differs from the resynthesized netlist at {len(after)} points")

    if args.record:
        with open(args.record, "w") as out:
            out.write("# Generated by scripts/eco_patch.py: spare cells that the metal-only change uses\n")
            out.write("instance\tcluster\tmaster\tfunction\theld\n")
            for name in patch.order:
                spare = used[name]
                what = (f"register {patch.flops[name]['register']}" if name in patch.flops
                        else f"{patch.gates[name]['kind'].split('x')[0]} {name}")
                mapping = pin_map(patch.gates[name]["kind"], spares[spare]["master"]) if name in patch.gates else {}
                inputs = [pin for pin, direction in directions[spares[spare]["master"]].items() if direction == "INPUT"]
                held = [pin for pin in inputs if mapping and pin not in mapping.values()]
                if name in patch.flops:
                    held = [pin for pin in inputs if pin not in ("D", "CLK")]
                out.write(f"{spare}\t{spares[spare]['cluster']}\t{spares[spare]['master']}\t{what}\t"
                          f"{','.join(sorted(held)) or '-'}\n")
    if args.renames:
        with open(args.renames, "w") as out:
            for name, flop in patch.flops.items():
                out.write(f"{used[name]}\t{new_names[flop['register']]}\n")
    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write("# Generated by scripts/eco_patch.py: pin edits of the metal-only change\n")
            for instance, pin, where, net in edits:
                out.write(f"eco_connect {{{db_name(patched, instance)}}} {pin} {where} "
                          f"{{{db_name(patched, net) if where == 'base' else net}}}\n")
    if args.netlist:
        write_patched(args.base, args.netlist, edits, patched)
    return 0


def write_patched(source, target, edits, netlist):
    """The base netlist's text with the edited pins and the new nets' declarations."""
    text = Path(source).read_text()
    changes = {}
    for instance, pin, _, net in edits:
        changes.setdefault(instance, {})[pin] = verilog_name(netlist, net)
    new_nets = sorted({net for _, _, where, net in edits if where == "new"})

    def rewrite(match):
        name = match.group(2).lstrip("\\").rstrip()
        if name not in changes:
            return match.group(0)
        body = match.group(3)
        for pin, net in changes.pop(name).items():
            pattern = re.compile(r"\.%s\s*\((?:[^()]*)\)" % re.escape(pin))
            replacement = f".{pin}({net})"
            body, count = pattern.subn(lambda _: replacement, body)
            if count == 0:
                body = body.rstrip() + f",\n    {replacement}"
        return f"{match.group(1)}{match.group(2)}({body});"

    text = re.sub(r"(^\s*[A-Za-z_]\w*\s+)(\\\S+\s+|[A-Za-z_]\w*\s*)\((.*?)\);", rewrite, text, flags=re.S | re.M)
    if changes:
        raise PatchError(f"instances not found in the netlist text: {sorted(changes)}")
    declarations = "".join(f" wire {net};\n" for net in new_nets)
    text = re.sub(r"(\);\n)", lambda match: match.group(1) + declarations, text, count=1)
    Path(target).write_text(text)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PatchError, NetlistError) as error:
        sys.exit(f"eco_patch: {error}")
