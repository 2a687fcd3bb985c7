# ------------------------------------------------------------------
# mask_diff.py  layer by layer comparison of two GDS files
# ------------------------------------------------------------------
import collections
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import pya

started = time.time()
lines = []
failures = []


class Stop(Exception):
    pass


def say(text):
    print(text, flush=True)
    lines.append(text)


def fail(name, text):
    say(f"FAIL  {name:<22} {text}")
    failures.append(name)


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def um(value, dbu):
    return f"{value * dbu:.3f}"


# ------------------------------------------------------------------
# Kit layer table
# ------------------------------------------------------------------
# The technology file names the layer properties file, which gives every
# layer and datatype of the kit its name, in process order from the
# substrate up to TopMetal2 and the markers after it.
def kit_layers():
    pdk_root = os.environ.get("PDK_ROOT") or "/opt/pdk"
    technology = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyt")
    if not os.path.isfile(technology):
        raise Stop(f"no kit technology file {technology}")
    properties = ElementTree.parse(technology).getroot().findtext("layer-properties_file")
    if not properties:
        raise Stop(f"{technology} names no layer properties file")
    path = os.path.join(os.path.dirname(technology), properties.strip())
    if not os.path.isfile(path):
        raise Stop(f"no kit layer table {path}")

    names = {}
    order = []
    for node in ElementTree.parse(path).getroot().iter("properties"):
        name = (node.findtext("name") or "").strip()
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", node.findtext("source") or "")
        if not name or not match:
            continue
        names[(int(match.group(1)), int(match.group(2)))] = name
        layer = name.split(".")[0]
        if layer not in order:
            order.append(layer)
    if "Metal1" not in order or "TopMetal2" not in order:
        raise Stop(f"{path} lists no Metal1 or no TopMetal2")
    return path, names, order


# ------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------
# First record of every GDS stream: HEADER, six bytes long
GDS_HEADER = b"\x00\x06\x00\x02"


