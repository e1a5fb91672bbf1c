#!/usr/bin/env python3
"""Single stuck-at fault coverage of the scan capture cycle by random patterns, on a final netlist."""

import argparse
import heapq
import random
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import (PHYSICAL_ONLY, Connectivity, Netlist, NetlistError, lef_blocks, lef_clock_pins,  # noqa: E402
                     lef_directions, liberty_cells)

# held ports, (capture, shift)
HELD = {"scan_en": (0, 1), "scan_mode": (1, 1), "rst_n": (1, 0), "presetn": (1, 1)}
SCAN_OUT = "scan_out"
SPARE = re.compile(r"^spare_")
FLOP_PINS = {"D", "SI", "SE", "QN", "CLK"}
CAPTURE, SHIFT = 0, 1


class StuckAtError(Exception):
    pass


# Liberty expressions to three-valued code: every signal is a pair of words, (known 1, known 0)
EXPRESSION = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def compile_three_valued(text):
    """(input names, function of (mask, one_a, zero_a, one_b, ...) giving (one, zero))."""
    tokens = [match.groups() for match in EXPRESSION.finditer(text.strip()) if any(match.groups())]
    position = 0
    lines = []
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else (None, None, None)

    def temporary(expression):
        lines.append(f"    t{len(lines)} = {expression}")
        return f"t{len(lines) - 1}"

    def primary():
        nonlocal position
        name, constant, mark = peek()
        position += 1
        if mark == "!":
            one, zero = primary()
            return zero, one
        if mark == "(":
            value = alternation()
            if peek()[2] != ")":
                raise StuckAtError(f"unbalanced Liberty function {text!r}")
            position += 1
        elif constant is not None:
            value = ("M", "0") if constant == "1" else ("0", "M")
        elif name is not None:
            if name not in names:
                names.append(name)
            index = names.index(name)
            value = (f"a{index}_1", f"a{index}_0")
        else:
            raise StuckAtError(f"cannot read Liberty function {text!r}")
        while peek()[2] == "'":
            position += 1
            value = (value[1], value[0])
        return value

    def conjunction():
        nonlocal position
        terms = [primary()]
        while True:
            name, constant, mark = peek()
            if mark in ("*", "&"):
                position += 1
            elif not (name or constant is not None or mark in ("!", "(")):
                break
            terms.append(primary())
        if len(terms) == 1:
            return terms[0]
        return (temporary(" & ".join(one for one, _ in terms)), temporary(" | ".join(zero for _, zero in terms)))

    def exclusive():
        nonlocal position
        value = conjunction()
        while peek()[2] == "^":
            position += 1
            other = conjunction()
            value = (temporary(f"({value[0]} & {other[1]}) | ({value[1]} & {other[0]})"),
                     temporary(f"({value[0]} & {other[0]}) | ({value[1]} & {other[1]})"))
        return value

    def alternation():
        nonlocal position
        terms = [exclusive()]
        while peek()[2] in ("+", "|"):
            position += 1
            terms.append(exclusive())
        if len(terms) == 1:
            return terms[0]
        return (temporary(" | ".join(one for one, _ in terms)), temporary(" & ".join(zero for _, zero in terms)))

    one, zero = alternation()
    if position != len(tokens):
        raise StuckAtError(f"cannot read Liberty function {text!r}")
    arguments = "".join(f", a{index}_1, a{index}_0" for index in range(len(names)))
    source = f"def evaluate(M{arguments}):\n" + "\n".join(lines + [f"    return {one}, {zero}"]) + "\n"
    scope = {}
    exec(compile(source, "<liberty>", "exec"), scope)
    return names, scope["evaluate"]


