# ------------------------------------------------------------------
# picture.py  kept, cut and new wiring of the fix's nets
# ------------------------------------------------------------------
import re
import pya

TOKEN = re.compile(r"\(|\)|[^\s()]+")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (N|S|FN|FS) ;$")
CHANGES = ("new", "gained", "lost", "changed", "emptied")


def fail(message):
    # An exception and not sys.exit, which the batch mode of the viewer
    # reports with exit status 0
    raise RuntimeError(f"picture: {message}")


# ------------------------------------------------------------------
# Technology and cell sizes
# ------------------------------------------------------------------
def read_lefs(paths):
    """Routing layer widths, via shapes and macro sizes, in microns."""
    widths = {}
    vias = {}
    sizes = {}
    for path in paths:
        layer = None
        routing = False
        via = None
        via_layer = None
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if via is not None:
                if keyword == "END":
                    via = None
                elif keyword == "LAYER":
                    via_layer = words[1]
                elif keyword == "RECT":
                    vias[via].append((via_layer, tuple(float(value) for value in words[1:5])))
                continue
            if layer is not None:
                if keyword == "END" and words[1:2] == [layer]:
                    layer = None
                elif keyword == "TYPE":
                    routing = words[1] == "ROUTING"
                elif keyword == "WIDTH" and routing and layer not in widths and len(words) == 3:
                    widths[layer] = float(words[1])
                continue
            if macro is not None:
                if keyword == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif keyword == "END" and words[1:2] == [macro]:
                    macro = None
                continue
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                routing = False
            elif keyword == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif keyword == "MACRO" and len(words) == 2:
                macro = words[1]
    return widths, vias, sizes


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------
def read_nets(path, names):
    """Wiring statements of the named nets, and every other net with wiring."""
    entries = {}
    others = set()
    inside = False
    name = None
    lines = []
    for line in open(path):
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        if name is None:
            words = line.split(maxsplit=2)
            if len(words) < 2 or words[0] != "-":
                fail(f"unparsed line in the NETS of {path}: {line.rstrip()}")
            name = words[1]
            lines = []
        if name in names:
            lines.append(line)
        elif "+ ROUTED" in line:
            others.add(name)
        if line.rstrip().endswith(";"):
            if name in names:
                entries[name] = statements(path, name, " ".join(lines))
            name = None
    if not inside:
        fail(f"{path} has no NETS section")
    if name is not None:
        fail(f"net {name} of {path} has no end")
    missing = sorted(set(names) - set(entries))
    if missing:
        fail(f"{path} lacks the touched nets {' '.join(missing)}")
    return entries, others


def statements(path, name, text):
    """An entry's wiring, one token tuple for each path or via."""
    tokens = TOKEN.findall(text.rstrip().rstrip(";"))
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            fail(f"net {name} of {path}: unparsed pin list")
        index += 4
    while index < len(tokens) and tokens[index] == "+":
        attribute = tokens[index + 1] if index + 1 < len(tokens) else ""
        if attribute == "ROUTED":
            index += 2
            break
        if attribute not in ("USE", "SOURCE", "WEIGHT") or index + 2 >= len(tokens):
            fail(f"net {name} of {path}: attribute '+ {attribute}' is not read")
        index += 3
    else:
        if index < len(tokens):
            fail(f"net {name} of {path}: unparsed token '{tokens[index]}'")
        return []
    wiring = []
    for token in tokens[index:]:
        if token == "+":
            fail(f"net {name} of {path}: attributes after the wiring are not read")
        if token == "NEW" or not wiring:
            wiring.append([])
        if token != "NEW":
            wiring[-1].append(token)
    if any(not statement for statement in wiring):
        fail(f"net {name} of {path}: empty wiring statement")
    return [tuple(statement) for statement in wiring]


def shapes(net, statement, widths, vias, units):
    """Boxes in database units of one wiring statement, by layer."""
    layer = statement[0]
    if layer not in widths:
        fail(f"net {net}: unknown routing layer in '{' '.join(statement)}'")
    found = []
    last = None
    index = 1
    while index < len(statement):
        token = statement[index]
        if token == "(":
            end = statement.index(")", index) if ")" in statement[index:] else -1
            values = statement[index + 1:end]
            if end < 0 or len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                fail(f"net {net}: unparsed point in '{' '.join(statement)}'")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            point = (x, y, int(values[2]) if len(values) == 3 else None)
            if last is not None:
                found.append((layer, segment(net, last, point, round(widths[layer] * units / 2))))
            last = point
            index = end + 1
        elif token == "RECT" and last is not None and statement[index + 1:index + 2] == ("(",) \
                and statement[index + 6:index + 7] == (")",):
            left, bottom, right, top = (int(value) for value in statement[index + 2:index + 6])
            found.append((layer, (last[0] + left, last[1] + bottom, last[0] + right, last[1] + top)))
            index += 7
        elif token in vias and last is not None:
            for via_layer, box in vias[token]:
                found.append((via_layer, (last[0] + round(box[0] * units), last[1] + round(box[1] * units),
                                          last[0] + round(box[2] * units), last[1] + round(box[3] * units))))
            metals = [via_layer for via_layer, _ in vias[token] if via_layer in widths and via_layer != layer]
            layer = metals[-1] if metals else layer
            index += 1
        else:
            fail(f"net {net}: unparsed token '{token}' in '{' '.join(statement)}'")
    if not found:
        fail(f"net {net}: statement without shapes '{' '.join(statement)}'")
    return found


