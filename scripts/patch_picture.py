# Picture of a functional patch: the final layout's cells in grey, the macros outlined, the patch's cells in
# red and the places of the cells that it removed in blue.
# klayout -zz -r scripts/patch_picture.py -rd def_file=FINAL.def -rd start_def=START.def -rd patch=PATCH.tcl
#     -rd lef_files="A.lef B.lef" -rd out_file=PICTURE.png -rd width=1600

import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import def_components, lef_sizes  # noqa: E402

sizes = lef_sizes(lef_files.split())  # noqa: F821 (klayout's -rd variables)
final, die, units = def_components(def_file)  # noqa: F821
start, _, _ = def_components(start_def)  # noqa: F821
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
