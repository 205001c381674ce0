import os
import re

import pya

# the spares that the ECO used and the nets that it routed again
spares = []
for line in open(os.environ["SPARES"]):
    if line.strip() and not line.startswith("#"):
        spares.append(line.split()[0])
rerouted = []
for line in open(os.environ["CHANGES"]):
    match = re.match(r"length (\S+) ", line)
    if match:
        rerouted.append(match.group(1))
if not spares or not rerouted:
    raise SystemExit("picture: no spares or no rerouted nets in the ECO's reports")

text = open(os.environ["DEF_IN"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
places = {}
for match in re.finditer(r"- (\S+) \S+[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
    places[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
nets = text[text.index("\nNETS"):text.index("END NETS")]
wanted = set(rerouted)
segments = []
for block in nets.split(";"):
    match = re.match(r"\s*- (\S+)", block)
    if not match or match.group(1) not in wanted:
        continue
    for route in re.split(r"\b(?:ROUTED|NEW)\b", block)[1:]:
        points = []
        last = [0, 0]
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", route):
            last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
            points.append(pya.DPoint(last[0] / units, last[1] / units))
        if len(points) > 1:
            segments.append(points)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["GDS_IN"], False)
view.clear_layers()
# cells and the lower routing layers, faint
for source, colour in [("235/0", 0xd0d0d0), ("20/0", 0xc6d7ea), ("30/0", 0xcde6cd), ("40/0", 0xf4dcc2)]:
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

markers = []
for points in segments:
    marker = pya.Marker(view)
    marker.set(pya.DPath(points, 0.2))
    marker.color = 0x1f4fd0
    marker.line_width = 2
    markers.append(marker)
for name in spares:
    x, y = places[name]
    marker = pya.Marker(view)
    marker.set(pya.DBox(x - 0.3, y - 0.3, x + 1.6, y + 0.6))
    marker.color = 0xd00000
    marker.line_width = 3
    markers.append(marker)

xs = [p.x for points in segments for p in points] + [places[n][0] for n in spares]
ys = [p.y for points in segments for p in points] + [places[n][1] for n in spares]
margin = 6.0
window = pya.DBox(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
view.zoom_box(window)
width = int(os.environ.get("PICTURE_WIDTH", "900"))
view.save_image(os.environ["PICTURE"], width, int(width * window.height() / window.width()))