def segment(net, start, end, half):
    start_extension = half if start[2] is None else start[2]
    end_extension = half if end[2] is None else end[2]
    if start[1] == end[1]:
        (low, low_extension), (high, high_extension) = sorted([(start, start_extension), (end, end_extension)],
                                                              key=lambda item: item[0][0])
        return (low[0] - low_extension, low[1] - half, high[0] + high_extension, high[1] + half)
    if start[0] == end[0]:
        (low, low_extension), (high, high_extension) = sorted([(start, start_extension), (end, end_extension)],
                                                              key=lambda item: item[0][1])
        return (low[0] - half, low[1] - low_extension, high[0] + half, high[1] + high_extension)
    fail(f"net {net}: diagonal segment {start[:2]} {end[:2]}")


def read_units(path):
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            return int(line.split()[3])
        if line.startswith("COMPONENTS"):
            break
    fail(f"{path} has no units")


def read_components(path, sizes, window, units):
    """Outlines in database units of the placed cells that meet the window."""
    found = []
    inside = False
    for line in open(path):
        if not inside:
            inside = line.startswith("COMPONENTS ")
            continue
        if line.startswith("END COMPONENTS"):
            return found
        match = COMPONENT.match(line)
        if not match:
            fail(f"unparsed line in the COMPONENTS of {path}: {line.rstrip()}")
        name, master, x, y, _ = match.groups()
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if master not in sizes:
            fail(f"cell {name}: no size for {master} in the LEF files")
        x, y = int(x), int(y)
        box = (x, y, x + round(sizes[master][0] * units), y + round(sizes[master][1] * units))
        if box[0] < window[2] and window[0] < box[2] and box[1] < window[3] and window[1] < box[3]:
            found.append((name, master, box))
    fail(f"{path} has no complete COMPONENTS section")


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
widths, vias, sizes = read_lefs(lefs.split())
units = read_units(routed)
for path in (connected, trimmed):
    if read_units(path) != units:
        fail(f"{path} and {routed} differ in their database units")
corners = [float(value) for value in box.split()]
if len(corners) != 4:
    fail(f"the box '{box}' is not four numbers in um")
window = tuple(round(value * units) for value in corners)

touched = {}
for line in open(nets):
    fields = line.split()
    if len(fields) != 2 or fields[1] not in CHANGES:
        fail(f"unparsed line in {nets}: {line.rstrip()}")
    touched[fields[0]] = fields[1]
if not touched:
    fail(f"{nets} lists no nets")

used = set()
for line in open(connections):
    fields = line.split()
    if not fields or fields[0] == "cell":
        continue
    if len(fields) != 5:
        fail(f"unparsed line in {connections}: {line.rstrip()}")
    if fields[0].startswith("spare_"):
        used.add(fields[0])
if not used:
    fail(f"{connections} names no spare cell")

before, _ = read_nets(connected, touched)
kept, _ = read_nets(trimmed, touched)
new, others = read_nets(routed, touched)
if others:
    fail(f"{routed} holds wiring of untouched nets, such as {sorted(others)[0]}")

# ------------------------------------------------------------------
# Wiring by style
# ------------------------------------------------------------------
# The cut is what the connected DEF holds beyond the trimmed one, statement
# by statement, and the trimmed DEF must add nothing of its own
groups = {}
counts = {"kept": 0, "cut": 0, "new": 0}


def place(style, net, rectangle):
    groups.setdefault(style, []).append((net, rectangle))


