"""Drawing helpers for the layout pictures that klayout renders from a DEF (spare_picture.py,
metal_picture.py): cell outlines from the DEF's components and the LEF sizes, and the view that saves a PNG."""

import klayout.db as db
import klayout.lay as lay

# physical-only cells, left out of the pictures
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def cell_kind(master):
    """'cell' for a standard cell (its name ends in its threshold flavour), 'macro' otherwise."""
    return "cell" if master.endswith(("_L", "_SL", "_R")) else "macro"


def cell_box(components, sizes, units, name):
    """The outline of a placed component in database units, turned with its orientation."""
    master, x, y, orientation = components[name]
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + int(round(width * units)), y + int(round(height * units)))


def save_picture(layout, kinds, styles, die, width, out_file):
    """Renders the layout's layers, numbered as kinds from 1, in the order of styles, whose entries are
    (kind, fill colour, frame colour, dither pattern, frame width in pixels), as a PNG width pixels wide."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    cellview = view.show_layout(layout, False)
    view.active_cellview_index = cellview
    for kind, color, frame, pattern, width_px in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{kinds.index(kind) + 1}/0@1"
        properties.fill_color = color
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width_px
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 40
    view.save_image(out_file, width, height)
