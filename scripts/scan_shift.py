#!/usr/bin/env python3
"""Scan shift simulation of the layout netlist through every chain."""

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Connectivity, Netlist, NetlistError, lef_directions  # noqa: E402

CHAINS = 8
MAX_CYCLES = 16384
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")

# Without the specify blocks every cell switches in zero time, and a flop behind more clock buffers
# than its chain neighbour could take the neighbour's new value on the same edge, depending on the
# simulator's order of events. Each flop output gets 20 ps so that every clock edge lands first.
FLOP_OUTPUT_DELAY = "#(0.02)"


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, figure):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {figure}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


# chain trace
def kind_of(master, pins):
    base = KIT_SUFFIX.sub("", master)
    if {"SI", "SE", "CLK"} <= set(pins):
        return "flop"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    if base.startswith("AND2"):
        return "and2"
    return None


def source_port(connectivity, net):
    """The port that drives a net through buffers only, or None."""
    for _ in range(64):
        driver = connectivity.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return re.sub(r"\[\d+\]$", "", driver[1])
        instance = connectivity.netlist.instances[driver[0]]
        if not KIT_SUFFIX.sub("", instance.master).startswith(("BUF", "HB")):
            return None
        net = connectivity.pin_net(instance.name, "A")
    return None


def trace_chain(connectivity, directions, index):
    """Walk from scan_out[index] back to scan_in[index]. Returns the flops from scan_in on and the
    number of inversions on the way."""
    netlist = connectivity.netlist
    net = netlist.net(f"scan_out[{index}]")
    flops = []
    inversions = 0
    for _ in range(len(netlist.instances) + 2):
        driver = connectivity.driver.get(net)
        if driver is None:
            raise NetlistError(f"net {net} has no driver")
        if driver[0] == "port":
            if driver[1] != f"scan_in[{index}]":
                raise NetlistError(f"chain starts at port {driver[1]}")
            flops.reverse()
            return flops, inversions
        name, pin = driver
        master = netlist.instances[name].master
        kind = kind_of(master, directions[master])
        if kind == "flop":
            flops.append(name)
            if pin == "QN":
                inversions += 1
            elif pin != "Q":
                raise NetlistError(f"chain passes {name}/{pin}")
            net = connectivity.pin_net(name, "SI")
        elif kind == "buffer":
            net = connectivity.pin_net(name, "A")
        elif kind == "inverter":
            inversions += 1
            net = connectivity.pin_net(name, "A")
        elif kind == "and2":
            a = connectivity.pin_net(name, "A")
            b = connectivity.pin_net(name, "B")
            if source_port(connectivity, b) == "scan_mode":
                net = a
            elif source_port(connectivity, a) == "scan_mode":
                net = b
            else:
                raise NetlistError(f"{name} ({master}) on the chain is not gated by scan_mode")
        else:
            raise NetlistError(f"unexpected cell {name} ({master}) on the chain")
    raise NetlistError("the chain loops")


def read_chain_file(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not words[0].isdigit():
            raise NetlistError(f"{path}:{number}: cannot read {line!r}")
        chains.setdefault(int(words[0]), []).append(words[1].replace("\\", ""))
    return chains


# cell models
def kit_models(paths):
    """Module and primitive texts of the kit's models, by name."""
    modules = {}
    primitives = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group())
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules[match.group(1)] = match.group()
    return modules, primitives


def write_models(masters, model_paths, out):
    modules, primitives = kit_models(model_paths)
    texts = ["// Kit cell models renamed to the netlist's threshold flavours, written by scripts/scan_shift.py",
             "`timescale 1ns/10ps"]
    texts += primitives.values()
    missing = []
    for master in sorted(masters):
        match = KIT_SUFFIX.search(master)
        source = KIT_SUFFIX.sub("_ASAP7_75t_R", master) if match else None
        if source not in modules:
            missing.append(master)
            continue
        text = modules[source].replace(source, master, 1)
        if "altos_dff" in text:
            text, count = re.subn(r"^(\s*buf\s*)(\(\s*QN?\s*,)", rf"\1{FLOP_OUTPUT_DELAY} \2", text, flags=re.M)
            if count != 1:
                raise NetlistError(f"model of {master}: found {count} flop outputs, expected 1")
        texts.append(text)
    Path(out).write_text("\n\n".join(texts) + "\n")
    return missing