for net in touched:
    remaining = list(before[net])
    for statement in kept[net]:
        if statement not in remaining:
            fail(f"net {net}: '{' '.join(statement)}' of {trimmed} is not in {connected}")
        remaining.remove(statement)
        counts["kept"] += 1
        for layer, rectangle in shapes(net, statement, widths, vias, units):
            if layer in ("Metal4", "Metal5", "Via3", "Via4"):
                place(f"kept {layer}", net, rectangle)
            elif layer in ("Metal1", "Metal2", "Metal3"):
                place("kept Metal1-Metal3", net, rectangle)
            elif layer not in ("Via1", "Via2"):
                fail(f"net {net}: kept wiring on {layer}, which the picture does not draw")
    for statement in remaining:
        counts["cut"] += 1
        for _, rectangle in shapes(net, statement, widths, vias, units):
            place("cut", net, rectangle)
    for statement in new[net]:
        counts["new"] += 1
        for layer, rectangle in shapes(net, statement, widths, vias, units):
            if layer in ("Metal1", "Metal2"):
                place("new Metal2", net, rectangle)
            elif layer == "Metal3":
                place("new Metal3", net, rectangle)
            elif layer not in ("Via1", "Via2"):
                place("new above Metal3", net, rectangle)

# Nets that run on beyond the box are named under the legend
extents = {}
for members in groups.values():
    for net, (left, bottom, right, top) in members:
        extent = extents.setdefault(net, [left, bottom, right, top])
        extents[net] = [min(extent[0], left), min(extent[1], bottom), max(extent[2], right), max(extent[3], top)]
beyond = [net for net, (left, bottom, right, top) in sorted(extents.items())
          if left < window[0] or bottom < window[1] or right > window[2] or top > window[3]]
print(f"picture: {len(touched)} touched nets, {counts['kept']} kept, {counts['cut']} cut and "
      f"{counts['new']} new wiring statements, {len(beyond)} nets beyond the box")

cells = read_components(routed, sizes, window, units)
missing = used - {name for name, _, _ in cells}
if missing:
    fail(f"the spare cells {' '.join(sorted(missing))} are not placed in the box")

# ------------------------------------------------------------------
# Styles
# ------------------------------------------------------------------
# Fill, frame, dither pattern (0 solid, 1 hollow), line width and legend
# text, from the bottom of the drawing up
styles = {
    "cells":              (0xe6e9f0, 0xe6e9f0, 0, 0, "Other cells"),
    "macros":             (0xd0d0d0, 0x909090, 0, 1, "SRAM macros"),
    "spares":             (0xc4e4c4, 0xc4e4c4, 0, 0, "Spare cells left free"),
    "used":               (0xffa030, 0xb05a00, 0, 1, "Spare cells used by the fix"),
    "kept Metal1-Metal3": (0x9a9a9a, 0x9a9a9a, 0, 1, "Kept L4 wiring, Metal1 to Metal3"),
    "kept Metal4":        (0xc8aa78, 0xc8aa78, 0, 2, "Kept L4 wiring, Metal4"),
    "kept Metal5":        (0xa894c8, 0xa894c8, 0, 2, "Kept L4 wiring, Metal5"),
    "kept Via3":          (0x8c6e3c, 0x8c6e3c, 0, 1, "Kept Via3 (2 um mark)"),
    "kept Via4":          (0x6a5890, 0x6a5890, 0, 1, "Kept Via4 (2 um mark)"),
    "cut":                (0xff0000, 0xe00000, 1, 2, "Cut from L4 (dead parts)"),
    "new Metal2":         (0x0050ff, 0x0050ff, 0, 1, "New route, Metal2 and Via1 pads"),
    "new Metal3":         (0x00b400, 0x00b400, 0, 1, "New route, Metal3"),
    "new above Metal3":   (0xff00ff, 0xff00ff, 0, 1, "New route above Metal3"),
    "frame":              (0xffffff, 0x000000, 1, 1, None),
    "text":               (0xffffff, 0xffffff, 0, 1, None),
}
marks = ("kept Via3", "kept Via4")
picture = pya.Layout()
picture.dbu = 1 / units
canvas = picture.create_cell("fix")
layers = {style: picture.layer(number + 1, 0) for number, style in enumerate(styles)}
size = 8 * units
pitch = 13 * units
drawn = set()


def draw(style, left, bottom, right, top):
    canvas.shapes(layers[style]).insert(pya.Box(left, bottom, right, top))
    drawn.add(style)


def write(text, x, y):
    # The text layer is white, so that the viewer's anchor mark vanishes,
    # and the text colour of the view is black
    canvas.shapes(layers["text"]).insert(pya.Text(text, pya.Trans(pya.Vector(x, y)), size, -1))


