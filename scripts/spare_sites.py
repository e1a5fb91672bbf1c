#!/usr/bin/env python3
"""Sites of the spare-cell clusters on a globally placed layout, and each spare cell's place in its cluster."""

import argparse
import math
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import PHYSICAL_ONLY, lef_sites, lef_sizes, lef_statements  # noqa: E402
from spares import Domains, Layout  # noqa: E402

SAMPLE_STEP = 1.5
SAMPLE_ROWS = 3
CANDIDATE_ROWS = 4


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        site, x, y, orient, count, step = match.groups()
        right = int(x) + int(count) * int(step)
        rows.append((int(y) / units, int(x) / units, right / units, orient, int(step) / units, site))
    if not rows:
        raise SystemExit("spare_sites: the layout has no rows")

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    fixed = []
    placed = {}
    for entry in section.split(";")[1:]:
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise SystemExit(f"spare_sites: component entry not understood: {entry.strip()[:80]}")
        name, master = words[1], words[2]
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not match:
            raise SystemExit(f"spare_sites: {name} is not placed")
        status, x, y, orient = match.groups()
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", entry)
        halo = [int(value) / units for value in halo.groups()] if halo else [0.0] * 4
        placed[name] = (master, int(x) / units, int(y) / units, orient)
        if status != "PLACED":
            fixed.append((name, master, int(x) / units, int(y) / units, orient, halo))

    blockages = []
    if "\nBLOCKAGES" in text:
        section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for entry in section.split(";")[1:]:
            if "PLACEMENT" not in entry:
                continue
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                blockages.append(tuple(int(value) / units for value in box))

    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split(";")[1:]:
        name = re.search(r"-\s+(\S+)", entry)
        if re.search(r"\+ (SPECIAL|USE (POWER|GROUND))", entry):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if name and place:
            pins[name.group(1)] = (int(place.group(1)) / units, int(place.group(2)) / units)
    return rows, fixed, placed, blockages, pins


