import pya

# Drawn from the placement alone: standard cells as filled outlines colored by kind, macros filled, hardened
# partitions framed. Wires, vias and the power grid are left out, because at this scale they hide everything else.
source = pya.Layout()
source.read(gds)
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)

# LAYERS
kinds = [
    ("logic", "#a8c4e4"),
    ("buffers", "#58a458"),
    ("registers", "#2b64a8"),
    ("macros", "#e8a33d"),
    ("partitions", "#202020"),
    ("outline", "#606060"),
]
layer = {name: picture.layer(number + 1, 0) for number, (name, color) in enumerate(kinds)}

# Physical cells have no function to show.
skipped = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_filltap", "VIA")


def kind_of(name):
    if name.startswith(("sg13g2_df", "sg13g2_sdf", "sg13g2_dl", "sg13g2_lgcp", "sg13g2_slgcp")) and "dly" not in name:
        return "registers"
    if name.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate", "sg13g2_dlyb")):
        return "buffers"
    return "logic"


def holds_cells(cell):
    return any(child.cell.name.startswith("sg13g2_") for child in cell.each_inst())


# CELLS, MACROS AND PARTITIONS
# A child cell that holds standard cells is a partition, and any other is a macro.
counts = {name: 0 for name, color in kinds}


def draw(cell, transform):
    for child in cell.each_inst():
        name = child.cell.name
        if name.startswith(skipped):
            continue
        for element in child.cell_inst.each_cplx_trans():
            placed = transform * element
            box = child.cell.bbox().transformed(placed)
            if name.startswith("sg13g2_"):
                kind = kind_of(name)
                canvas.shapes(layer[kind]).insert(box)
            elif holds_cells(child.cell):
                kind = "partitions"
                canvas.shapes(layer[kind]).insert(box)
                draw(child.cell, placed)
            else:
                kind = "macros"
                canvas.shapes(layer[kind]).insert(box)
            counts[kind] += 1


draw(top, pya.ICplxTrans())
canvas.shapes(layer["outline"]).insert(top.bbox())
print("picture: %s" % ", ".join("%d %s" % (counts[name], name) for name, color in kinds[:5]))

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, (name, color) in enumerate(kinds):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (number + 1)
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = 0x8a5a10 if name == "macros" else int(color[1:], 16)
    properties.dither_pattern = 1 if name in ("partitions", "outline") else 0
    properties.width = 2 if name == "partitions" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# Four samples a pixel, so that each pixel shows the mix of cell kinds under it.
width = int(width)
frame = top.dbbox()
height = int(round(width * frame.height() / frame.width())) + 8
view.save_image_with_options(output, width, height, 0, 4, 0, pya.DBox(), False)
print("picture: wrote %s, %d by %d" % (output, width, height))
