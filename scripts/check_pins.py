#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_pins.py  pin names, edges and layers of LEF, netlist, GDS
# ------------------------------------------------------------------
import fnmatch
import os
import re
import sys

# Pin map of the Rovuma-BSE specification, section 15.3 Pins (edges and
# signal layers), and section 16 Power grid (supply straps). The first
# row that matches a pin's name gives its place.
PIN_MAP = [
    (("host_in_*", "host_out_*", "step_strobe", "clk_fab", "rst_fab_n"), "west", "Metal3"),
    (("dac_*",), "east", "Metal3"),
    (("clk_core", "rst_core_n", "scan_en", "scan_mode", "scan_in*", "scan_out*"), "south", "Metal2"),
    (("VDD", "VSS"), "inside", "TopMetal1"),
]

# Coordinates in nanometres, so that edges compare exactly
NM_PER_UM = 1000

passed = 0
failed = 0


def result(verdict, name, text):
    global passed, failed
    print(f"{verdict:<4}  {name:<11} {text}")
    if verdict == "PASS":
        passed += 1
    else:
        failed += 1


def counted(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def finish():
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


class Unparsed(Exception):
    pass


def need_file(name):
    path = os.environ.get(name, "")
    if not path:
        raise Unparsed(f"{name} is not set")
    if not os.access(path, os.R_OK):
        raise Unparsed(f"{name}: cannot read {path}")
    return path


def nm(text):
    return round(float(text) * NM_PER_UM)


def place_of(name):
    for patterns, edge, layer in PIN_MAP:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return edge, layer
    return None


# ------------------------------------------------------------------
# LEF: outline and pins
# ------------------------------------------------------------------
# PIN statements passed over on purpose
PIN_SKIPPED = re.compile(r"^(ANTENNA\w+|SHAPE|TAPERRULE|NETEXPR|SUPPLYSENSITIVITY|GROUNDSENSITIVITY|MUSTJOIN)\b")


def read_lef(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    macros = {}
    macro = pin = port = layer = None
    obstruction = False
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{path}:{number}"
        words = line.rstrip(";").split()
        if macro is None:
            if words[0] == "MACRO":
                macro = {"name": words[1], "size": None, "pins": {}}
                macros[words[1]] = macro
            elif words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                pass
            else:
                raise Unparsed(f"{where}: unparsed line: {line}")
        elif obstruction:
            if words == ["END"]:
                obstruction = False
        elif pin is None:
            if words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
            elif words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise Unparsed(f"{where}: unparsed SIZE: {line}")
                macro["size"] = (nm(words[1]), nm(words[3]))
            elif words[0] == "OBS":
                obstruction = True
            elif words[0] == "END" and len(words) == 2 and words[1] == macro["name"]:
                macro = None
            elif words[0] == "ORIGIN" and words[1:] != ["0", "0"]:
                raise Unparsed(f"{where}: the check reads pins at ORIGIN 0 0: {line}")
            elif words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                pass
            else:
                raise Unparsed(f"{where}: unparsed line: {line}")
        elif port is not None:
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise Unparsed(f"{where}: unparsed RECT: {line}")
                x0, y0, x1, y1 = (nm(value) for value in words[1:5])
                pin["rects"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words == ["END"]:
                port = None
            else:
                raise Unparsed(f"{where}: unparsed PORT line: {line}")
        else:
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "PORT":
                port, layer = True, None
            elif words[0] == "END" and len(words) == 2 and words[1] == pin_name:
                pin = None
            elif PIN_SKIPPED.match(words[0]):
                pass
            else:
                raise Unparsed(f"{where}: unparsed PIN line: {line}")
    if macro is not None or pin is not None:
        raise Unparsed(f"{path} ends inside a MACRO")
    if len(macros) != 1:
        raise Unparsed(f"{path} holds {len(macros)} macros")
    macro = next(iter(macros.values()))
    if macro["size"] is None:
        raise Unparsed(f"{path}: MACRO {macro['name']} has no SIZE")
    for name, pin in macro["pins"].items():
        if not pin["rects"]:
            raise Unparsed(f"{path}: pin {name} has no shape")
    return macro


# ------------------------------------------------------------------
# Netlist: ports of the top module
# ------------------------------------------------------------------
def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(([^;]*)\)\s*;", text)
    if header is None:
        raise Unparsed(f"{path}: no module {top} with a port list")
    listed = [name.strip() for name in header.group(1).split(",")]
    if any(not re.fullmatch(r"[A-Za-z_]\w*", name) for name in listed):
        raise Unparsed(f"{path}: unparsed port list of {top}: {header.group(1).strip()[:80]}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise Unparsed(f"{path}: module {top} has no endmodule")

    directions = {}
    declaration = re.compile(r"(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)", re.S)
    for statement in text[header.end():end].split(";"):
        statement = statement.strip()
        if not re.match(r"(input|output|inout)\b", statement):
            continue
        match = declaration.fullmatch(statement)
        if match is None:
            raise Unparsed(f"{path}: unparsed declaration: {statement[:80]}")
        kind, msb, lsb, names = match.groups()
        for name in (name.strip() for name in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise Unparsed(f"{path}: unparsed port name '{name}'")
            if msb is None:
                directions[name] = kind
            else:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    directions[f"{name}[{bit}]"] = kind
            if name not in listed:
                raise Unparsed(f"{path}: {name} is declared but not in the port list of {top}")
    declared = {re.sub(r"\[\d+\]$", "", name) for name in directions}
    missing = [name for name in listed if name not in declared]
    if missing:
        raise Unparsed(f"{path}: ports without a direction: {', '.join(missing[:4])}")
    return directions


# ------------------------------------------------------------------
# GDS: outline, pin shapes and labels of the top cell
# ------------------------------------------------------------------
def read_layer_map(path):
    pin_layers = {}
    label_layers = {}
    outline = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                raise Unparsed(f"{path}:{number}: unparsed line: {line}")
            name, purposes, layer, datatype = words[0], set(words[1].split(",")), int(words[2]), int(words[3])
            if name == "NAME" and words[1].endswith("/PIN"):
                label_layers[(layer, datatype)] = words[1][:-len("/PIN")]
            elif name == "DIEAREA":
                outline = (layer, datatype)
            elif purposes <= {"PIN", "LEFPIN"}:
                pin_layers[name] = (layer, datatype)
    if not pin_layers or not label_layers or outline is None:
        raise Unparsed(f"{path}: no pin, label or outline layers")
    return pin_layers, label_layers, outline


def read_gds(path, top, layer_map):
    try:
        import klayout.db as kdb
    except ImportError:
        raise Unparsed(f"{sys.executable} has no klayout module; run the check with the Python of PYTHON_EXE")
    pin_layers, label_layers, outline_layer = layer_map
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != top:
        raise Unparsed(f"{path}: top cells {[cell.name for cell in tops]}, expected {top}")
    cell = tops[0]
    scale = layout.dbu * NM_PER_UM

    def boxes(layer_datatype):
        index = layout.find_layer(*layer_datatype)
        if index is None:
            return []
        found = []
        for shape in cell.shapes(index).each(kdb.Shapes.SBoxes | kdb.Shapes.SPolygons | kdb.Shapes.SPaths):
            box = shape.bbox()
            found.append(tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top)))
        return found

    outline = boxes(outline_layer)
    if len(outline) != 1:
        raise Unparsed(f"{path}: {len(outline)} outline shapes on {outline_layer[0]}/{outline_layer[1]}")

    labels = []
    for layer_datatype, layer_name in label_layers.items():
        index = layout.find_layer(*layer_datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each(kdb.Shapes.STexts):
            text = shape.text
            position = (round(text.x * scale), round(text.y * scale))
            labels.append((text.string, layer_name, position))

    pins = {name: boxes(layer_datatype) for name, layer_datatype in pin_layers.items()}
    return outline[0], labels, pins


# ------------------------------------------------------------------
# Places
# ------------------------------------------------------------------
def edges_touched(rect, width, height):
    x0, y0, x1, y1 = rect
    touched = set()
    if x0 == 0:
        touched.add("west")
    if x1 == width:
        touched.add("east")
    if y0 == 0:
        touched.add("south")
    if y1 == height:
        touched.add("north")
    return touched


# Fault of a pin's shapes against the pin map, or None
def place_fault(name, layer, rects, width, height):
    place = place_of(name)
    if place is None:
        return f"{name} has no row in the pin map"
    edge, want_layer = place
    if layer != want_layer:
        return f"{name} on {layer}, not {want_layer}"
    for x0, y0, x1, y1 in rects:
        if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
            return f"{name} reaches outside the outline"
    touched = set().union(*(edges_touched(rect, width, height) for rect in rects))
    if edge == "inside":
        if touched:
            return f"{name} touches the {'/'.join(sorted(touched))} edge"
        if any(y1 - y0 <= x1 - x0 for x0, y0, x1, y1 in rects):
            return f"{name} has a shape that is no vertical strap"
    elif touched != {edge}:
        return f"{name} touches {'/'.join(sorted(touched)) or 'no edge'}, not the {edge} edge"
    return None


def summary(places):
    counts = {}
    for edge, layer in places:
        counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
    return ", ".join(f"{count} {edge} on {layer}" for (edge, layer), count in sorted(counts.items()))


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
try:
    lef_path = need_file("LEF")
    netlist_path = need_file("NETLIST")
    gds_path = need_file("GDS")
    map_path = need_file("LAYER_MAP")
    macro = read_lef(lef_path)
    top = macro["name"]
    directions = read_netlist(netlist_path, top)
    outline, labels, gds_pins = read_gds(gds_path, top, read_layer_map(map_path))
except Exception as error:
    result("FAIL", "inputs", str(error) or type(error).__name__)
    finish()

width, height = macro["size"]
lef_pins = macro["pins"]
supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
lef_signals = set(lef_pins) - supplies
result("PASS" if lef_signals and supplies else "FAIL", "lef",
       f"MACRO {top} {width / NM_PER_UM:.2f} x {height / NM_PER_UM:.2f} um, "
       f"{len(lef_signals)} signal and {len(supplies)} supply pins")

# Outline
if outline == (0, 0, width, height):
    result("PASS", "outline", "the GDS outline equals the LEF's SIZE")
else:
    result("FAIL", "outline", f"GDS outline {outline} nm against the LEF's 0 0 {width} {height} nm")

# Names and directions
netlist_supplies = {name for name in directions if name in supplies}
netlist_signals = set(directions) - netlist_supplies
label_names = {}
for text, layer, position in labels:
    label_names.setdefault(text, []).append((layer, position))
faults = []
for first, second, names_first, names_second in (
        ("LEF", "netlist", lef_signals, netlist_signals),
        ("LEF", "GDS", set(lef_pins), set(label_names))):
    for name in sorted(names_first - names_second):
        faults.append(f"{name} in the {first}, not in the {second}")
    for name in sorted(names_second - names_first):
        faults.append(f"{name} in the {second}, not in the {first}")
for name in sorted(lef_signals & set(directions)):
    lef_direction = (lef_pins[name]["direction"] or "none").lower()
    if lef_direction != directions[name]:
        faults.append(f"{name} is {lef_direction} in the LEF, {directions[name]} in the netlist")
if netlist_supplies and netlist_supplies != supplies:
    faults.append(f"the netlist has the supplies {', '.join(sorted(netlist_supplies))} only")
if not lef_signals or not netlist_signals or not label_names:
    faults.append("an empty set of names")
if faults:
    result("FAIL", "names", f"{counted(len(faults), 'difference')}, such as {'; '.join(faults[:4])}")
else:
    supply_note = "LEF, netlist and GDS" if netlist_supplies else "LEF and GDS, none in the netlist"
    result("PASS", "names", f"{len(lef_signals)} signal pins, bus bits included, alike in LEF, netlist and GDS "
           f"with the same directions; supplies {' and '.join(sorted(supplies))} alike in {supply_note}")

# Places in the LEF
faults = []
places = []
for name, pin in sorted(lef_pins.items()):
    layers = {rect[0] for rect in pin["rects"]}
    if len(layers) != 1:
        faults.append(f"{name} on {len(layers)} layers")
        continue
    layer = layers.pop()
    fault = place_fault(name, layer, [rect[1:] for rect in pin["rects"]], width, height)
    if fault:
        faults.append(fault)
    else:
        places.append(place_of(name))
for patterns, edge, layer in PIN_MAP:
    if not any(fnmatch.fnmatchcase(name, pattern) for name in lef_pins for pattern in patterns):
        faults.append(f"the row {edge} {layer} matches no pin")
if faults:
    result("FAIL", "lef_places", f"{counted(len(faults), 'fault')}, such as {'; '.join(faults[:4])}")
else:
    result("PASS", "lef_places", f"every pin where the specification puts it: {summary(places)}")

# Places in the GDS: each label on a pin shape of its layer
faults = []
places = []
for text, layer, position in sorted(labels):
    if layer not in gds_pins:
        faults.append(f"label {text} on {layer}, which has no pin layer")
        continue
    x, y = position
    under = [box for box in gds_pins[layer] if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
    if not under:
        faults.append(f"label {text} on {layer} lies on no pin shape")
        continue
    fault = place_fault(text, layer, under, width, height)
    if fault:
        faults.append(fault)
    else:
        places.append(place_of(text))
if not labels:
    faults.append("no pin label in the top cell")
if faults:
    result("FAIL", "gds_places", f"{counted(len(faults), 'fault')}, such as {'; '.join(faults[:4])}")
else:
    result("PASS", "gds_places", f"every label on a pin shape where the specification puts it: {summary(places)}")

# Same shapes: every LEF pin rectangle is a pin shape of the GDS
faults = []
count = 0
for name, pin in sorted(lef_pins.items()):
    for layer, x0, y0, x1, y1 in pin["rects"]:
        count += 1
        if (x0, y0, x1, y1) not in gds_pins.get(layer, []):
            faults.append(f"{name} {layer} ({x0} {y0} {x1} {y1}) nm")
if faults:
    result("FAIL", "shapes", f"{counted(len(faults), 'LEF pin shape')} without a GDS pin shape, such as {'; '.join(faults[:3])}")
else:
    result("PASS", "shapes", f"all {count} LEF pin shapes stand as pin shapes in the GDS")

finish()
