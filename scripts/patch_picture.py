# Picture of a functional patch: the final layout's cells in grey, the macros outlined, the patch's cells in
# red and the places of the cells that it removed in blue.
# klayout -zz -r scripts/patch_picture.py -rd def_file=FINAL.def -rd start_def=START.def -rd patch=PATCH.tcl
#     -rd lef_files="A.lef B.lef" -rd out_file=PICTURE.png -rd width=1600

import re

import klayout.db as db
import klayout.lay as lay


def read_sizes(paths):
    sizes = {}
    for path in paths.split():
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    """{name: (master, x, y, orientation)} and the die box, in DEF units, and the DEF units per micron."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = {}
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            components[name] = (master, int(x), int(y), orientation)
    return components, die, units


sizes = read_sizes(lef_files)  # noqa: F821 (klayout's -rd variables)
final, die, units = read_components(def_file)  # noqa: F821
start, _, _ = read_components(start_def)  # noqa: F821
patch_cells = set()
for line in open(patch):  # noqa: F821
    words = line.split()
    if len(words) >= 3 and words[0] == "eco_cell":
        patch_cells.add(words[1].strip("{}"))
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
removed = {name for name in set(start) - set(final) if not start[name][0].startswith(PHYSICAL)}

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("patch")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "macro", "cell", "patch", "removed"], 1)}


def box(components, name):
    master, x, y, orientation = components[name]
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + int(round(width * units)), y + int(round(height * units)))


top.shapes(layers["die"]).insert(db.Box(*die))
for name, (master, *_) in final.items():
    if master.startswith(PHYSICAL):
        continue
    kind = "patch" if name in patch_cells else ("macro" if not master.endswith(("_L", "_SL", "_R")) else "cell")
    top.shapes(layers[kind]).insert(box(final, name))
for name in removed:
    top.shapes(layers["removed"]).insert(box(start, name))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cellview = view.show_layout(layout, False)
view.active_cellview_index = cellview
for kind, color, frame, pattern in [("die", 0xffffff, 0x000000, 0), ("macro", 0xe8e8e8, 0x606060, 0),
                                    ("cell", 0xc8c8c8, 0xc8c8c8, 0), ("removed", 0x1f4fff, 0x1f4fff, 0),
                                    ("patch", 0xff2020, 0xff2020, 0)]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(kind) + 1}/0@1"
    properties.fill_color = color
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 2 if kind in ("patch", "removed") else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = int(width)  # noqa: F821
height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 40
view.save_image(out_file, width, height)  # noqa: F821
print(f"patch picture: {len(patch_cells)} patch cells, {len(removed)} removed cells, {out_file}")  # noqa: F821