def panel(source, scale, left, bottom):
    """Cells and wiring within the source box, magnified onto the canvas."""

    def put(style, box):
        clipped = (max(box[0], source[0]), max(box[1], source[1]), min(box[2], source[2]), min(box[3], source[3]))
        if clipped[0] >= clipped[2] or clipped[1] >= clipped[3]:
            return
        draw(style, *(round(left + (clipped[0] - source[0]) * scale), round(bottom + (clipped[1] - source[1]) * scale),
                      round(left + (clipped[2] - source[0]) * scale), round(bottom + (clipped[3] - source[1]) * scale)))

    for name, master, outline in cells:
        if master.startswith("RM_"):
            put("macros", outline)
        elif name in used:
            put("used", outline)
        elif name.startswith("spare_"):
            put("spares", outline)
        else:
            put("cells", outline)
    for style in styles:
        for _, box in groups.get(style, []):
            if style in marks:
                # A 0.19 um via cut is a fraction of a pixel, so each is
                # drawn as a square of 2 um on the canvas
                x, y, half = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2, round(units / scale)
                box = (x - half, y - half, x + half, y + half)
            put(style, box)
    draw("frame", left, bottom, round(left + (source[2] - source[0]) * scale),
         round(bottom + (source[3] - source[1]) * scale))


# ------------------------------------------------------------------
# Canvas
# ------------------------------------------------------------------
# The box at scale 1, below it one close-up for each spine cluster with
# spare cells that the fix uses, and the legend at the bottom
panel(window, 1, window[0], window[1])

clusters = {}
for name, _, outline in cells:
    if name in used:
        cluster = name[len("spare_"):].rsplit("_", 2)[0]
        extent = clusters.setdefault(cluster, list(outline))
        clusters[cluster] = [min(extent[0], outline[0]), min(extent[1], outline[1]),
                             max(extent[2], outline[2]), max(extent[3], outline[3])]
gap = 2 * size
width = (window[2] - window[0] - (len(clusters) - 1) * gap) // len(clusters)
height = round(width * 0.8)
for index, (cluster, (left, bottom, right, top)) in enumerate(sorted(clusters.items())):
    margin = 6 * units
    scale = min(width / (right - left + 2 * margin), height / (top - bottom + 2 * margin))
    x, y = (left + right) // 2, (bottom + top) // 2
    source = (x - round(width / scale / 2), y - round(height / scale / 2),
              x + round(width / scale / 2), y + round(height / scale / 2))
    panel_left = window[0] + index * (width + gap)
    panel_bottom = window[1] - gap - height - pitch
    panel(source, scale, panel_left, panel_bottom)
    draw("frame", *source)
    write(cluster, source[0], source[3] + units)
    write(f"{cluster}, magnified {scale:.1f} times", panel_left, panel_bottom + height + units)

# Legend, two columns of swatch and text
order = ["new Metal2", "new Metal3", "new above Metal3", "cut", "used", "spares", "cells",
         "kept Metal1-Metal3", "kept Metal4", "kept Metal5", "kept Via3", "kept Via4", "macros"]
entries = [style for style in order if style in drawn]
rows = (len(entries) + 1) // 2
notes = [f"The box spans x {corners[0]:.0f}-{corners[2]:.0f} um and y {corners[1]:.0f}-{corners[3]:.0f} um. "
         "Untouched nets are not drawn."]
for net in beyond:
    left, bottom, right, top = (value / units for value in extents[net])
    notes.append(f"Beyond the frame: {net} spans x {left:.0f}-{right:.0f}, y {bottom:.0f}-{top:.0f} um.")
legend = window[1] - 2 * gap - height - pitch
column = (window[2] - window[0]) // 2
for index, style in enumerate(entries):
    x = window[0] + size + (index // rows) * column
    y = legend - (index % rows + 1) * pitch
    if style.startswith(("new", "kept Metal")):
        draw(style, x, y + size // 2 - units // 2, x + 3 * size, y + size // 2 + units // 2)
    else:
        draw(style, x, y, x + 3 * size, y + size)
    write(styles[style][4], x + 4 * size, y)
for index, note in enumerate(notes):
    write(note, window[0] + size, legend - (rows + index + 1) * pitch)
# A text is only drawn when its origin is inside the image, hence the margin
region = pya.DBox((window[0] - size) / units, (legend - (rows + len(notes) + 1) * pitch) / units,
                  (window[2] + size) / units, (window[3] + size) / units)

# ------------------------------------------------------------------
# Image
# ------------------------------------------------------------------
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("text-color", "#000000")
cellview = view.create_layout(True)
view.cellview(cellview).layout().assign(picture)
view.select_cell(view.cellview(cellview).layout().top_cell().cell_index(), cellview)
view.max_hier()
for style, (fill, frame, dither, line, _) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[style]).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = line
    view.insert_layer(view.end_layers(), node)

view.zoom_box(region)
pixels = int(pixels)
view.save_image(png, pixels, round(pixels * region.height() / region.width()))
print(f"picture: {png} written, {pixels} pixels wide")
