#!/usr/bin/env python3
"""Closes the metal of a block's abstract LEF for the SoC, keeping only what the SoC's router needs."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"abstract_lef: {message}")


def number(text):
    value = float(text)
    return f"{value:.3f}".rstrip("0").rstrip(".")


def parse_rect(line):
    match = re.fullmatch(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*", line)
    if not match:
        fail(f"unparsed line: {line.strip()}")
    return tuple(float(value) for value in match.groups())


def inside(rect, box):
    return rect[0] >= box[0] and rect[1] >= box[1] and rect[2] <= box[2] and rect[3] <= box[3]


def subtract(rect, cutters):
    pieces = [rect]
    for cut in cutters:
        left = []
        for piece in pieces:
            x1, y1, x2, y2 = piece
            if not (cut[0] < x2 and x1 < cut[2] and cut[1] < y2 and y1 < cut[3]):
                left.append(piece)
                continue
            if cut[0] > x1:
                left.append((x1, y1, cut[0], y2))
            if cut[2] < x2:
                left.append((cut[2], y1, x2, y2))
            middle = (max(x1, cut[0]), min(x2, cut[2]))
            if cut[1] > y1:
                left.append((middle[0], y1, middle[1], cut[1]))
            if cut[3] < y2:
                left.append((middle[0], cut[3], middle[1], y2))
        pieces = left
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--band", type=float, required=True, help="width of the edge band with real shapes (um)")
    parser.add_argument("--clearance", type=float, required=True,
                        help="room kept free around each signal pin on its own layer (um)")
    parser.add_argument("--closed", type=lambda text: text.split(","), required=True,
                        help="layers closed over the block, with commas")
    parser.add_argument("--pins-only", type=lambda text: text.split(","), required=True,
                        help="layers that show the supply pins only, with commas")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as file:
        lines = file.read().splitlines()
    if not lines:
        fail(f"{args.source} is empty")

    macros = [index for index, line in enumerate(lines) if re.match(r"MACRO\s", line)]
    if len(macros) != 1:
        fail(f"{len(macros)} macros, expected one")
    size = next((re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for line in lines
                 if re.match(r"\s*SIZE\s", line)), None)
    if not size:
        fail("no SIZE")
    width, height = (float(value) for value in size.groups())

    # pin shapes
    pins = {}
    name = layer = None
    obs_start = obs_end = None
    for index, line in enumerate(lines):
        if match := re.match(r"  PIN (\S+)\s*$", line):
            name, layer = match.group(1), None
            pins[name] = {"use": "SIGNAL", "shapes": []}
        elif name and (match := re.match(r"  END (\S+)\s*$", line)) and match.group(1) == name:
            name = None
        elif name and (match := re.match(r"\s*USE\s+(\S+)\s*;", line)):
            pins[name]["use"] = match.group(1)
        elif name and (match := re.match(r"\s*LAYER\s+(\S+)\s*;", line)):
            layer = match.group(1)
        elif name and re.match(r"\s*RECT\s", line):
            pins[name]["shapes"].append((layer, parse_rect(line)))
        elif re.match(r"  OBS\s*$", line):
            obs_start = index
        elif obs_start is not None and obs_end is None and re.match(r"  END\s*$", line):
            obs_end = index
    if obs_start is None or obs_end is None:
        fail("no OBS section")
    if not pins:
        fail("no pins")

    # pin edges and keep-out areas, by layer
    edges = {}
    keep_out = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            side = {x1 <= 0: "west", x2 >= width: "east", y1 <= 0: "south", y2 >= height: "north"}.get(True)
            if side is None:
                fail(f"signal pin {name} does not touch the outline")
            edges.setdefault(layer, set()).add(side)
            room = args.clearance
            keep_out.setdefault(layer, []).append((x1 - room, y1 - room, x2 + room, y2 + room))
    supply = [rect for pin in pins.values() if pin["use"] in ("POWER", "GROUND") for _, rect in pin["shapes"]]

    # obstructions as found
    obstructions = {}
    order = []
    layer = None
    for line in lines[obs_start + 1:obs_end]:
        if match := re.match(r"\s*LAYER\s+(\S+)\s*;\s*$", line):
            layer = match.group(1)
            if layer not in obstructions:
                order.append(layer)
                obstructions[layer] = []
        elif re.match(r"\s*RECT\s", line):
            if layer is None:
                fail("RECT before any LAYER in OBS")
            obstructions[layer].append(parse_rect(line))
        elif line.strip():
            fail(f"unparsed line in OBS: {line.strip()}")

    for layer in args.closed:
        if layer not in obstructions:
            order.append(layer)
            obstructions[layer] = []

    # new obstructions
    band = args.band
    result = []
    for layer in order:
        if layer in args.pins_only:
            for rect in obstructions[layer]:
                if not any(inside(rect, pin) for pin in supply):
                    fail(f"obstruction {rect} on {layer} is no supply pin's shape")
            print(f"{layer}: {len(obstructions[layer])} shapes dropped, only the supply pins stay")
            continue
        result.append(f"    LAYER {layer} ;")
        if layer not in args.closed:
            result += [f"     RECT  {' '.join(number(v) for v in rect)} ;" for rect in obstructions[layer]]
            continue
        sides = edges.get(layer, set())
        # open band along each pin edge
        closure = (band if "west" in sides else 0.0, band if "south" in sides else 0.0,
                   width - band if "east" in sides else width, height - band if "north" in sides else height)
        kept = [rect for rect in obstructions[layer] if not inside(rect, closure)]
        before = len(kept)
        # The writer's band shapes are grown until they merge, and some cover the pins themselves,
        # which leaves a stricter router no way in. They are cut back to the clearance around each pin.
        kept = [piece for rect in kept for piece in subtract(rect, keep_out.get(layer, []))]
        result.append(f"     RECT  {' '.join(number(v) for v in closure)} ;")
        result += [f"     RECT  {' '.join(number(v) for v in rect)} ;" for rect in kept]
        if sides:
            print(f"{layer}: closed but for the {' and '.join(sorted(sides))} band, where {before} shapes "
                  f"are kept, {len(kept)} after the cut around the pins")
        else:
            print(f"{layer}: closed over the whole block, {len(obstructions[layer])} shapes dropped")

    for layer, sides in edges.items():
        if layer not in args.closed:
            fail(f"signal pins on {layer}, which is not among the closed layers")

    with open(args.target, "w") as file:
        file.write("\n".join(lines[:obs_start + 1] + result + lines[obs_end:]) + "\n")


if __name__ == "__main__":
    main()
