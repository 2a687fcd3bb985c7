# ==== picture.py  The fix's routes and spare cells over the spine ========
import re
import pya

# Window of the picture in um, and the spare cells of the fix
window = pya.DBox(*[float(value) for value in box.split()])
used = set()
for line in open(connections):
    fields = line.split()
    if fields and fields[0].startswith("spare_"):
        used.add(fields[0])

sizes = {}
for path in lefs.split():
    text = open(path).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.produce_net_names = True
lefdef.net_property_name = 2
lefdef.produce_inst_names = True
lefdef.inst_property_name = 1
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(routed, options)
top = layout.top_cell()

picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(number, 0, name) for name, number in
          [("CELLS", 1100), ("SPARES", 1101), ("USED", 1102), ("MACROS", 1103), ("FRAME", 1104)]}

# Cell outlines: other cells, free spares and the spares that the fix uses
for inst in top.each_inst():
    name = inst.cell.name
    if name not in sizes or name.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    outline = pya.DBox(0, 0, *sizes[name]).transformed(inst.dcplx_trans)
    if not outline.overlaps(window):
        continue
    instance = inst.property(1) or ""
    if name.startswith("RM_"):
        target = "MACROS"
    elif str(instance) in used:
        target = "USED"
    elif str(instance).startswith("spare_"):
        target = "SPARES"
    else:
        target = "CELLS"
    canvas.shapes(layers[target]).insert(outline)

# The routes of the route step's DEF, which holds only the fix's nets
# besides the supply grid
metals = ["Metal2", "Metal3", "Metal4", "Metal5"]
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name in metals or (info.name.startswith(tuple(metals)) and "." not in info.name):
        target = picture.layer(2000 + metals.index(info.name[:6]), 0, info.name[:6])
        for shape in top.shapes(index).each():
            if shape.property(2) not in (None, "VDD", "VSS"):
                canvas.shapes(target).insert(shape)
canvas.shapes(layers["FRAME"]).insert(window)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.create_layout(True)
view.cellview(cellview).layout().assign(picture)
view.select_cell(view.cellview(cellview).layout().top_cell().cell_index(), cellview)
view.max_hier()

styles = {
    "FRAME": (0xffffff, 0x000000, 1),
    "CELLS": (0xc8d0e0, 0xc8d0e0, 0),
    "MACROS": (0x909090, 0x303030, 2),
    "SPARES": (0x80c080, 0x408040, 0),
    "USED": (0xe02020, 0x800000, 0),
    "Metal2": (0x2060e0, 0x2060e0, 1),
    "Metal3": (0x20a020, 0x20a020, 1),
    "Metal4": (0xe09020, 0xe09020, 1),
    "Metal5": (0xa020c0, 0xa020c0, 1),
}
for name, (fill, frame, dither) in styles.items():
    found = [picture.get_info(index) for index in picture.layer_indexes() if picture.get_info(index).name == name]
    if not found:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{found[0].layer}/{found[0].datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.zoom_box(window)
pixels = int(globals().get("pixels", 1000))
view.save_image(png, pixels, int(pixels * window.height() / window.width()))