def read_gds(role, path):
    if not path:
        raise Stop(f"no {role} GDS given")
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise Stop(f"cannot read the {role} GDS {path}")
    with open(path, "rb") as handle:
        if handle.read(4) != GDS_HEADER:
            raise Stop(f"{role} file {path} is not a GDS stream")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Stop(f"{role} GDS {path} is unreadable: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Stop(f"{role} GDS {path} has {len(tops)} top cells")
    return layout


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


# Instance as cell name, transformation and array, without properties
def instance_key(names, instance):
    transform = instance.cplx_trans
    key = (names[instance.cell_index], round(transform.angle, 6), transform.is_mirror(), transform.mag,
           transform.disp.x, transform.disp.y)
    if instance.is_regular_array():
        key += (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
    return key


def key_transforms(key):
    name, angle, mirror, magnification, x, y = key[:6]
    base = pya.ICplxTrans(magnification, angle, mirror, x, y)
    if len(key) == 6:
        return [base]
    ax, ay, bx, by, columns, rows = key[6:]
    return [pya.ICplxTrans(pya.Vector(ax * i + bx * j, ay * i + by * j)) * base
            for i in range(columns) for j in range(rows)]


def text_key(text):
    return (text.string, text.x, text.y)


# One layout, with the flattened content of its cells as they are needed
class Side:

    def __init__(self, layout):
        self.layout = layout
        self.top = layout.top_cell()
        self.layers = layer_keys(layout)
        self.names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
        self.cells = {name: index for index, name in self.names.items()}
        self.flat = {}

    def own(self, cell_index):
        cell = self.layout.cell(cell_index)
        shapes = {}
        texts = {}
        for key, index in self.layers.items():
            source = cell.shapes(index)
            if source.is_empty():
                continue
            shapes[key] = pya.Region(source)
            found = collections.Counter(text_key(shape.text) for shape in source.each(pya.Shapes.STexts))
            if found:
                texts[key] = found
        instances = collections.Counter(instance_key(self.names, instance) for instance in cell.each_inst())
        return shapes, texts, instances

    # Shapes and texts of a cell with all below it, in its own coordinates
    def flattened(self, name):
        if name not in self.flat:
            cell = self.layout.cell(self.cells[name])
            shapes = {}
            texts = {}
            for key, index in self.layers.items():
                region = pya.Region(cell.begin_shapes_rec(index))
                if not region.is_empty():
                    shapes[key] = region
                found = []
                iterator = cell.begin_shapes_rec(index)
                iterator.shape_flags = pya.Shapes.STexts
                while not iterator.at_end():
                    found.append(iterator.shape().text.transformed(iterator.trans()))
                    iterator.next()
                if found:
                    texts[key] = found
            self.flat[name] = (shapes, texts)
        return self.flat[name]

    # Every placement of a cell in the top, flattened
    def placements(self, name):
        if name not in self.cells:
            return []
        if self.cells[name] == self.top.cell_index():
            return [pya.ICplxTrans()]
        iterator = pya.RecursiveInstanceIterator(self.layout, self.top)
        iterator.targets = [self.cells[name]]
        found = []
        while not iterator.at_end():
            found.append(iterator.trans() * iterator.inst_trans())
            iterator.next()
        return found


# ------------------------------------------------------------------
# Differences of one cell against its namesake
# ------------------------------------------------------------------
# A cell's candidate region per layer is the XOR of its own shapes plus
# the flattened content of the instances that only one side has. The
# instances that both sides share hold the same content unless their cell
# differs, and such a cell is compared at its own level.
def compare_cell(before, after, before_index, after_index):
    before_shapes, before_texts, before_instances = before.own(before_index)
    after_shapes, after_texts, after_instances = after.own(after_index)
    removed = before_instances - after_instances
    added = after_instances - before_instances

    candidates = collections.defaultdict(lambda: [pya.Region(), pya.Region()])
    texts = collections.defaultdict(lambda: [collections.Counter(), collections.Counter()])
    for key, region in before_shapes.items():
        candidates[key][0] += region
    for key, region in after_shapes.items():
        candidates[key][1] += region
    for key, found in before_texts.items():
        texts[key][0] += found
    for key, found in after_texts.items():
        texts[key][1] += found

    for side, column, unique in ((before, 0, removed), (after, 1, added)):
        for instance, count in unique.items():
            shapes, flat_texts = side.flattened(instance[0])
            for transform in key_transforms(instance) * count:
                for key, region in shapes.items():
                    candidates[key][column] += region.transformed(transform)
                for key, found in flat_texts.items():
                    texts[key][column].update(text_key(text.transformed(transform)) for text in found)

    regions = {}
    for key, (old, new) in candidates.items():
        difference = old ^ new
        if not difference.is_empty():
            regions[key] = difference
    text_counts = {}
    for key, (old, new) in texts.items():
        count = sum((old - new).values()) + sum((new - old).values())
        if count:
            text_counts[key] = count
    return regions, text_counts, removed, added


def describe(instance, dbu):
    name, angle, mirror, magnification, x, y = instance[:6]
    orientation = ("M" if mirror else "R") + f"{angle:g}"
    return f"{name} at {um(x, dbu)} {um(y, dbu)} {orientation}"


def main():
    kit_path, kit_names, kit_order = kit_layers()
    below_metal1 = set(kit_order[:kit_order.index("Metal1")])
    back_end = kit_order[kit_order.index("Metal1"):kit_order.index("TopMetal2") + 1]

    # Arguments
    settings = globals()
    if "masks" not in settings:
        raise Stop("no mask list given")
    allowed = settings["masks"].split()
    for name in allowed:
        if name not in back_end:
            raise Stop(f"{name} in the mask list is no metal or via layer of the kit")

    before = Side(read_gds("before", settings.get("before", "")))
    after = Side(read_gds("after", settings.get("after", "")))
    dbu = before.layout.dbu
    if abs(dbu - after.layout.dbu) > 1e-12:
        raise Stop(f"database units differ: {before.layout.dbu} and {after.layout.dbu} um")

    say(f"before   {settings['before']}  top {before.top.name}, {plural(len(before.names), 'cell')}")
    say(f"after    {settings['after']}  top {after.top.name}, {plural(len(after.names), 'cell')}")
    say(f"kit      {kit_path}")
    say(f"allowed  {' '.join(allowed) or 'none'}")
    if before.top.name != after.top.name:
        fail("top", f"top cells differ: {before.top.name} before, {after.top.name} after")

    # Cells of both sides, the tops paired whatever their names
    pairs = [(before.top.name, before.top.cell_index(), after.top.cell_index())]
    for name, index in sorted(before.cells.items()):
        if name in after.cells and index != before.top.cell_index() and after.cells[name] != after.top.cell_index():
            pairs.append((name, index, after.cells[name]))

    candidates = collections.defaultdict(pya.Region)
    text_counts = collections.Counter()
    changed_cells = []
    top_removed = top_added = collections.Counter()
    for name, before_index, after_index in pairs:
        regions, texts, removed, added = compare_cell(before, after, before_index, after_index)
        is_top = before_index == before.top.cell_index()
        if is_top:
            top_removed, top_added = removed, added
        if not (regions or texts or removed or added):
            continue
        if is_top:
            placements = [pya.ICplxTrans()]
        else:
            changed_cells.append(name)
            # Placements of the cell on either side, each once
            found = before.placements(name) + after.placements(name)
            placements = list({str(transform): transform for transform in found}.values())
        for key, region in regions.items():
            for transform in placements:
                candidates[key] += region.transformed(transform)
        for key, count in texts.items():
            text_counts[key] += count * len(placements)

    # Exact difference: full content of both sides inside the candidates,
    # since outside them both sides agree
    differences = {}
    for key, candidate in candidates.items():
        merged = candidate.merged()
        sides = []
        for side in (before, after):
            if key in side.layers:
                iterator = pya.RecursiveShapeIterator(side.layout, side.top, side.layers[key], merged, True)
                sides.append(pya.Region(iterator) & merged)
            else:
                sides.append(pya.Region())
        difference = sides[0] ^ sides[1]
        if not difference.is_empty():
            differences[key] = difference

    # ------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------
    say("")
    say(f"{'layer':>5} {'type':>4}  {'name':<22} {'shapes':>8} {'texts':>8} {'area_um2':>12}")
    changed = {}
    unknown = []
    for key in sorted(set(before.layers) | set(after.layers)):
        name = kit_names.get(key)
        if name is None:
            unknown.append(key)
        difference = differences.get(key, pya.Region())
        shapes = difference.count()
        area = difference.area() * dbu * dbu
        texts = text_counts.get(key, 0)
        say(f"{key[0]:>5} {key[1]:>4}  {name or '(not in the kit)':<22} {shapes:>8} {texts:>8} {area:>12.3f}")
        if shapes or texts:
            changed[key] = (name, shapes, texts, area)

    say("")
    say(f"top instances  {sum(top_removed.values())} removed, {sum(top_added.values())} added")
    for label, unique in (("removed", top_removed), ("added", top_added)):
        listed = sorted(unique.elements())
        for instance in listed[:10]:
            say(f"  {label:<8} {describe(instance, dbu)}")
        if len(listed) > 10:
            say(f"  {label:<8} and {len(listed) - 10} more")
    for label, names in (("only before", set(before.cells) - set(after.cells)),
                         ("only after", set(after.cells) - set(before.cells)),
                         ("changed", changed_cells)):
        listed = sorted(names)
        more = f" and {len(listed) - 10} more" if len(listed) > 10 else ""
        say(f"cells {label:<12} {' '.join(listed[:10]) or 'none'}{more}")

    # Kit layers in process order, then any layer that the kit lacks
    changed_layers = {name.split(".")[0] for name, shapes, texts, area in changed.values() if name}
    masks_changed = [layer for layer in kit_order if layer in changed_layers]
    masks_changed += [f"{key[0]}/{key[1]}" for key, (name, *counts) in sorted(changed.items()) if not name]
    say(f"masks changed: {' '.join(masks_changed) or 'none'}")
    say("")

    for key in unknown:
        fail(f"{key[0]}/{key[1]}", "layer and datatype not in the kit's layer table")
    for key, (name, shapes, texts, area) in sorted(changed.items()):
        label = f"{name} {key[0]}/{key[1]}" if name else f"{key[0]}/{key[1]}"
        amount = f"{plural(shapes, 'shape')}, {plural(texts, 'text')}, {area:.3f} um2"
        layer = name.split(".")[0] if name else None
        if layer in below_metal1:
            fail(label, f"changed below Metal1: {amount}")
        elif layer not in allowed:
            fail(label, f"{layer or label} is not in the mask list: {amount}")


def finish():
    say(f"run time {time.time() - started:.0f} s")
    if failures:
        say(f"FAIL  {'masks':<22} {plural(len(failures), 'problem')}")
    else:
        say(f"PASS  {'masks':<22} changes only within the mask list")
    report = globals().get("report", "")
    if report:
        try:
            os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
            with open(report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"FAIL  {'report':<22} cannot write {report}: {error}")
            sys.exit(1)
    sys.exit(1 if failures else 0)


try:
    main()
except Stop as error:
    fail("input", str(error))
except Exception:
    for line in traceback.format_exc().rstrip().splitlines():
        say(f"  {line}")
    fail("internal", "error in the comparison")
finish()