def macro_pins(lefs):
    """{master: [(x, y)]} centres of each block's signal pins, in the master's own frame."""
    pins = {}
    supplies = set()
    blocks = set()
    for master, pin, words in lef_statements(lefs):
        if pin is None and words[:2] == ["CLASS", "BLOCK"]:
            blocks.add(master)
        elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            supplies.add((master, pin))
        elif pin and words[0] == "RECT" and len(words) == 5:
            lx, ly, ux, uy = (float(value) for value in words[1:])
            pins.setdefault(master, {}).setdefault(pin, ((lx + ux) / 2, (ly + uy) / 2))
    return {master: [xy for pin, xy in pins.get(master, {}).items() if (master, pin) not in supplies]
            for master in blocks}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the same stage's Verilog, for the cells' clock domains")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cluster", nargs="+", required=True, help="MASTER:COUNT for each kind of spare cell")
    parser.add_argument("--tie", required=True, help="master of the tie cell that holds the cluster's inputs")
    parser.add_argument("--radius", type=float, required=True, help="Manhattan radius that one cluster covers, um")
    parser.add_argument("--margin", type=float, required=True, help="room around the cells that the clusters cover, um")
    parser.add_argument("--cover-core", action="append", default=[], metavar="DOMAIN",
                        help="a clock domain whose clusters cover the whole free core, not only the room of its cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    rows, fixed, placed, blockages, port_pins = read_def(args.def_file)
    fixed_names = {entry[0] for entry in fixed}
    rows.sort()
    site = rows[0][4]

    # The rows are split around the macros, so several share a y. The row height is the site's, and the
    # rows must step by it.
    site_names = {row[5] for row in rows}
    site_sizes = lef_sites(args.lef)
    if len(site_names) != 1 or not site_names <= set(site_sizes):
        raise SystemExit(f"spare_sites: the rows use the sites {sorted(site_names)}, one LEF site expected")
    row_height = site_sizes[site_names.pop()][1]
    ys = sorted({round(row[0], 4) for row in rows})
    pitch = min((upper - lower for lower, upper in zip(ys, ys[1:])), default=row_height)
    if abs(pitch - row_height) > 1e-4:
        raise SystemExit(f"spare_sites: the rows lie {pitch:.4f} um apart, their site is {row_height} um high")

    # obstacles: fixed cells with their halos, and placement blockages
    obstacles = list(blockages)
    for name, master, x, y, orient, halo in fixed:
        if master not in sizes:
            raise SystemExit(f"spare_sites: no LEF size for {master}")
        width, height = sizes[master]
        obstacles.append((x - halo[0], y - halo[1], x + width + halo[2], y + height + halo[3]))
    obstacles = numpy.array(obstacles)

    def free(lx, ly, ux, uy):
        return not numpy.any((obstacles[:, 0] < ux - 1e-6) & (obstacles[:, 2] > lx + 1e-6) &
                             (obstacles[:, 1] < uy - 1e-6) & (obstacles[:, 3] > ly + 1e-6))

    # row segments by height, free of obstacles
    segments = {}
    for y, lx, ux, orient, step, _ in rows:
        segments.setdefault(round(y, 4), []).append((lx, ux, orient))
    row_ys = sorted(segments)

    # cluster cells and the width of one cluster row
    cells = []
    for item in args.cluster:
        master, count = item.split(":")
        if master not in sizes:
            raise SystemExit(f"spare_sites: no LEF size for {master}")
        kind = re.sub(r"(x\d.*|xp\d.*)$", "", master.split("_ASAP7")[0]).lower()
        cells += [(f"{kind}_{index}", master) for index in range(int(count))]
    cells.append(("tie", args.tie))
    if args.tie not in sizes:
        raise SystemExit(f"spare_sites: no LEF size for {args.tie}")
    total_width = sum(sizes[master][0] for _, master in cells)
    half_width = total_width / 2

    # sample points of the free core, and candidate anchors where a cluster's two rows are free
    def sample(every_rows):
        points = []
        for index in range(0, len(row_ys), every_rows):
            y = row_ys[index]
            for lx, ux, orient in segments[row_ys[index]]:
                x = lx + SAMPLE_STEP / 2
                while x < ux:
                    if free(x - 0.01, y, x + 0.01, y + row_height):
                        points.append((x, y + row_height / 2))
                    x += SAMPLE_STEP
        return numpy.array(points)

    points = sample(SAMPLE_ROWS)
    candidates = []
    for index in range(0, len(row_ys) - 1, CANDIDATE_ROWS):
        y = row_ys[index]
        for lx, ux, orient in segments[y]:
            x = lx
            while x + half_width + 1.0 < ux:
                if free(x, y, x + half_width + 1.0, y + 2 * row_height):
                    candidates.append((x + half_width / 2, y + row_height))
                x += SAMPLE_STEP
    candidates = numpy.array(candidates)
    if not len(points) or not len(candidates):
        raise SystemExit("spare_sites: no free room in the core")

    def cover(targets, label):
        reach = (numpy.abs(candidates[:, None, 0] - targets[None, :, 0]) +
                 numpy.abs(candidates[:, None, 1] - targets[None, :, 1])) <= args.radius
        uncovered = numpy.ones(len(targets), dtype=bool)
        if not numpy.all(reach.any(axis=0)):
            raise SystemExit(f"spare_sites: {label}: {int((~reach.any(axis=0)).sum())} points out of any site's reach")
        chosen = []
        while uncovered.any():
            gains = reach[:, uncovered].sum(axis=1)
            best = int(numpy.argmax(gains))
            chosen.append(best)
            uncovered &= ~reach[best]
        # Greedy covering leaves sites to spare: a site whose points the others cover goes, and so do two
        # neighbours that one site can stand in for.
        improved = True
        while improved:
            improved = False
            for site_index in list(chosen):
                others = [other for other in chosen if other != site_index]
                if others and reach[others].any(axis=0).all():
                    chosen = others
                    improved = True
            counts = reach[chosen].sum(axis=0)
            for first in range(len(chosen)):
                for second in range(first + 1, len(chosen)):
                    a, b = chosen[first], chosen[second]
                    if numpy.abs(candidates[a] - candidates[b]).sum() > 4 * args.radius:
                        continue
                    alone = (counts - reach[a] - reach[b]) == 0
                    stand_ins = numpy.flatnonzero(reach[:, alone].all(axis=1))
                    if len(stand_ins):
                        chosen = [index for index in chosen if index not in (a, b)] + [int(stand_ins[0])]
                        improved = True
                        break
                if improved:
                    break
        return [tuple(candidates[index]) for index in sorted(chosen, key=lambda index: tuple(candidates[index]))]

    # The clusters of each domain cover the room around its cells, since the tree and repair add their
    # buffers beside the cells they serve.
    def near(centres, margin):
        """Which sample points lie within the margin (Manhattan) of a centre, on a 1 um raster."""
        reach = int(math.ceil(margin))
        size_x = int(max(points[:, 0].max(), centres[:, 0].max())) + 2 * reach + 2
        size_y = int(max(points[:, 1].max(), centres[:, 1].max())) + 2 * reach + 2
        raster = numpy.zeros((size_x, size_y), dtype=bool)
        inside = (centres[:, 0] >= 0) & (centres[:, 1] >= 0)
        raster[centres[inside, 0].astype(int) + reach, centres[inside, 1].astype(int) + reach] = True
        grown = numpy.zeros_like(raster)
        for dx in range(-reach, reach + 1):
            for dy in range(-(reach - abs(dx)), reach - abs(dx) + 1):
                grown[max(dx, 0):size_x + min(dx, 0), max(dy, 0):size_y + min(dy, 0)] |= \
                    raster[max(-dx, 0):size_x - max(dx, 0), max(-dy, 0):size_y - max(dy, 0)]
        return grown[points[:, 0].astype(int) + reach, points[:, 1].astype(int) + reach]

    # Each cell's clock domain, by the same rules as the final layout's check (scripts/spares.py). A
    # port takes the domains of the cells on its net, since the tree stage puts a buffer beside its pin.
    layout = Layout(args.def_file, args.netlist, args.lef)
    names = [name for name, instance in layout.netlist.instances.items()
             if not PHYSICAL_ONLY.match(instance.master) and instance.master not in layout.blocks]
    domains = Domains(layout, ["clk", "pclk"], set(names), {name for name in layout.netlist.instances
                                                            if layout.netlist.instances[name].master in layout.blocks})
    centres = {"clk": [], "pclk": []}
    for name in names:
        master, x, y, _ = layout.components[name]
        x, y = x / layout.units, y / layout.units
        for domain in domains.of[name]:
            centres.get(domain, centres["clk"]).append((x + sizes[master][0] / 2, y + sizes[master][1] / 2))
    bits = {bit for port in layout.netlist.ports for bit in layout.netlist.bits_of(port)}
    for port, (x, y) in port_pins.items():
        if port not in bits:
            raise SystemExit(f"spare_sites: the layout's pin {port} is no port bit of the netlist")
        net = layout.netlist.net(port)
        members = layout.connectivity.loads.get(net, [])
        driver = layout.connectivity.driver.get(net)
        # The port's buffer goes to the free room nearest to the pin, which for the west edge lies past
        # lane 0's stream buffer.
        nearest = points[int(numpy.argmin(numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y)))]
        for name, _ in members + ([driver] if driver else []):
            for domain in domains.of.get(name, ()):
                if domain in centres:
                    centres[domain].append(tuple(nearest))

    # The tree stage puts a clock buffer beside each SRAM clock pin, outside the halo, and hold repair
    # puts delay cells beside the SRAM inputs, so the room in front of every SRAM pin is covered too.
    pins_of = macro_pins(args.lef)
    for name, master, x, y, orient, halo in fixed:
        if master not in pins_of:
            continue
        width, height = sizes[master]
        for px, py in pins_of[master]:
            if orient in ("FN", "MY"):
                px = width - px
            elif orient not in ("N", "R0"):
                raise SystemExit(f"spare_sites: macro {name} is turned {orient}")
            side = -(halo[0] + 1.0) if px < width / 2 else width + halo[2] + 1.0
            centres["clk"].append((x + side, y + py))

    sites = []
    coverage = []
    for domain in ("clk", "pclk"):
        if not centres[domain]:
            raise SystemExit(f"spare_sites: no cell of {domain}")
        if domain in args.cover_core:
            targets = points
        else:
            targets = points[near(numpy.array(centres[domain]), args.margin)]
        chosen = cover(targets, domain)
        anchors = numpy.array(chosen)
        farthest = (numpy.abs(anchors[:, None, 0] - targets[None, :, 0]) +
                    numpy.abs(anchors[:, None, 1] - targets[None, :, 1])).min(axis=0).max()
        coverage.append(f"{domain}: {len(chosen)} clusters over {len(targets)} points, the farthest point"
                        f" {farthest:.2f} um from its nearest anchor (radius {args.radius} um)")
        sites += [(domain, site) for site in chosen]

    # cells of each cluster: two rows from the anchor's row, filled left to right around the anchor, each cell
    # stepping past obstacles and the cells before it
    taken = []
    lines = []
    report = [f"clusters {len(sites)}, {len(cells)} cells each, {total_width:.3f} um of row each", *coverage]
    counters = {}
    for domain, (cx, cy) in sites:
        counters[domain] = counters.get(domain, 0) + 1
        cluster = f"spare_{domain}_{counters[domain]:02d}"
        row_index = min(range(len(row_ys)), key=lambda index: abs(row_ys[index] + row_height - cy))
        rows_used = [row_ys[row_index], row_ys[min(row_index + 1, len(row_ys) - 1)]]
        x_start = site * round((cx - half_width / 2) / site)
        cursor = [x_start, x_start]
        filled = [0.0, 0.0]
        for name, master in cells:
            which = 0 if filled[0] <= filled[1] else 1
            y = rows_used[which]
            width, height = sizes[master]
            x = cursor[which]
            for _ in range(2000):
                orient = next((o for lx, ux, o in segments[y] if lx <= x and x + width <= ux), None)
                clear = orient is not None and free(x, y, x + width, y + height) and not any(
                    x < tx + tw - 1e-6 and tx < x + width - 1e-6 and abs(ty - y) < 1e-6 for tx, ty, tw in taken)
                if clear:
                    break
                x += site
            else:
                raise SystemExit(f"spare_sites: no room for {cluster}_{name} near {cx:.1f} {cy:.1f}")
            taken.append((x, y, width))
            cursor[which] = x + width
            filled[which] += width
            lines.append(f"{domain}\t{cluster}\t{cluster}_{name}\t{master}\t{x:.3f}\t{y:.3f}\t{orient}")
        report.append(f"{cluster:16s} {domain:5s} centre {cx:8.2f} {cy:6.2f}")
    Path(args.out).write_text("# Generated by scripts/spare_sites.py: domain, cluster, instance, master, x, y, orientation\n" +
                              "\n".join(lines) + "\n")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
