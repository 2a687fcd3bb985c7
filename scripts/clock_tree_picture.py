# ------------------------------------------------------------------
# clock_tree_picture.py  picture of the clock tree over the floorplan
# ------------------------------------------------------------------
import re
import pya

# Die and SRAM outlines from the DEF, macro sizes from the LEF files
sizes = {}
for path in lefs.split():
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S):
        sizes[name] = (float(width), float(height))

units = None
die = None
placed = []
with open(def_file) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [float(value) for value in re.findall(r"-?\d+", line)]
        elif " RM_" in line:
            placed.append(line)
        elif line.startswith("END COMPONENTS"):
            break
if units is None or die is None:
    raise RuntimeError("clock_tree_picture: no units or die area in " + def_file)
die = [value / units for value in die]

picture = pya.Layout()
picture.dbu = 0.01
canvas = picture.create_cell("clock_tree")
layers = {name: picture.layer(number, 0, name) for number, name in
          [(1, "DIE"), (2, "SRAM"), (3, "TRUNK"), (4, "GATE"), (5, "GATED"), (6, "FAB")]}
canvas.shapes(layers["DIE"]).insert(pya.DBox(*die))

macros = 0
for name, master, x, y, orient in re.findall(r"-\s+(\S+)\s+(RM_\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)", "".join(placed)):
    width, height = sizes[master]
    x0 = float(x) / units
    y0 = float(y) / units
    canvas.shapes(layers["SRAM"]).insert(pya.DBox(x0, y0, x0 + width, y0 + height))
    macros += 1
if macros == 0:
    raise RuntimeError("clock_tree_picture: no SRAM found in " + def_file)

# Each clock cell joined to its driver by a straight line, wider near the root
count = 0
with open(segments) as source:
    next(source)
    for line in source:
        clock, kind, level, x0, y0, x1, y1 = line.split()
        if clock == "clk_fab":
            layer = layers["FAB"]
        else:
            layer = layers[{"buffer": "TRUNK", "gate": "GATE", "gated": "GATED"}[kind]]
        width = 6.0 if kind == "buffer" and int(level) <= 8 else 2.0
        points = [pya.DPoint(float(x0), float(y0)), pya.DPoint(float(x1), float(y1))]
        canvas.shapes(layer).insert(pya.DPath(points, width))
        count += 1
if count == 0:
    raise RuntimeError("clock_tree_picture: no segment in " + segments)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.max_hier()
styles = {"DIE": 0x000000, "SRAM": 0x808080, "GATED": 0x80b0e0, "GATE": 0xe09020, "TRUNK": 0xd02020, "FAB": 0x20a040}
for name in ["DIE", "SRAM", "GATED", "GATE", "TRUNK", "FAB"]:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % picture.get_info(layers[name]).layer
    properties.frame_color = styles[name]
    properties.fill_color = styles[name]
    properties.dither_pattern = 1 if name in ("DIE", "SRAM") else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(pya.DBox(*die).enlarged(20, 20))
view.save_image(png, int(globals().get("pixels", "1000")), int(int(globals().get("pixels", "1000")) * die[3] / die[2]))
print("PASS  clock_tree_picture  %s, %d segments, %d SRAMs" % (png, count, macros))
