# Layers whose shapes differ between two GDS files of the block, and whether a base layer is among them
# klayout -zz -r scripts/mask_compare.py -rd before=A.gds -rd after=B.gds -rd top=NAME -rd tech_file=KIT.lyt
#     [-rd threads=4]
#
# M1 to M9 and V1 to V9 of the kit's layer map are metal, and every other layer of the map is base: the
# layers below M1, and the implant, trench and outline layers that the map lists after V9. Text labels
# make no mask and are left out.

import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import pya

METAL = re.compile(r"^[MV][1-9]$")
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}


def fail(message):
    print(f"MASKS FAIL: {message}")
    sys.exit(1)


def parameter(name, default=None):
    value = globals().get(name, default)
    if value in (None, ""):
        fail(f"no -rd {name}=...")
    return value


def layer_map(tech_path):
    """{(layer, datatype): (name, mask, class)} from the kit's layer properties and LEF/DEF layer map."""
    try:
        tech = ElementTree.parse(tech_path).getroot()
        properties_name = tech.findtext("layer-properties_file")
        if not properties_name:
            fail(f"{tech_path} names no layer properties file")
        properties = ElementTree.parse(Path(tech_path).parent / properties_name).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map: {error}")

    # layer properties, in the kit's order from the substrate up
    entries = []
    for item in properties.iter("properties"):
        source = re.match(r"^(\d+)/(\d+)", item.findtext("source") or "")
        if not source:
            continue
        label = re.sub(r"^\d+\s*/\s*\d+\s*", "", item.findtext("name") or "").strip()
        entries.append(((int(source.group(1)), int(source.group(2))), label))

    # names that the properties leave out, from the LEF/DEF reader's map
    mapped = tech.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", mapped):
        key = (int(layer), int(datatype))
        known = [index for index, (number, label) in enumerate(entries) if number == key]
        if not known:
            entries.append((key, name))
        elif not entries[known[0]][1]:
            entries[known[0]] = (key, name)

    if not any(label.split()[:1] == ["M1"] for _, label in entries):
        fail(f"the layer map of {tech_path} has no M1")
    layers = {}
    for key, label in entries:
        words = label.split(".")[0].split() if label else [f"{key[0]}/{key[1]}"]
        mask = " ".join(words[:-1]) if len(words) > 1 and words[-1].lower() in PURPOSES else " ".join(words)
        layers.setdefault(key, (label or mask, mask, "metal" if METAL.match(mask) else "base"))
    return layers


def read(path, top_name):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    return layout, top


def black_boxes(layout, top):
    """Placements of the cells without shapes (the SRAM models), which no layer would show."""
    empty = {cell.cell_index() for cell in layout.each_cell() if cell.is_empty()}
    found = set()
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        if iterator.inst_cell().cell_index() in empty:
            trans = iterator.trans() * iterator.inst_trans()
            found.add((iterator.inst_cell().name, str(trans)))
        iterator.next()
    return found


def main():
    tech_file = parameter("tech_file")
    top_name = parameter("top")
    threads = int(parameter("threads", "4"))
    layers = layer_map(tech_file)
    before, top_before = read(parameter("before"), top_name)
    after, top_after = read(parameter("after"), top_name)
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"the database units differ, {before.dbu} and {after.dbu} um")
    dbu = before.dbu

    store = pya.DeepShapeStore()
    store.threads = threads
    keys = sorted({(info.layer, info.datatype) for layout in (before, after)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    rows = []
    problems = []
    for key in keys:
        name, mask, kind = layers.get(key, (f"{key[0]}/{key[1]}", f"{key[0]}/{key[1]}", "unmapped"))
        regions = []
        try:
            for layout, top in ((before, top_before), (after, top_after)):
                index = layout.find_layer(*key)
                regions.append(pya.Region(top.begin_shapes_rec(index), store) if index is not None else pya.Region())
            difference = regions[0] ^ regions[1]
            if difference.is_empty():
                continue
            rows.append([name, f"{key[0]}/{key[1]}", kind, regions[0].count(), regions[1].count(),
                         f"{difference.area() * dbu * dbu:.4f}", difference.count(), mask])
        except RuntimeError as error:
            fail(f"{name} ({key[0]}/{key[1]}) cannot be compared: {error}")
        if kind == "unmapped":
            problems.append(f"{key[0]}/{key[1]} is not in the kit's layer map")

    # SRAM models
    placed = [black_boxes(before, top_before), black_boxes(after, top_after)]
    moved = placed[0] ^ placed[1]
    if moved:
        rows.append(["black boxes", "-", "base", len(placed[0]), len(placed[1]), "-", len(moved), "black boxes"])

    print(f"mask_compare: {parameter('before')} against {parameter('after')}, {len(keys)} layers")
    if rows:
        header = ["layer", "GDS", "class", "shapes A", "shapes B", "XOR um2", "XOR shapes"]
        cells = [header] + [[str(value) for value in row[:7]] for row in rows]
        widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
        for number, row in enumerate(cells):
            print("  " + "  ".join(value.ljust(width) if index < 3 else value.rjust(width)
                                   for index, (value, width) in enumerate(zip(row, widths))).rstrip())
            if number == 0:
                print("  " + "  ".join("-" * width for width in widths))
    else:
        print("  no layer differs")

    base = sorted({row[7] for row in rows if row[2] == "base"}, key=str.lower)
    metal = sorted({row[7] for row in rows if row[2] == "metal"}, key=lambda mask: (mask[0] == "V", int(mask[1:])))
    if base:
        problems.insert(0, f"base layers differ ({', '.join(base)})")
    if problems:
        fail(", ".join(problems) + f", metal masks that differ: {' '.join(metal) or 'none'}")
    print(f"MASKS PASS: no base layer differs, metal masks to remake: {' '.join(metal) or 'none'}")
    return 0


sys.exit(main())