# stimulus
def patterns(length, seed):
    fixed = ("0011" * (length // 4 + 1))[:length]
    draw = random.Random(seed)
    pseudo_random = "".join(draw.choice("01") for _ in range(length))
    return fixed, pseudo_random


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def simulate(args, results, work, level, cycles, traced):
    log = work / f"simulation_rst_n{level}.log"
    response_path = work / f"response_rst_n{level}.txt"
    command = shlex.split(args.simulate) + [f"+rst_n={level}", f"+response={response_path}"]
    start = time.time()
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        results.item(f"simulation rst_n={level}", False, f"timed out after {args.timeout} s, see {log}")
        return
    except OSError as error:
        results.item(f"simulation rst_n={level}", False, f"cannot start: {error}")
        return
    seconds = time.time() - start
    lines = response_path.read_text().split() if response_path.is_file() else []
    finished = f"scan_shift_tb: {cycles} cycles with rst_n at {level}" in log.read_text()
    if status != 0 or not finished or len(lines) != cycles:
        results.item(f"simulation rst_n={level}", False,
                     f"exit {status}, {len(lines)} of {cycles} cycles recorded, see {log}")
        return
    if any(len(line) != CHAINS for line in lines):
        results.item(f"simulation rst_n={level}", False, f"response lines are not {CHAINS} bits wide")
        return
    results.item(f"simulation rst_n={level}", True, f"{cycles} cycles of 10 ns in {seconds:.0f} s")

    # chains
    for index, (flops, inversions) in sorted(traced.items()):
        length = len(flops)
        inverting = inversions % 2 == 1
        polarity = "inverting" if inverting else "non-inverting"
        observed = "".join(line[CHAINS - 1 - index] for line in lines)
        fixed, pseudo_random = patterns(length, args.seed * 100 + index)
        for label, word, start_cycle in (("0011", fixed, length), ("random", pseudo_random, 2 * length)):
            expected = invert(word) if inverting else word
            seen = observed[start_cycle:start_cycle + length]
            wrong = [cycle for cycle, (a, b) in enumerate(zip(seen, expected)) if a != b]
            if not wrong:
                figure = f"{length} bits out after exactly {length} cycles, {polarity}"
            else:
                figure = (f"{len(wrong)} of {length} bits wrong ({polarity} expected), "
                          f"first at cycle {start_cycle + wrong[0]}")
                if label == "random":
                    found = observed.find(expected)
                    other = observed.find(invert(expected))
                    if found >= 0:
                        figure += f", the word comes out after {found - length} cycles"
                    elif other >= 0:
                        figure += f", the word comes out inverted after {other - length} cycles"
                    else:
                        figure += ", the word never comes out whole"
            results.item(f"chain {index} {label} rst_n={level}", not wrong, figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the scan stitching")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--work", required=True, help="folder for the models, stimulus and response")
    parser.add_argument("--simulate", required=True, help="simulator command line")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rst-n", nargs="+", choices=("0", "1"), default=["0", "1"],
                        help="levels of rst_n to shift at, one simulation each")
    args = parser.parse_args()

    results = Results()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in [work / "cells.v", work / "stimulus.mem", *work.glob("response*.txt"), *work.glob("simulation*.log")]:
        stale.unlink(missing_ok=True)

    # netlist and chain order
    for path in [args.netlist, args.chains, *args.lef, *args.models]:
        if not Path(path).is_file():
            results.item("inputs", False, f"missing {path}")
            return results.close()
    try:
        directions = lef_directions(args.lef)
        netlist = Netlist(args.netlist)
        connectivity = Connectivity(netlist, directions)
        listed = read_chain_file(args.chains)
    except NetlistError as error:
        results.item("netlist", False, str(error))
        return results.close()

    width = len(netlist.bits_of("scan_out")) if "scan_out" in netlist.ports else 0
    if width != CHAINS:
        results.item("netlist", False, f"scan_out has {width} bits, the testbench drives {CHAINS} chains")
        return results.close()

    traced = {}
    for index in range(CHAINS):
        try:
            flops, inversions = trace_chain(connectivity, directions, index)
        except NetlistError as error:
            results.item(f"chain {index} trace", False, str(error))
            continue
        if not flops:
            results.item(f"chain {index} trace", False, "no flop between scan_in and scan_out")
            continue
        traced[index] = (flops, inversions)
        expected = listed.get(index, [])
        if flops == expected:
            results.item(f"chain {index} order", True, f"{len(flops)} flops as in the chain file")
        else:
            where = next((position for position, (a, b) in enumerate(zip(flops, expected)) if a != b),
                         min(len(flops), len(expected)))
            results.item(f"chain {index} order", False,
                         f"netlist {len(flops)} flops, chain file {len(expected)}, first difference at position {where}")
    extra = sorted(set(listed) - set(range(CHAINS)))
    if extra:
        results.item("chain file", False, f"chains {extra} are not in the netlist's {CHAINS}")
    if not traced:
        return results.close()

    longest = max(len(flops) for flops, _ in traced.values())
    cycles = 3 * longest + 1
    if cycles > MAX_CYCLES:
        results.item("stimulus", False, f"{cycles} cycles, over the testbench's {MAX_CYCLES}")
        return results.close()

    # Each chain is filled with 0011, then with a pseudo-random word that pushes 0011 out, then with
    # zeros that push the random word out.
    streams = {}
    for index in range(CHAINS):
        length = len(traced[index][0]) if index in traced else longest
        fixed, pseudo_random = patterns(length, args.seed * 100 + index)
        streams[index] = (fixed + pseudo_random).ljust(cycles, "0")
    with open(work / "stimulus.mem", "w") as stimulus:
        stimulus.write("// Scan shift stimulus, written by scripts/scan_shift.py: one cycle a line, scan_in[7:0]\n")
        for cycle in range(cycles):
            stimulus.write("".join(streams[index][cycle] for index in reversed(range(CHAINS))) + "\n")

    masters = {instance.master for instance in netlist.instances.values()}
    macros = {master for master in masters if not KIT_SUFFIX.search(master)}
    try:
        missing = write_models(masters - macros, args.models, work / "cells.v")
    except NetlistError as error:
        results.item("cell models", False, str(error))
        return results.close()
    if missing:
        results.item("cell models", False, f"no kit model for {', '.join(missing[:5])}")
        return results.close()

    # One simulation for each level of rst_n. The test procedure holds it at 0 while the chains shift.
    for level in args.rst_n:
        simulate(args, results, work, level, cycles, traced)

    return results.close()


if __name__ == "__main__":
    sys.exit(main())
