#!/usr/bin/env python3
"""Floorplan and scan targets of cranberry_sic, read from the layout's DEF files and flow/settings.mk."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import lef_sizes  # noqa: E402

UPRIGHT = {"N", "FN", "S", "FS"}
HALO_UM = 2.0
UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE = 1.0
SITE_WIDTH_UM = 0.054
ROW_HEIGHT_UM = 0.27
CHAIN_BALANCE = 1.10

NORTH_PORTS = ("s_smp_", "s_coef_")
SOUTH_PORTS = ("m_sym_",)
WEST_PORTS = ("clk", "rst_n", "pclk", "presetn", "paddr", "psel", "penable", "pwrite", "pwdata",
              "prdata", "pready", "pslverr", "irq", "scan_en", "scan_mode", "scan_in", "scan_out")


class Result:
    def __init__(self, pending=None):
        self.failed = 0
        self.passed = 0
        self.open = 0
        self.pending = dict(pending or {})
        self.seen = set()

    # A miss listed in the pending file is printed as open with its reason. A listed item that
    # passes, or that names no check, fails, so that the list stays true.
    def check(self, name, ok, detail):
        self.seen.add(name)
        if name in self.pending:
            if ok:
                print(f"FAIL {name}: {detail}; it passes, so its pending row must go")
                self.failed += 1
            else:
                print(f"OPEN {name}: {detail} (pending: {self.pending[name]})")
                self.open += 1
            return
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def close(self):
        for name in sorted(set(self.pending) - self.seen):
            print(f"FAIL {name}: listed as pending, but no such check ran")
            self.failed += 1
        print(f"{self.passed} passed, {self.open} open, {self.failed} failed")
        return 1 if self.failed else 0


# rows of the pending file that name this script's checks
PENDING_PREFIX = "check_layout/"


def pending_rows(path):
    rows = {}
    if path is None:
        return rows
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0].startswith(PENDING_PREFIX):
                rows[fields[0][len(PENDING_PREFIX):]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


# DEF reader
class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in box.groups())
        self.components = {}
        section = self._section(text, "COMPONENTS")
        for entry in section.split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = words[1], words[2]
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            location = None
            if placed:
                location = (int(placed.group(1)) / self.units, int(placed.group(2)) / self.units, placed.group(3))
            self.components[name] = (master, location)
        self.pins = {}
        section = self._section(text, "PINS")
        for entry in section.split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            layers = re.findall(r"\+ LAYER (\S+)", entry)
            location = (int(placed.group(1)) / self.units, int(placed.group(2)) / self.units) if placed else None
            self.pins[words[1]] = (location, layers, re.search(r"\+ NET (\S+)", entry).group(1) if "+ NET" in entry else words[1])
        self.nets = {}
        section = self._section(text, "NETS")
        for entry in re.split(r";\s*\n", section):
            match = re.match(r"\s*- (\S+)", entry)
            if not match:
                continue
            head = entry.split("+")[0]
            self.nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def core(self, margin):
        x0, y0, x1, y1 = self.die
        return x0 + margin, y0 + margin, x1 - margin, y1 - margin


def footprint(location, size):
    x, y, orient = location
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def check_floorplan(result, floorplan, sizes, margin, aspect_target):
    design = Def(floorplan)
    x0, y0, x1, y1 = design.core(margin)
    core_area = (x1 - x0) * (y1 - y0)
    cell_area = 0.0
    macro_area = 0.0
    for master, _ in design.components.values():
        if master not in sizes:
            result.check("floorplan/masters", False, f"no LEF size for {master}")
            return
        width, height = sizes[master]
        if master.startswith(("fakeram", "fakeregfile")):
            macro_area += width * height
        else:
            cell_area += width * height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    result.check("floorplan/utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2),"
                 f" target {UTILIZATION_PCT}% +- {UTILIZATION_TOLERANCE}")
    # the core's width against the target ratio times its height, within one site and one row
    width, height = x1 - x0, y1 - y0
    tolerance = SITE_WIDTH_UM + aspect_target * ROW_HEIGHT_UM
    result.check("floorplan/aspect", abs(width - aspect_target * height) <= tolerance + 1e-6,
                 f"core {width:.2f} x {height:.2f} um, ratio {width / height:.3f}, target {aspect_target:g} within"
                 f" one site and one row ({tolerance:.3f} um of width)")


def check_placed(result, placed, sizes, margin, stream_buffer, coef_buffer):
    design = Def(placed)
    die_x0, die_y0, die_x1, die_y1 = design.die
    x0, y0, x1, y1 = design.core(margin)

    # macros
    streams, coefs = [], []
    for name, (master, location) in design.components.items():
        if master == stream_buffer:
            streams.append((name, location))
        elif master == coef_buffer:
            coefs.append((name, location))
    result.check("macros/count", len(streams) == 4 and len(coefs) == 4,
                 f"{len(streams)} stream buffers, {len(coefs)} coefficient buffers")
    bad = [f"{name} {location[2] if location else 'unplaced'}" for name, location in streams + coefs
           if location is None or location[2] not in UPRIGHT]
    result.check("macros/orientation", not bad, "all unrotated or mirrored" if not bad else ", ".join(bad))
    if bad:
        return design
    boxes = {name: footprint(location, sizes[design.components[name][0]]) for name, location in streams + coefs}
    outside = [name for name, box in boxes.items()
               if box[0] < x0 - 1e-6 or box[1] < y0 - 1e-6 or box[2] > x1 + 1e-6 or box[3] > y1 + 1e-6]
    result.check("macros/inside_core", not outside, "inside" if not outside else ", ".join(outside))

    def lane_of(name):
        match = re.search(r"lane\D*(\d+)", name)
        return int(match.group(1)) if match else -1

    order = [lane_of(name) for name, _ in sorted(streams, key=lambda item: item[1][0])]
    result.check("macros/lane_order", order == [0, 1, 2, 3], f"stream buffers west to east by lane: {order}")
    middle_y = (y0 + y1) / 2
    south = [name for name, _ in coefs if (boxes[name][1] + boxes[name][3]) / 2 > middle_y]
    result.check("macros/coef_south", not south, "coefficient buffers in the south half" if not south else ", ".join(south))

    # keep-outs on the long sides
    intruders = []
    for name, box in boxes.items():
        halo = (box[0] - HALO_UM, box[1], box[2] + HALO_UM, box[3])
        for other, (master, location) in design.components.items():
            if other in boxes or location is None or master not in sizes:
                continue
            cell = footprint(location, sizes[master])
            if cell[0] < halo[2] - 1e-6 and cell[2] > halo[0] + 1e-6 and cell[1] < halo[3] - 1e-6 and cell[3] > halo[1] + 1e-6:
                if master.startswith("TAPCELL"):
                    continue
                intruders.append(f"{other} near {name}")
    result.check("macros/keepout", not intruders,
                 f"no cell within {HALO_UM} um of a macro's long side" if not intruders
                 else f"{len(intruders)} cells, first {intruders[:3]}")

    # pin sides
    wrong = []
    for pin, (location, layers, _) in design.pins.items():
        base = re.sub(r"\[\d+\]$", "", pin)
        if location is None:
            if base not in ("VDD", "VSS"):
                wrong.append(f"{pin} unplaced")
            continue
        x, y = location
        width = die_x1 - die_x0
        if base.startswith(NORTH_PORTS):
            ok = abs(y - die_y1) < 1.0 and abs(x - (die_x0 + width / 2)) < width / 4
            side = "north middle"
        elif base.startswith(SOUTH_PORTS):
            ok = abs(y - die_y0) < 1.0 and abs(x - (die_x0 + width / 2)) < width / 4
            side = "south middle"
        elif base in WEST_PORTS:
            ok = abs(x - die_x0) < 1.0
            side = "west"
        else:
            continue
        if not ok:
            wrong.append(f"{pin} at ({x:.2f}, {y:.2f}) not {side}")
    result.check("pins/sides", not wrong, "every port on its edge" if not wrong else f"{len(wrong)} wrong, first {wrong[:3]}")
    return design


def check_chains(result, design, chains, core_chains):
    by_pin = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            by_pin[(component, pin)] = net
    loads = design.nets
    # Spare flops are on no chain until a fix joins one (specification, section Spare cells and metal changes).
    flops = {name for name, (master, _) in design.components.items()
             if master.startswith("SDFH") and not name.startswith("spare_")}
    seen = set()
    lengths = []
    members = []
    problems = []

    def reaches(net, index, depth):
        after = loads.get(net, [])
        if ("PIN", f"scan_out[{index}]") in after or any(pin == "SI" and other in flops for other, pin in after):
            return True
        if depth == 0:
            return False
        return any(reaches(by_pin.get((other, "Y")), index, depth - 1) for other, pin in after
                   if other in design.components and pin != "Y" and other not in flops
                   and re.match(r"(BUF|INV|HB|AND2)", design.components[other][0]))
    for index in range(chains):
        port = f"scan_in[{index}]"
        net = design.pins.get(port, (None, None, None))[2]
        if net is None:
            problems.append(f"{port} missing")
            lengths.append(0)
            members.append([])
            continue
        count = 0
        guard = 0
        last = None
        members.append([])
        while guard < len(design.components) + 10:
            guard += 1
            connections = loads.get(net, [])
            scan_loads = [component for component, pin in connections if pin == "SI" and component in flops]
            if any(component == "PIN" and pin == f"scan_out[{index}]" for component, pin in connections):
                break
            if len(scan_loads) == 1:
                flop = scan_loads[0]
                if flop in seen:
                    problems.append(f"chain {index} revisits {flop}")
                    break
                seen.add(flop)
                members[-1].append(flop)
                count += 1
                last = flop
                net = by_pin.get((flop, "QN"))
                continue
            # through a buffer, inverter or the scan_mode gate
            passing = [component for component, pin in connections
                       if component != "PIN" and pin != "Y" and component not in flops
                       and re.match(r"(BUF|INV|HB|AND2)", design.components[component][0])]
            onward = [by_pin.get((component, "Y")) for component in passing
                      if reaches(by_pin.get((component, "Y")), index, 4)]
            if len(onward) != 1:
                problems.append(f"chain {index} lost at net {net} after {count} flops")
                break
            net = onward[0]
        lengths.append(count)
        if last and re.search(r"sync\S*\.stage1", last):
            problems.append(f"chain {index} ends on {last}")
    unchained = flops - seen

    # the last chain holds the pclk flops, the others the clk flops (read before the clock tree)
    pclk_net = design.pins.get("pclk", (None, None, None))[2]
    mixed = []
    for index, chain in enumerate(members):
        want_pclk = index == chains - 1
        wrong = [flop for flop in chain if (by_pin.get((flop, "CLK")) == pclk_net) != want_pclk]
        if wrong:
            mixed.append(f"chain {index}: {len(wrong)} flops of the other clock, first {wrong[0]}")
    result.check("scan/domains", pclk_net is not None and not mixed,
                 f"chain {chains - 1} on pclk, the rest on clk" if pclk_net and not mixed else f"{mixed[:3] or 'no pclk port'}")
    result.check("scan/chains", not problems and not unchained,
                 f"{chains} chains of {lengths} flops" if not problems and not unchained
                 else f"{problems[:3]}; {len(unchained)} scan flops on no chain")
    core = [length for length in lengths[:core_chains] if length]
    balanced = bool(core) and max(core) <= CHAIN_BALANCE * min(core)
    result.check("scan/balance", balanced, f"core chains {lengths[:core_chains]}, limit max/min {CHAIN_BALANCE}")


def check_settings(result, values):
    layers = values.get("SIGNAL_LAYERS", "")
    top = layers.split("-")[-1] if layers else ""
    result.check("settings/signal_layers", top == "M7", f"signal layers {layers or 'not set'}, top M7")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", action="append", help="settings files, a later one overriding an earlier")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--core-chains", type=int, default=7)
    parser.add_argument("--pending", help="the project's pending list, for rows that start with check_layout/")
    arguments = parser.parse_args()

    if arguments.pending and not os.path.exists(arguments.pending):
        print(f"FAIL inputs: {arguments.pending} missing")
        return 1
    result = Result(pending_rows(arguments.pending))
    arguments.settings = arguments.settings or ["flow/settings.mk"]
    for path in [arguments.floorplan, arguments.placed, *arguments.settings, *arguments.lef]:
        if not os.path.exists(path):
            result.check("inputs", False, f"{path} missing")
    if result.failed:
        print(f"{result.passed} passed, {result.failed} failed")
        return 1
    sizes = lef_sizes(arguments.lef)
    values = {}
    for path in arguments.settings:
        values.update(settings(path))
    for name in ("CORE_MARGIN", "CORE_ASPECT", "STREAM_BUFFER", "COEF_BUFFER"):
        if name not in values:
            result.check(f"settings/{name.lower()}", False, f"{name} not set")
    if result.failed:
        print(f"{result.passed} passed, {result.failed} failed")
        return 1
    margin = float(values["CORE_MARGIN"])
    check_floorplan(result, arguments.floorplan, sizes, margin, float(values["CORE_ASPECT"]))
    design = check_placed(result, arguments.placed, sizes, margin, values["STREAM_BUFFER"], values["COEF_BUFFER"])
    check_chains(result, design, arguments.chains, arguments.core_chains)
    check_settings(result, values)
    supply = [pin for pin, (_, layers, _) in design.pins.items() if pin in ("VDD", "VSS")]
    layers = {pin: design.pins[pin][1] for pin in supply}
    result.check("settings/supply_pins", len(supply) == 2 and all(value and set(value) == {"M9"} for value in layers.values()),
                 f"supply pins {layers or 'missing'}, on M9")
    return result.close()


if __name__ == "__main__":
    sys.exit(main())
