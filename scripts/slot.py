# Room that a released abstract leaves the SoC's router on the block's pin layers, and a grade's metal in it
# (klayout -zz -r scripts/slot.py -rd abstract=LEF -rd clearance=UM -rd layers="M4:40 M5:50" and either
#  -rd tcl=FILE, which writes the room as routing obstructions for the layout tool, or -rd gds=FILE -rd top=NAME,
#  which fails if the GDS has metal in that room)
#
# The abstract closes each pin layer over the block but for bands along the pin edges, where it shows the
# released layout's own shapes, cut back around each signal pin by the clearance. The rest of a band is room
# that the SoC's router may use. A grade that drops into the same slot must leave that room empty, or a SoC
# routed against the released abstract would short with it.

import sys
from pathlib import Path

import pya

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, lef_abstract  # noqa: E402


def fail(message):
    print(f"FAIL slot: {message}")
    sys.exit(1)


def read_abstract(path, dbu):
    """(die box, {layer: obstruction region}, {layer: signal pin region}) in database units."""
    try:
        size, obstruction_rects, pin_shapes = lef_abstract(path)
    except NetlistError as error:
        fail(str(error))

    def box(rect):
        return pya.Box(*(round(float(value) / dbu) for value in rect))

    die = box(("0", "0", *size))
    obstructions = {}
    for layer, rects in obstruction_rects.items():
        for rect in rects:
            obstructions.setdefault(layer, pya.Region()).insert(box(rect))
    pins = {}
    for shapes in pin_shapes.values():
        for layer, rect in shapes:
            pins.setdefault(layer, pya.Region()).insert(box(rect))
    return die, obstructions, pins


def room(die, obstructions, pins, layer, clearance):
    """The part of the die that the abstract leaves open on the layer, less the clearance around its pins."""
    if layer not in obstructions:
        fail(f"the abstract has no obstruction on {layer}, so it is not closed there")
    grown = pins.get(layer, pya.Region()).sized(clearance)
    return (pya.Region(die) - obstructions[layer] - grown).merged()


def main():
    layout = None
    dbu = 0.001
    if "tcl" not in globals():
        layout = pya.Layout()
        layout.read(globals()["gds"])
        dbu = layout.dbu
    clearance = round(float(globals()["clearance"]) / dbu)
    layers = [entry.split(":") for entry in globals()["layers"].split()]
    die, obstructions, pins = read_abstract(globals()["abstract"], dbu)
    rooms = {name: room(die, obstructions, pins, name, clearance) for name, _ in layers}

    if layout is None:
        lines = ["# Routing obstructions over the room that the released abstract leaves the SoC's router, as",
                 "# layer and box in nm, written by scripts/slot.py from " + globals()["abstract"],
                 "set slot_obstructions {"]
        count = 0
        for name, _ in layers:
            for polygon in rooms[name].each():
                for piece in polygon.decompose_trapezoids(0):
                    box = piece.bbox()
                    if pya.Region(box).area() != pya.Region(piece).area():
                        fail(f"a piece of the room on {name} is not a rectangle: {piece}")
                    lines.append(f"    {{{name} {box.left} {box.bottom} {box.right} {box.top}}}")
                    count += 1
        lines.append("}")
        with open(globals()["tcl"], "w") as file:
            file.write("\n".join(lines) + "\n")
        for name, _ in layers:
            print(f"slot: {name} room {rooms[name].area() * dbu * dbu:.3f} um2")
        print(f"slot: {count} obstructions written to {globals()['tcl']}")
        return 0

    top = layout.cell(globals()["top"])
    if top is None:
        fail(f"no cell {globals()['top']} in {globals()['gds']}")
    failed = 0
    for name, number in layers:
        metal = pya.Region()
        for datatype in (0, 251):
            index = layout.find_layer(int(number), datatype)
            if index is not None:
                metal.insert(pya.Region(top.begin_shapes_rec(index)))
        if metal.is_empty():
            fail(f"the GDS has no shape on {name} ({number})")
        inside = (metal & rooms[name]).merged()
        area = inside.area() * dbu * dbu
        if inside.is_empty():
            print(f"PASS slot {name}: no metal in the released abstract's room of {rooms[name].area() * dbu * dbu:.3f} um2")
        else:
            failed += 1
            first = next(inside.each()).bbox()
            print(f"FAIL slot {name}: {inside.count()} shapes, {area:.4f} um2, in the released abstract's room, "
                  f"first at ({first.left * dbu:.3f}, {first.bottom * dbu:.3f}) to ({first.right * dbu:.3f}, {first.top * dbu:.3f})")
    return 1 if failed else 0


sys.exit(main())
