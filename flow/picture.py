# ------------------------------------------------------------------
# picture.py  layout picture of one stage from its DEF
# ------------------------------------------------------------------
import re
import pya

# Macro sizes from the LEF files, since the cells carry no outline
sizes = {}
for path in lefs.split():
    text = open(path).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.produce_regions = True
lefdef.region_layer = "REGIONS (1001/0)"
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# A flat picture layout with cell and macro outlines (fill left out),
# regions and TopMetal1
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
cells = picture.layer(1100, 0, "CELLS")
macros = picture.layer(1101, 0, "MACROS")
for inst in top.each_inst():
    if inst.cell.name not in sizes or inst.cell.name.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    width, height = sizes[inst.cell.name]
    outline = pya.DBox(0, 0, width, height).transformed(inst.dcplx_trans)
    target = macros if inst.cell.name.startswith("RM_") else cells
    canvas.shapes(target).insert(outline)
# Routing layers drawn besides TopMetal1, for a routed stage
metals = globals().get("metals", "").split()
for name, number in [("REGIONS", 1001), ("TopMetal1", 17)] + [(metal, 2000 + i) for i, metal in enumerate(metals)]:
    for li in layout.layer_indexes():
        info = layout.get_info(li)
        if info.name == name or (info.layer == number and info.datatype == 0):
            target = picture.layer(number, 0, name)
            canvas.shapes(target).insert(top.shapes(li))
canvas.shapes(picture.layer(1102, 0, "DIE")).insert(top.bbox())

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.max_hier()

styles = {
    "DIE": (0xffffff, 0x000000, 1),
    "CELLS": (0x3060c0, 0x3060c0, 0),
    "MACROS": (0x707070, 0x303030, 2),
    "REGIONS": (0xd02020, 0xd02020, 1),
    "Metal4": (0x60b060, 0x60b060, 1),
    "Metal5": (0xd07070, 0xd07070, 1),
    "TopMetal1": (0xe0b040, 0xe0b040, 1),
}
# Regions are released after global placement, so later stages have none
for name, (fill, frame, dither) in styles.items():
    found = [picture.get_info(li) for li in picture.layer_indexes() if picture.get_info(li).name == name]
    if not found:
        continue
    info = found[0]
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
box = canvas.bbox()
pixels = int(globals().get("pixels", 1600))
view.save_image(png, pixels, int(pixels * box.height() / box.width()))
