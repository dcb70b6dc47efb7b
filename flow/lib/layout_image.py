# Picture of a placed block from its DEF, by KLayout:
#   klayout -zz -r flow/lib/layout_image.py -rd layout=BLOCK.def -rd image=BLOCK.png
# with the LEF files listed one a line in BLOCK.lefs. Cells are grey, taps pale, macros blue,
# M5 straps red, M6 straps orange and pins green. With -rd congestion=REPORT, the congested gcells of a
# global route's congestion report are drawn in purple over the layout.

import re

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
with open(layout[: -len(".def")] + ".lefs") as listing:
    lefdef.lef_files = listing.read().split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
# Macros name a GDS (FOREIGN) that is not loaded here, so their LEF outline is drawn.
lefdef.macro_resolution_mode = 1
# Hardened blocks are drawn as macros too (-rd blocks=NAME,NAME).
blocks = globals().get("blocks", "").split(",")
placed = pya.Layout()
placed.read(layout, options)
block = placed.top_cell()

# A plain drawing of boxes, so that no cell name or label is drawn
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(block.name)
styles = {
    "die": (0x000000, 1),
    "cells": (0xa8b0b8, 0),
    "taps": (0xdfe3e6, 0),
    "macros": (0x2e6fb7, 0),
    "M5": (0xd0312d, 0),
    "M6": (0xf39c12, 0),
    "pins": (0x1e9e4a, 0),
    "congestion": (0x8e24aa, 0),
}
layers = {name: picture.layer(pya.LayerInfo(index + 1, 0, name)) for index, name in enumerate(styles)}

canvas.shapes(layers["die"]).insert(block.bbox())
for instance in block.each_inst():
    name = instance.cell.name
    if name.startswith("fake") or name in blocks:
        kind = "macros"
    elif name.startswith("TAPCELL"):
        kind = "taps"
    else:
        kind = "cells"
    canvas.shapes(layers[kind]).insert(instance.bbox())

# Supply straps are pins of the block too: a pin shape longer than a micron is drawn as a strap.
micron = int(round(1 / placed.dbu))
for index in placed.layer_indexes():
    name = placed.get_info(index).name
    metal = name.split(".")[0]
    if metal not in ("M4", "M5", "M6") or name.endswith(".LABEL"):
        continue
    for shape in block.shapes(index).each():
        if not (shape.is_box() or shape.is_polygon() or shape.is_path()):
            continue
        box = shape.bbox()
        if name.endswith(".PIN") and max(box.width(), box.height()) < micron:
            canvas.shapes(layers["pins"]).insert(box)
        elif metal in ("M5", "M6"):
            canvas.shapes(layers[metal]).insert(box)

# Congested gcells, as "bbox = (x0, y0) - (x1, y1)" lines in microns
report = globals().get("congestion", "")
if report:
    pattern = re.compile(r"bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)")
    with open(report) as markers:
        for line in markers:
            found = pattern.search(line)
            if found:
                x0, y0, x1, y1 = (round(float(value) * micron) for value in found.groups())
                canvas.shapes(layers["congestion"]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, (name, (color, pattern)) in enumerate(styles.items(), 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1200)
