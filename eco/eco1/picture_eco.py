import os
import re

import pya

# the routed ECO top around its new cells, each framed in red
placed = []
for line in open(os.environ["CHANGES"]):
    match = re.match(r"placed (\S+) at ([\d.]+) ([\d.]+)", line)
    if match:
        placed.append((match.group(1), float(match.group(2)), float(match.group(3))))
if not placed:
    raise SystemExit("picture: no placed cells in " + os.environ["CHANGES"])

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["GDS_IN"], False)
view.clear_layers()
# the routing layers up to M4, which carry the ECO's new wires
for number, colour in [(20, 0x9bbbe0), (30, 0x7fc97f), (40, 0xfdc086)]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# a window round the cells beside the flag's flop, which leaves out the port buffer and the beat count's gate
flop = next(item for item in placed if "r_last" in item[0])
near = [item for item in placed if abs(item[2] - flop[2]) < 8 and abs(item[1] - flop[1]) < 8]
margin = float(os.environ.get("MARGIN", "6"))
window = pya.DBox(max(0.0, min(x for _, x, _ in near) - margin), min(y for _, _, y in near) - margin,
                  max(x for _, x, _ in near) + margin + 2, max(y for _, _, y in near) + margin + 1)
markers = []
for name, x, y in placed:
    marker = pya.Marker(view)
    markers.append(marker)
    marker.set(pya.DBox(x - 0.1, y - 0.05, x + 1.2, y + 0.32))
    marker.color = 0xd00000
    marker.line_width = 3
view.zoom_box(window)
width = int(os.environ.get("PICTURE_WIDTH", "1200"))
view.save_image(os.environ["PICTURE"], width, int(width * window.height() / window.width()))
