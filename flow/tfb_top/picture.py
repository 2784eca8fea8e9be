import os

import pya

KINDS = {
    "die": ("#000000", 1),
    "hard": ("#e08080", 2),
    "soft": ("#f0d0a0", 2),
    "partition": ("#60a060", 0),
    "macro": ("#4060c0", 0),
    "cell": ("#c0a000", 0),
    "pin": ("#d02020", 0),
}
PIN_MARK = 4000  # database units added around each pin, so that it shows at this scale

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tfb_top")
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(KINDS)}
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        left, bottom, right, upper = (int(value) for value in corners)
        if kind == "pin":
            left, bottom, right, upper = left - PIN_MARK, bottom - PIN_MARK, right + PIN_MARK, upper + PIN_MARK
        top.shapes(layers[kind]).insert(pya.Box(left, bottom, right, upper))

drawing = os.environ["PICTURE_PNG"] + ".gds"
layout.write(drawing)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(drawing, False)
view.clear_layers()
for number, (kind, (color, pattern)) in enumerate(KINDS.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 700, 400)
os.remove(drawing)
