# GDS of the routed block with its cells as instances (klayout -zz -r scripts/stream_gds.py -rd def_file=...)
#
# Parameters: def_file, out_file, top, tech_file (the platform's .lyt with its layer map), lef_files,
# gds_files (space-separated lists) and allow_empty (a pattern for cells without a layout).

import re
import sys

import pya


def stream():
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options

    # The .lyt names its LEF relative to the DEF's folder. Giving every LEF by its full path keeps the
    # vias wherever the DEF lies.
    options.lefdef_config.lef_files = lef_files.split()
    options.lefdef_config.read_lef_with_def = False

    routed = pya.Layout()
    routed.read(def_file, options)
    top_cell = routed.cell(top)
    if top_cell is None:
        print(f"stream_gds: no cell {top} in {def_file}")
        return 1

    # The LEF abstracts of the cells are replaced by their layouts. Vias stay as the DEF made them.
    for cell in routed.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files.split():
        routed.read(path)

    merged = pya.Layout()
    merged.dbu = routed.dbu
    merged.create_cell(top).copy_tree(top_cell)

    allowed = re.compile(allow_empty) if allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"stream_gds: {cell.name} has no layout and stays a black box")
            else:
                print(f"stream_gds: {cell.name} has no layout")
                errors += 1
        if cell.name != top and cell.parent_cells() == 0:
            print(f"stream_gds: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        return 1

    # Write dates are left out, so the same layout gives the same file and the same checksum.
    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    merged.write(out_file, options)
    print(f"stream_gds: wrote {out_file} with {merged.cells()} cells")
    return 0


sys.exit(stream())
