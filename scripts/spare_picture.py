# Picture of the spare cells: the final layout's cells in grey, the macros outlined, the spare clusters of
# clk in red and of pclk in blue, each with its reach drawn as a diamond.
# klayout -zz -r scripts/spare_picture.py -rd def_file=FINAL.def -rd lef_files="A.lef B.lef"
#     -rd reach=30 -rd out_file=PICTURE.png -rd width=1600

import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_picture import PHYSICAL, cell_box, cell_kind, save_picture  # noqa: E402
from netlist import def_components, lef_sizes  # noqa: E402

sizes = lef_sizes(lef_files.split())  # noqa: F821 (klayout's -rd variables)
components, die, units = def_components(def_file)  # noqa: F821
reach = float(reach)  # noqa: F821

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("spares")
kinds = ["die", "macro", "cell", "clk", "pclk", "clk_reach", "pclk_reach"]
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}


def box(name):
    return cell_box(components, sizes, units, name)


top.shapes(layers["die"]).insert(db.Box(*die))
clusters = {}
for name, (master, *_) in components.items():
    if master.startswith(PHYSICAL):
        continue
    match = re.match(r"spare_(clk|pclk)_(\d+)_", name)
    if match:
        top.shapes(layers[match.group(1)]).insert(box(name))
        key = (match.group(1), match.group(2))
        clusters[key] = clusters.get(key, db.Box()) + box(name)
        continue
    top.shapes(layers[cell_kind(master)]).insert(box(name))
if not clusters:
    sys.exit(f"spare picture: no spare cell in {def_file}")  # noqa: F821

# each cluster's reach, clipped to the die
die_region = db.Region(db.Box(*die))
radius = int(round(reach * units))
for (domain, _), extent in clusters.items():
    centre = extent.center()
    diamond = db.Polygon([db.Point(centre.x - radius, centre.y), db.Point(centre.x, centre.y + radius),
                          db.Point(centre.x + radius, centre.y), db.Point(centre.x, centre.y - radius)])
    outline = (db.Region(diamond) & die_region)
    for polygon in outline.each():
        top.shapes(layers[f"{domain}_reach"]).insert(polygon)
    top.shapes(layers[domain]).insert(extent.enlarged(int(0.6 * units), int(0.6 * units)))

styles = [("die", 0xffffff, 0x000000, 0, 1), ("macro", 0xe8e8e8, 0x606060, 0, 1), ("cell", 0xd0d0d0, 0xd0d0d0, 0, 1),
          ("clk_reach", 0xffffff, 0xff9090, 1, 1), ("pclk_reach", 0xffffff, 0x9090ff, 1, 1),
          ("clk", 0xff2020, 0xff2020, 0, 2), ("pclk", 0x1f4fff, 0x1f4fff, 0, 2)]
save_picture(layout, kinds, styles, die, int(width), out_file)  # noqa: F821
counts = {domain: sum(1 for key in clusters if key[0] == domain) for domain in ("clk", "pclk")}
print(f"spare picture: {counts['clk']} clk and {counts['pclk']} pclk clusters, {out_file}")  # noqa: F821
