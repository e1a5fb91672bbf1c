# Picture of a metal-only change: the base's cells in grey, the macros outlined, the unused spares in pink,
# the used spares in red and the wires of the nets that the change routed again, by layer.
# klayout -zz -r scripts/metal_picture.py -rd def_file=FINAL.def -rd lef_files="A.lef B.lef"
#     -rd record=USED.tsv -rd report=METAL_ECO.rpt -rd out_file=PICTURE.png -rd width=1600

import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_picture import PHYSICAL, cell_box, cell_kind, save_picture  # noqa: E402
from netlist import def_components, lef_sizes  # noqa: E402

sizes = lef_sizes(lef_files.split())  # noqa: F821 (klayout's -rd variables)
components, die, units = def_components(def_file)  # noqa: F821
used = {line.split("\t")[0] for line in Path(record).read_text().splitlines()[2:] if line.strip()}  # noqa: F821
nets = {line.split()[1] for line in Path(report).read_text().splitlines() if line.startswith("  net ")}  # noqa: F821
if not used or not nets:
    sys.exit(f"metal picture: {len(used)} used spares and {len(nets)} rerouted nets found")

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("metal")
wire_layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
kinds = ["die", "macro", "cell", "spare", "used"] + wire_layers
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}


def box(name):
    return cell_box(components, sizes, units, name)


top.shapes(layers["die"]).insert(db.Box(*die))
for name, (master, *_) in components.items():
    if master.startswith(PHYSICAL):
        continue
    plain = name.replace("\\", "")
    if plain in used:
        kind = "used"
        top.shapes(layers[kind]).insert(box(name).enlarged(int(1.0 * units), int(1.0 * units)))
        continue
    elif plain.startswith("spare_"):
        kind = "spare"
    else:
        kind = cell_kind(master)
    top.shapes(layers[kind]).insert(box(name))

# wires of the rerouted nets, from the DEF's routing statements
text = Path(def_file).read_text()  # noqa: F821
section = text[text.index("\nNETS "):text.index("END NETS")]
drawn = 0
half = int(0.15 * units)
for entry in section.split("\n    - ")[1:]:
    name = entry.split(None, 1)[0].replace("\\", "")
    if name not in nets:
        continue
    drawn += 1
    for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        words = statement.split()
        if not words or words[0] not in wire_layers:
            continue
        points = []
        for x, y in re.findall(r"\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)", statement):
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            top.shapes(layers[words[0]]).insert(db.Box(min(xa, xb) - half, min(ya, yb) - half,
                                                       max(xa, xb) + half, max(ya, yb) + half))
if drawn != len(nets):
    sys.exit(f"metal picture: {drawn} of the {len(nets)} rerouted nets found in {def_file}")  # noqa: F821

colors = {"M1": 0x2ca02c, "M2": 0x1f77b4, "M3": 0x17becf, "M4": 0x9467bd, "M5": 0xff7f0e, "M6": 0x8c564b,
          "M7": 0x7f7f7f}
styles = [("die", 0xffffff, 0x000000, 0, 1), ("macro", 0xe8e8e8, 0x606060, 0, 1), ("cell", 0xd8d8d8, 0xd8d8d8, 0, 1),
          ("spare", 0xffb0b0, 0xffb0b0, 0, 1)]
styles += [(layer, color, color, 0, 1) for layer, color in colors.items()]
styles.append(("used", 0xff0000, 0xff0000, 0, 2))
save_picture(layout, kinds, styles, die, int(width), out_file)  # noqa: F821
print(f"metal picture: {len(used)} used spares, {drawn} rerouted nets, {out_file}")  # noqa: F821
