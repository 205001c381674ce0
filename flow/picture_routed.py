import os
import re
from collections import defaultdict

import pya

# routing layers of the GDS, lower ones first, each in its own colour
layers = [(20, 0x9bbbe0), (30, 0x7fc97f), (40, 0xfdc086), (50, 0xbeaed4), (60, 0xf0027f), (70, 0x386cb0)]
if os.environ.get("LEVEL") == "ppu_slice":
    layers = layers[:-1]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(os.environ["GDS_IN"], False)
for number, colour in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
outline = pya.LayerPropertiesNode()
outline.source = "235/0"
outline.frame_color = 0x202020
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
# spare islands, marked from the DEF's placement
if os.environ.get("DEF_IN"):
    text = open(os.environ["DEF_IN"]).read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    corners = defaultdict(list)
    for name, x, y in re.findall(r"^\s+- (spare_\d+)_\S+ \S+ .*?\( (-?\d+) (-?\d+) \)", text, re.M):
        corners[name].append((int(x) / scale, int(y) / scale))
    cellview = view.cellview(index)
    layer = cellview.layout().layer(1000, 0)
    for points in corners.values():
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        cellview.cell.shapes(layer).insert(pya.DBox(min(xs) - 1.0, min(ys) - 1.0, max(xs) + 2.0, max(ys) + 1.5))
    islands = pya.LayerPropertiesNode()
    islands.source = "1000/0"
    islands.fill_color = 0xe31a1c
    islands.frame_color = 0x000000
    islands.dither_pattern = 0
    islands.width = 2
    view.insert_layer(view.end_layers(), islands)
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
width = int(os.environ.get("PICTURE_WIDTH", "1600"))
view.save_image(os.environ["PICTURE"], width, int(width * box.height() / box.width()))
