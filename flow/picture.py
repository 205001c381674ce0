import os
import re

import pya

# cell sizes from the LEF views
sizes = {}
for lef in os.environ["LEF"].split():
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif master and words[:1] == ["SIZE"]:
            sizes[master] = (float(words[1]), float(words[3]))
            master = None

text = open(os.environ["DEF_IN"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell(os.environ["LEVEL"])
kinds = ["die", "macro", "flop", "buffer", "logic", "tap", "pin", "congestion"]
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}
top.shapes(layers["die"]).insert(pya.Box(*die))


def kind_of(master):
    if master in sizes and sizes[master][1] > 2.0:
        return "macro"
    if master.startswith(("SDFH", "DFF", "ICG")):
        return "flop"
    if master.startswith(("BUF", "INV", "HB")):
        return "buffer"
    if master.startswith("TAPCELL"):
        return "tap"
    return "logic"


components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for master, x, y, orientation in re.findall(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units))
    top.shapes(layers[kind_of(master)]).insert(box)

pins = text[text.index("\nPINS"):text.index("END PINS")]
for x, y in re.findall(r"\+ PLACED \( (-?\d+) (-?\d+) \)", pins):
    size = units // 2
    top.shapes(layers["pin"]).insert(pya.Box(int(x) - size, int(y) - size, int(x) + size, int(y) + size))

# Global-route congestion from the router's report, each overfull gcell drawn at least 3 um wide so
# that it shows at this scale.
if os.environ.get("CONGESTION"):
    report = open(os.environ["CONGESTION"]).read()
    grow = 3 * units // 2
    for box in re.findall(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", report):
        x1, y1, x2, y2 = (int(float(value) * units) for value in box)
        middle_x, middle_y = (x1 + x2) // 2, (y1 + y2) // 2
        top.shapes(layers["congestion"]).insert(pya.Box(min(x1, middle_x - grow), min(y1, middle_y - grow),
                                                        max(x2, middle_x + grow), max(y2, middle_y + grow)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
colours = {"die": 0x303030, "macro": 0x8c8c8c, "flop": 0x1f5fbf, "buffer": 0xe08a1e,
           "logic": 0x3f9f3f, "tap": 0xc8c8c8, "pin": 0xd02020, "congestion": 0xc000c0}
for kind in kinds:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{kinds.index(kind) + 1}/0"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = 1600
height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(os.environ["PICTURE"], width, height)