def mux(select, high, low):
    """Three-valued select ? high : low on (one, zero) pairs."""
    s1, s0 = select
    h1, h0 = high
    l1, l0 = low
    return (s1 & h1) | (s0 & l1) | (h1 & l1), (s1 & h0) | (s0 & l0) | (h0 & l0)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Capture:
    """The capture cycle's logic: combinational cells between pseudo-inputs (ports, flop outputs, macro
    outputs, ties) and observation points (chain flops, output ports)."""

    def __init__(self, args):
        self.directions = lef_directions(args.lef)
        clock_pins = lef_clock_pins(args.lef)
        blocks = lef_blocks(args.lef)
        self.netlist = netlist = Netlist(args.netlist)
        self.connectivity = connectivity = Connectivity(netlist, self.directions)
        masters = {instance.master for instance in netlist.instances.values()}
        self.library = liberty_cells(args.liberty, masters)

        # chains and used spares
        self.chain_of = {}
        for number, line in enumerate(Path(args.chains).read_text().splitlines(), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            name = unescape(words[1])
            if name not in netlist.instances:
                raise StuckAtError(f"{args.chains}:{number}: chain {words[0]} flop {name} is not in the netlist")
            self.chain_of[name] = int(words[0])
        self.used = {}
        self.held_pins = {}
        for line in Path(args.used).read_text().splitlines() if args.used else []:
            words = line.split("\t")
            if line.startswith("#") or words[0] == "instance" or len(words) < 4:
                continue
            if words[0] not in netlist.instances:
                raise StuckAtError(f"{args.used}: used spare {words[0]} is not in the netlist")
            self.used[words[0]] = words[3]
            self.held_pins[words[0]] = set(words[4].split(",")) if len(words) > 4 else set()

        # cell classes
        self.kind = {}
        for name, instance in netlist.instances.items():
            master = instance.master
            if PHYSICAL_ONLY.match(master):
                self.kind[name] = "physical"
            elif master in blocks:
                self.kind[name] = "macro"
            elif master not in self.library:
                raise StuckAtError(f"no Liberty cell for {master} (instance {name})")
            else:
                cell = self.library[master]
                pins = self.directions[master]
                inputs = [pin for pin, direction in pins.items() if direction != "OUTPUT"]
                outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
                missing = [pin for pin in outputs if pin not in cell["outputs"]]
                if outputs and not inputs and not missing \
                        and all(cell["outputs"][pin].strip() in ("0", "1") for pin in outputs):
                    self.kind[name] = "tie"
                elif SPARE.match(name) and name not in self.used:
                    self.kind[name] = "unused spare"
                elif cell["kind"] == "gate":
                    self.kind[name] = "clock gate"
                elif cell["kind"] == "flop":
                    if missing or set(pins) - FLOP_PINS:
                        raise StuckAtError(f"flop {name} ({master}) has pins {sorted(pins)}, or no function on "
                                           f"{missing}")
                    self.kind[name] = "scan flop" if name in self.chain_of else "other flop"
                elif missing:
                    raise StuckAtError(f"no Liberty function for {master}/{missing[0]} (instance {name})")
                else:
                    self.kind[name] = "logic"
        for name in self.chain_of:
            if self.kind[name] != "scan flop":
                raise StuckAtError(f"chain flop {name} is a {self.kind[name]} cell")

        # clock network: back from every clock pin through buffers, inverters and clock gates
        stack = []
        for name, instance in netlist.instances.items():
            if self.kind[name] in ("scan flop", "other flop", "clock gate", "macro"):
                for pin in clock_pins.get(instance.master, ()):
                    if instance.pins.get(pin):
                        stack.append(netlist.net(instance.pins[pin][0]))
        self.clock_nets = set()
        self.clock_ports = set()
        while stack:
            net = stack.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            source = connectivity.driver.get(net)
            if source is None:
                continue
            if source[0] == "port":
                self.clock_ports.add(source[1])
                continue
            instance = netlist.instances[source[0]]
            if self.kind[instance.name] == "clock gate":
                follow = clock_pins.get(instance.master, ())
            elif self.kind[instance.name] == "logic":
                self.kind[instance.name] = "clock"
                follow = [pin for pin, direction in self.directions[instance.master].items() if direction != "OUTPUT"]
            else:
                continue
            for pin in follow:
                if instance.pins.get(pin):
                    stack.append(netlist.net(instance.pins[pin][0]))

        # The macros' LEF marks no clock pin, so their clock buffers are found forward from the clock ports,
        # through cells of one input and through clock gates.
        stack = [netlist.net(port) for port in self.clock_ports]
        reached = set(stack)
        while stack:
            net = stack.pop()
            self.clock_nets.add(net)
            for name, pin in connectivity.loads.get(net, []):
                if name == "port":
                    continue
                instance = netlist.instances[name]
                pins = self.directions[instance.master]
                inputs = [item for item, direction in pins.items() if direction != "OUTPUT"]
                if self.kind[name] == "logic" and len(inputs) == 1:
                    self.kind[name] = "clock"
                elif not (self.kind[name] == "clock"
                          or self.kind[name] == "clock gate" and pin in clock_pins.get(instance.master, ())):
                    continue
                for output, direction in pins.items():
                    bits = instance.pins.get(output)
                    if direction == "OUTPUT" and bits and netlist.net(bits[0]) not in reached:
                        reached.add(netlist.net(bits[0]))
                        stack.append(netlist.net(bits[0]))

        # net numbers
        self.ids = {}
        self.names = []

        def net_id(net):
            if net not in self.ids:
                self.ids[net] = len(self.names)
                self.names.append(net)
            return self.ids[net]
        for net in list(connectivity.driver) + list(connectivity.loads):
            net_id(net)

        # pseudo-inputs
        self.held = {}
        self.random_inputs = []
        self.constants = {}
        for port, direction in netlist.ports.items():
            if direction != "input":
                continue
            for bit in netlist.bits_of(port):
                net = net_id(netlist.net(bit))
                if port in HELD:
                    self.held[net] = HELD[port]
                elif bit in self.clock_ports:
                    self.held[net] = (0, 0)
                else:
                    self.random_inputs.append(net)
        missing = sorted(set(HELD) - set(netlist.ports))
        if missing:
            raise StuckAtError(f"the netlist has no port {missing[0]}")
        self.unknown = set()
        for net in self.clock_nets:
            if connectivity.driver.get(net, ("port",))[0] != "port":
                self.unknown.add(net_id(net))
        for name, instance in netlist.instances.items():
            kind = self.kind[name]
            for pin, direction in self.directions[instance.master].items():
                bits = instance.pins.get(pin)
                if direction != "OUTPUT" or not bits:
                    continue
                net = net_id(netlist.net(bits[0]))
                if kind == "tie":
                    self.constants[net] = self.library[instance.master]["outputs"][pin].strip() == "1"
                elif kind in ("macro", "unused spare"):
                    self.unknown.add(net)
        for net in connectivity.loads:
            if net.startswith("1'b"):
                self.constants[net_id(net)] = net.endswith("1")
            elif net not in connectivity.driver:
                self.unknown.add(net_id(net))

        # flops
        self.flops = {}
        for name, instance in netlist.instances.items():
            if self.kind[name] in ("scan flop", "other flop"):
                pins = {pin: (net_id(netlist.net(bits[0])) if bits else None) for pin, bits in instance.pins.items()}
                if pins.get("QN") is None and self.kind[name] == "scan flop":
                    raise StuckAtError(f"chain flop {name} has no QN net")
                self.flops[name] = pins
        self.scan_flops = sorted(self.chain_of, key=lambda name: self.flops[name]["QN"])
        self.other_flops = sorted(name for name in self.flops if name not in self.chain_of)

        # gates of the clock behind each chain flop: it captures only while every one of them is enabled
        self.enables = {}
        for name in self.scan_flops:
            gates = []
            net = netlist.net(netlist.instances[name].pins["CLK"][0])
            for _ in range(1000):
                source = connectivity.driver.get(net)
                if source is None or source[0] == "port":
                    break
                instance = netlist.instances[source[0]]
                if self.kind[instance.name] == "clock gate":
                    pins = self.directions[instance.master]
                    gates.append(tuple(net_id(netlist.net(instance.pins[pin][0])) for pin in sorted(pins)
                                       if pins[pin] == "INPUT" and pin not in clock_pins.get(instance.master, ())
                                       and instance.pins.get(pin)))
                    follow = sorted(clock_pins.get(instance.master, ()))
                else:
                    follow = [pin for pin, direction in self.directions[instance.master].items()
                              if direction != "OUTPUT" and instance.pins.get(pin)]
                if len(follow) != 1:
                    raise StuckAtError(f"clock of {name}: cannot trace through {instance.name} ({instance.master})")
                net = netlist.net(instance.pins[follow[0]][0])
            self.enables[name] = gates

        # logic nodes, one a cell output, in level order
        compiled = {}
        self.nodes = []
        self.cell_nodes = {}
        drivers = {}
        for name, instance in netlist.instances.items():
            if self.kind[name] != "logic":
                continue
            for pin, function in sorted(self.library[instance.master]["outputs"].items()):
                bits = instance.pins.get(pin)
                if not bits:
                    continue
                key = (instance.master, pin)
                if key not in compiled:
                    compiled[key] = compile_three_valued(function)
                names, evaluate = compiled[key]
                inputs = []
                for input_pin in names:
                    bits_in = instance.pins.get(input_pin)
                    inputs.append(net_id(netlist.net(bits_in[0])) if bits_in else None)
                output = net_id(netlist.net(bits[0]))
                drivers[output] = len(self.nodes)
                self.cell_nodes.setdefault(name, []).append(len(self.nodes))
                self.nodes.append([name, pin, output, names, inputs, evaluate, 0])
        self.order = self.levelize(drivers)
        self.node_loads = [[] for _ in self.names]
        for index, node in enumerate(self.nodes):
            for net in set(node[4]):
                if net is not None:
                    self.node_loads[net].append(index)

        # observation points: chain flops by their data, scan and enable nets, and output ports
        self.flop_loads = [[] for _ in self.names]
        for name in self.scan_flops:
            pins = self.flops[name]
            nets = {pins.get(pin) for pin in ("D", "SI", "SE")} | {net for gate in self.enables[name] for net in gate}
            for net in nets - {None}:
                self.flop_loads[net].append(name)
        self.port_loads = [[[], []] for _ in self.names]
        for port, direction in netlist.ports.items():
            if direction == "input":
                continue
            for bit in netlist.bits_of(port):
                net = net_id(netlist.net(bit))
                self.port_loads[net][SHIFT if port == SCAN_OUT else CAPTURE].append(bit)

    def levelize(self, drivers):
        waiting = {}
        ready = []
        level = [0] * len(self.names)
        for index, node in enumerate(self.nodes):
            count = sum(1 for net in node[4] if net in drivers)
            waiting[index] = count
            if not count:
                ready.append(index)
        readers = {}
        for index, node in enumerate(self.nodes):
            for net in node[4]:
                if net in drivers:
                    readers.setdefault(net, []).append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            node = self.nodes[index]
            node[6] = 1 + max((level[net] for net in node[4] if net is not None), default=0)
            level[node[2]] = node[6]
            for reader in readers.get(node[2], []):
                waiting[reader] -= 1
                if not waiting[reader]:
                    ready.append(reader)
        if len(order) != len(self.nodes):
            loop = sorted(self.nodes[index][0] for index, count in waiting.items() if count)[:5]
            raise StuckAtError(f"combinational loop through {len(self.nodes) - len(order)} cell outputs, such as {loop}")
        order.sort(key=lambda index: self.nodes[index][6])
        return order

    # good machine
    def simulate(self, mode, width, generator, states):
        mask = (1 << width) - 1
        one = [0] * len(self.names)
        zero = [0] * len(self.names)
        for net, value in self.constants.items():
            one[net], zero[net] = (mask, 0) if value else (0, mask)
        for net in self.random_inputs:
            word = generator.getrandbits(width)
            one[net], zero[net] = word, ~word & mask
        for net, values in self.held.items():
            one[net], zero[net] = (mask, 0) if values[mode] else (0, mask)
        for net in self.unknown:
            one[net] = zero[net] = 0
        self.state = {}
        for name in self.scan_flops:
            word = generator.getrandbits(width)
            self.state[name] = (word, ~word & mask)
            net = self.flops[name]["QN"]
            one[net], zero[net] = ~word & mask, word
        for name in self.other_flops:
            net = self.flops[name].get("QN")
            if net is not None:
                value = states.get(name)
                one[net], zero[net] = (0, 0) if value is None else ((0, mask) if value else (mask, 0))
        for index in self.order:
            _, _, output, _, inputs, evaluate, _ = self.nodes[index]
            arguments = []
            for net in inputs:
                arguments += (one[net], zero[net]) if net is not None else (0, 0)
            one[output], zero[output] = evaluate(mask, *arguments)
        self.mask, self.one, self.zero, self.mode = mask, one, zero, mode
        self.captured = {name: self.capture(name, {}) for name in self.scan_flops}

    def value(self, net, faulty):
        if net is None:
            return 0, 0
        found = faulty.get(net)
        return found if found is not None else (self.one[net], self.zero[net])

    def capture(self, name, faulty, forced=None):
        """What a chain flop holds after the clock pulse: its state while a gate of its clock is off."""
        pins = self.flops[name]
        values = {pin: self.value(pins.get(pin), faulty) for pin in ("D", "SI", "SE")}
        if forced:
            values[forced[0]] = forced[1]
        enable = (self.mask, 0)
        for gate in self.enables[name]:
            on = (0, self.mask)
            for net in gate:
                value = self.value(net, faulty)
                on = (on[0] | value[0], on[1] & value[1])
            enable = (enable[0] & on[0], enable[1] | on[1])
        return mux(enable, mux(values["SE"], values["SI"], values["D"]), self.state[name])

    def settle_other_flops(self, width, seed):
        """Values that the flops on no chain take during the shift, with rst_n low: constant or unknown."""
        states = {}
        for _ in range(20):
            self.simulate(SHIFT, width, random.Random(seed), states)
            update = {}
            for name in self.other_flops:
                net = self.flops[name].get("D")
                one, zero = (self.one[net], self.zero[net]) if net is not None else (0, 0)
                update[name] = 1 if one == self.mask else 0 if zero == self.mask else None
            if update == states:
                return states
            states = update
        raise StuckAtError("the flops on no chain do not settle during the shift")

    # faulty machine
    def propagate(self, fault):
        """Mask of the patterns that detect the fault, and whether the fault site ever differs."""
        kind, name, pin, stuck = fault
        mask = self.mask
        stuck_value = (mask, 0) if stuck else (0, mask)
        faulty = {}
        heap = []
        seen = set()
        flops = set()
        ports = set()
        forced = None

        def changed(net, value):
            faulty[net] = value
            for reader in self.node_loads[net]:
                if reader not in seen:
                    seen.add(reader)
                    heapq.heappush(heap, (self.nodes[reader][6], reader))
            flops.update(self.flop_loads[net])
            ports.update(self.port_loads[net][self.mode])

        net = self.pin_net(name, pin)
        if net is None:
            return 0, False
        good = (self.one[net], self.zero[net])
        excited = (good[0] & stuck_value[1]) | (good[1] & stuck_value[0]) | (~(good[0] | good[1]) & mask)
        if not excited:
            return 0, False
        excited = bool((good[0] & stuck_value[1]) | (good[1] & stuck_value[0]))
        if kind == "output":
            changed(net, stuck_value)
        elif self.kind[name] == "logic":
            for index in self.cell_nodes.get(name, []):
                node = self.nodes[index]
                arguments = []
                for input_pin, input_net in zip(node[3], node[4]):
                    arguments += stuck_value if input_pin == pin else self.value(input_net, faulty)
                result = node[5](mask, *arguments)
                if result != (self.one[node[2]], self.zero[node[2]]):
                    changed(node[2], result)
        elif self.kind[name] == "scan flop":
            flops.add(name)
            forced = (pin, stuck_value)
        else:
            return 0, excited

        while heap:
            _, index = heapq.heappop(heap)
            _, _, output, _, inputs, evaluate, _ = self.nodes[index]
            arguments = []
            for input_net in inputs:
                arguments += self.value(input_net, faulty)
            result = evaluate(mask, *arguments)
            if result != (self.one[output], self.zero[output]):
                changed(output, result)

        detected = 0
        for flop in flops:
            good_one, good_zero = self.captured[flop]
            bad_one, bad_zero = self.capture(flop, faulty, forced if flop == name else None)
            detected |= (good_one & bad_zero) | (good_zero & bad_one)
        for bit in ports:
            net = self.ids[self.netlist.net(bit)]
            bad_one, bad_zero = faulty[net]
            detected |= (self.one[net] & bad_zero) | (self.zero[net] & bad_one)
        return detected, excited

    def pin_net(self, name, pin):
        bits = self.netlist.instances[name].pins.get(pin)
        return self.ids.get(self.netlist.net(bits[0])) if bits else None


FAULT_CLASSES = ("logic", "scan flop", "other flop")


def fault_list(model):
    faults = []
    for name, instance in sorted(model.netlist.instances.items()):
        kind = model.kind[name]
        if kind not in FAULT_CLASSES:
            continue
        for pin, direction in sorted(model.directions[instance.master].items()):
            if pin == "CLK" or not instance.pins.get(pin):
                continue
            if kind == "other flop" and pin not in ("D", "QN"):
                continue
            for stuck in (0, 1):
                faults.append(("output" if direction == "OUTPUT" else "input", name, pin, stuck))
    return faults


def block_sizes(patterns, first, largest):
    sizes = []
    size = min(first, patterns)
    while sum(sizes) < patterns:
        sizes.append(min(size, largest, patterns - sum(sizes)))
        size = sum(sizes)
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--used", help="record of the spare cells that the metal-only change uses")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--first-block", type=int, default=1024)
    parser.add_argument("--largest-block", type=int, default=16384, help="patterns simulated at once, for memory")
    parser.add_argument("--shift-patterns", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=600, help="seconds")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--undetected", help="list of the undetected faults")
    args = parser.parse_args()
    start = time.time()

    def check_time(what):
        if time.time() - start > args.timeout:
            raise StuckAtError(f"time-out: {what} still running after {args.timeout:.0f} s")

    model = Capture(args)
    faults = fault_list(model)
    check_time("reading")
    lines = [f"netlist   {args.netlist}", f"chains    {args.chains}", f"used      {args.used or '-'}"]
    lines.append(f"cells     {len(model.netlist.instances)}, logic outputs {len(model.nodes)}, "
                 f"levels {max(node[6] for node in model.nodes)}, chain flops {len(model.scan_flops)}, "
                 f"flops on no chain {len(model.other_flops)}, pseudo-inputs {len(model.random_inputs)} ports "
                 f"+ {len(model.scan_flops)} chain flops")

    # flops on no chain
    states = model.settle_other_flops(1024, args.seed)
    lines.append("flops on no chain, value held at capture:")
    for name in model.other_flops:
        value = states[name]
        lines.append(f"  {name:48s} {'unknown' if value is None else value}")

    # The shift runs first and over every fault, so that the capture's figures by pattern count stay exact.
    # It finds the faults of the scan path itself: chain flop outputs, scan inputs, scan enables.
    shifted = {}
    if args.shift_patterns:
        model.simulate(SHIFT, args.shift_patterns, random.Random(args.seed + 1), states)
        for number, fault in enumerate(faults):
            detected, _ = model.propagate(fault)
            if detected:
                shifted[fault] = (detected & -detected).bit_length() - 1
            if not number % 2000:
                check_time("fault simulation of the shift")
        print(f"stuck_at: shift, {len(shifted)} of {len(faults)} faults detected, {time.time() - start:.0f} s",
              flush=True)

    # capture cycle, in blocks of growing size, with fault dropping
    captured = {}
    excited = set()
    done = 0
    generator = random.Random(args.seed)
    x_flops = None
    for size in block_sizes(args.patterns, args.first_block, args.largest_block):
        model.simulate(CAPTURE, size, generator, states)
        check_time("the good machine")
        if x_flops is None:
            x_ports = [bit for net, loads in enumerate(model.port_loads) for bit in loads[CAPTURE]
                       if not (model.one[net] | model.zero[net])]
            if x_ports:
                raise StuckAtError(f"output {x_ports[0]} of the good machine is unknown in every pattern "
                                   f"({len(x_ports)} such outputs)")
            x_flops = [name for name, value in model.captured.items() if not (value[0] | value[1])]
        for number, fault in enumerate(faults):
            if fault in captured:
                continue
            detected, active = model.propagate(fault)
            if active:
                excited.add(fault)
            if detected:
                captured[fault] = done + (detected & -detected).bit_length() - 1
            if not number % 2000:
                check_time(f"fault simulation at {done + size} patterns")
        done += size
        print(f"stuck_at: {done} patterns, {len(captured)} of {len(faults)} faults detected, "
              f"{time.time() - start:.0f} s", flush=True)
    elapsed = time.time() - start

    # report
    detected = set(shifted) | set(captured)
    new_faults = [fault for fault in faults if fault[1] in model.used]
    lines.append(f"patterns  {args.patterns} capture (seed {args.seed}) and {args.shift_patterns} shift, "
                 f"run time {elapsed:.0f} s")
    lines.append(f"chain flops whose captured value is unknown in every pattern: {len(x_flops)}")
    lines.append("")
    lines.append(f"{'class':32s} {'cells':>7s} {'faults':>8s} {'detected':>9s} {'undetected':>11s} {'coverage':>9s}")
    rows = [("combinational logic", lambda fault: model.kind[fault[1]] == "logic"),
            ("chain flops", lambda fault: model.kind[fault[1]] == "scan flop"),
            ("flops on no chain", lambda fault: model.kind[fault[1]] == "other flop"),
            ("all modelled", lambda fault: True),
            ("new logic (used spares)", lambda fault: fault[1] in model.used)]
    for label, selection in rows:
        chosen = [fault for fault in faults if selection(fault)]
        found = sum(1 for fault in chosen if fault in detected)
        cells = len({fault[1] for fault in chosen})
        lines.append(f"{label:32s} {cells:7d} {len(chosen):8d} {found:9d} {len(chosen) - found:11d} "
                     f"{percent(found, len(chosen)):>9s}")
    lines.append(f"detected in the capture cycle {len(captured)}, by the shift {len(shifted)}, "
                 f"by the shift alone {len(detected) - len(captured)}")
    lines.append("")
    lines.append(f"{'not modelled':32s} {'cells':>7s} {'pins':>8s}")
    for kind, label in [("clock", "clock buffers and inverters"), ("clock gate", "clock gates"),
                        ("tie", "tie cells"), ("physical", "physical cells"), ("unused spare", "unused spare cells"),
                        ("macro", "SRAM macros")]:
        names = [name for name, value in model.kind.items() if value == kind]
        pins = sum(len(model.netlist.instances[name].pins) for name in names)
        lines.append(f"{label:32s} {len(names):7d} {pins:8d}")
    lines.append("")
    lines.append("coverage by capture patterns, with and without the faults that the shift detects:")
    lines.append(f"{'patterns':>10s} {'whole block':>12s} {'capture only':>13s} {'new logic':>10s}")
    checkpoints = sorted({1 << power for power in range(8, 40) if 1 << power <= args.patterns} | {args.patterns})
    for size in checkpoints:
        early = {fault for fault, index in captured.items() if index < size}
        whole = len(early | set(shifted))
        new = sum(1 for fault in new_faults if fault in early or fault in shifted)
        lines.append(f"{size:10d} {percent(whole, len(faults)):>12s} {percent(len(early), len(faults)):>13s} "
                     f"{percent(new, len(new_faults)):>10s}")
    if new_faults:
        lines.append("")
        lines.append("new logic, fault by fault:")
    for fault in new_faults:
        kind, name, pin, stuck = fault
        if fault in captured:
            status = f"detected, capture pattern {captured[fault]}"
        elif fault in shifted:
            status = f"detected, shift cycle {shifted[fault]}"
        elif fault in excited:
            status = "undetected, excited but not observed"
        else:
            status = "undetected, never excited"
        held = " (held pin)" if pin in model.held_pins.get(name, ()) else ""
        lines.append(f"  {name:24s} {model.netlist.instances[name].master:22s} {model.used[name]:40s} "
                     f"{pin:3s} s-a-{stuck}  {status}{held}")
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    if args.undetected:
        with open(args.undetected, "w") as out:
            out.write("instance\tmaster\tclass\tpin\tstuck\texcited\n")
            for fault in faults:
                if fault not in detected:
                    out.write(f"{fault[1]}\t{model.netlist.instances[fault[1]].master}\t{model.kind[fault[1]]}\t"
                              f"{fault[2]}\t{fault[3]}\t{'yes' if fault in excited else 'no'}\n")
    return 0


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}%" if whole else "-"


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (StuckAtError, NetlistError) as error:
        sys.exit(f"stuck_at: {error}")
