import re

import pya

# LEF paths are given whole, because the kit's .lyt would look for them beside the DEF and leave the vias out
# with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.map_file = map_file
options.lefdef_config.read_lef_with_def = False

# DEF WITH THE CELLS' LAYOUT
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# The kit's SRAM layouts place bit-cell kit cells that ship without layout. A block that holds SRAMs names them in
# allow_empty (a regular expression).
allowed = re.compile(globals().get("allow_empty", "") or "$^")
empty = [cell.name for cell in merged.each_cell()
         if cell.is_empty() and cell.name != design and not allowed.fullmatch(cell.name)]
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)))
orphans = [cell.name for cell in merged.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    raise RuntimeError("cells outside the top cell: " + " ".join(sorted(orphans)))

# PIN LABELS
# The DEF reader puts port names on the text datatype (25). Each is copied to the pin datatype (2) of its metal,
# where the extractor takes a label as a port.
copied = 0
for info in list(merged.layer_infos()):
    if info.datatype != 25:
        continue
    source = merged.layer(info)
    target = merged.layer(pya.LayerInfo(info.layer, 2))
    for shape in top.shapes(source).each(pya.Shapes.STexts):
        top.shapes(target).insert(shape.text)
        copied += 1
print("stream: %d pin labels copied" % copied)

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
merged.write(output, save_options)
print("stream: wrote %s" % output)
