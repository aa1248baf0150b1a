# klayout -zz -r scripts/layout_image.py -rd gds_file=GDS -rd png_file=PNG -rd width=PIXELS [-rd def_file=DEF]
# The cells show faintly through their active area, the supply grid is left out, and the hardened groups, the SRAMs
# and, from the DEF's placement blockage, the keep-out are drawn over them as outlines.
import re

import pya

ACTIV = (1, 0)
SRAM_PREFIX = "RM_IHPSG13"
GROUP_CELL = "track_group"

source = pya.Layout()
source.read(gds_file)
top = source.top_cell()
scale = source.dbu

picture = pya.Layout()
picture.dbu = scale
cell = picture.create_cell(top.name)
layers = {name: picture.layer(index, 0) for index, name in enumerate(["die", "cells", "group", "sram", "keepout"], 1)}

outline = top.bbox()
cell.shapes(layers["die"]).insert(outline)

# active area of every placed cell, flattened, as a density backdrop
activ = source.find_layer(*ACTIV)
if activ is not None:
    region = pya.Region(top.begin_shapes_rec(activ))
    cell.shapes(layers["cells"]).insert(region.merged())

instances = pya.RecursiveInstanceIterator(source, top)
instances.max_depth = 1
while not instances.at_end():
    name = instances.inst_cell().name
    if instances.cell().name not in (top.name, GROUP_CELL):
        instances.next()
        continue
    box = (instances.trans() * instances.inst_trans()) * instances.inst_cell().bbox()
    if name == GROUP_CELL:
        cell.shapes(layers["group"]).insert(box)
    elif name.startswith(SRAM_PREFIX):
        cell.shapes(layers["sram"]).insert(box)
    instances.next()

def_path = globals().get("def_file", "")
if def_path:
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
    boxes = set()
    if section:
        # hard placement blockages only, since the soft ones along the edges only thin the placement there
        for match in re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(0)):
            boxes.add(tuple(int(value) for value in match.groups()))
    for x0, y0, x1, y1 in boxes:
        factor = 1.0 / units / scale
        cell.shapes(layers["keepout"]).insert(
            pya.Box(round(x0 * factor), round(y0 * factor), round(x1 * factor), round(y1 * factor)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell_by_name(top.name), index)
styles = {
    "die": ("#000000", "#ffffff", 1, 1),
    "cells": ("#d0d0d0", "#d0d0d0", 0, 0),
    "group": ("#1f4e9a", "#c9d8f2", 2, 5),
    "sram": ("#a05a00", "#f5c27a", 2, 0),
    "keepout": ("#c00000", "#c00000", 2, 6),
}
for name, (frame, fill, line_width, pattern) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@{index + 1}"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.width = line_width
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(outline.to_dtype(scale))
pixels = int(width)
view.save_image(png_file, pixels, max(1, round(pixels * outline.height() / outline.width())))
