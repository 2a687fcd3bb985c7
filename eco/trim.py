#!/usr/bin/env python3
# ------------------------------------------------------------------
# trim.py  cuts of the fix's nets and their branch points
# ------------------------------------------------------------------
import argparse
import collections
import re
import sys

OPEN_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3"}
NET_START = re.compile(r"^\s*- (\S+)")
TOKEN = re.compile(r"\(|\)|[^\s()]+")


def fail(message):
    sys.exit(f"trim: {message}")


# ------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------
def read_technology(path):
    """Default wire widths and the shapes of every via, in microns."""
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if via is not None:
                if keyword == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif keyword == "LAYER":
                    via_layer = words[1]
                elif keyword == "RECT":
                    box = tuple(float(value) for value in words[1:5])
                    vias[via].append((via_layer, box))
                continue
            if keyword == "LAYER" and len(words) == 2 and layer is None:
                layer = words[1]
            elif keyword == "END" and layer is not None and len(words) > 1 and words[1] == layer:
                layer = None
            elif keyword == "WIDTH" and layer is not None and layer not in widths and len(words) >= 2:
                widths[layer] = float(words[1].rstrip(";"))
            elif keyword == "VIA" and len(words) >= 2 and layer is None:
                via = words[1]
                vias[via] = []
    return widths, vias


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------
def read_nets(path):
    """Entries of the NETS section by net name, and the database units."""
    entries = {}
    units = None
    inside = False
    current = None
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = NET_START.match(line)
            if current is None:
                if not match:
                    fail(f"unparsed line in the NETS of {path}: {line.rstrip()}")
                current = match.group(1)
                entries[current] = []
            entries[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
    if units is None:
        fail(f"{path} has no units")
    return entries, units


def split_entry(name, lines):
    """Head of a net's entry (pins and attributes) and its wiring statements."""
    text = "".join(lines).rstrip().rstrip(";")
    if "+ ROUTED" not in text:
        return text, []
    head, wiring = text.split("+ ROUTED", 1)
    if re.search(r"(^|\s)\+\s", wiring):
        fail(f"net {name}: attributes after its wiring are not read")
    statements = [part.strip() for part in re.split(r"\sNEW\s", " " + wiring) if part.strip()]
    return head, statements


class Element:
    """One wiring statement of a net and the shapes that it draws."""

    def __init__(self, net, text, widths, vias, units):
        self.text = text
        self.shapes = []
        tokens = TOKEN.findall(text)
        layer = tokens[0]
        index = 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                values = []
                index += 1
                while tokens[index] != ")":
                    values.append(tokens[index])
                    index += 1
                index += 1
                point = self.point(net, values, last)
                if last is not None:
                    self.segment(net, layer, last, point, widths, units)
                last = point
            elif token == "RECT":
                if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    fail(f"net {net}: unparsed patch in '{text}'")
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
                self.shapes.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
                index += 7
            elif token in vias:
                if last is None:
                    fail(f"net {net}: via without a point in '{text}'")
                for via_layer, box in vias[token]:
                    self.shapes.append((via_layer, tuple(round(value * units) + last[index_ % 2]
                                                         for index_, value in enumerate(box))))
                metals = [via_layer for via_layer, _ in vias[token] if via_layer != layer and via_layer.startswith(("Metal", "TopMetal"))]
                layer = metals[-1] if metals else layer
                index += 1
            else:
                fail(f"net {net}: unparsed token '{token}' in '{text}'")
        if not self.shapes:
            fail(f"net {net}: statement without shapes '{text}'")
        self.layers = {shape_layer for shape_layer, _ in self.shapes}

    @staticmethod
    def point(net, values, last):
        if len(values) not in (2, 3):
            fail(f"net {net}: unparsed point {values}")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        if (values[0] == "*" or values[1] == "*") and last is None:
            fail(f"net {net}: point {values} repeats no earlier point")
        extension = int(values[2]) if len(values) == 3 else None
        return (x, y, extension)

    def segment(self, net, layer, start, end, widths, units):
        if layer not in widths:
            fail(f"net {net}: no width for layer {layer}")
        half = round(widths[layer] * units / 2)
        start_extension = half if start[2] is None else start[2]
        end_extension = half if end[2] is None else end[2]
        if start[1] == end[1]:
            low, high = sorted((start, end), key=lambda point: point[0])
            low_extension = start_extension if low is start else end_extension
            high_extension = end_extension if high is end else start_extension
            box = (low[0] - low_extension, low[1] - half, high[0] + high_extension, high[1] + half)
        elif start[0] == end[0]:
            low, high = sorted((start, end), key=lambda point: point[1])
            low_extension = start_extension if low is start else end_extension
            high_extension = end_extension if high is end else start_extension
            box = (low[0] - half, low[1] - low_extension, high[0] + half, high[1] + high_extension)
        else:
            fail(f"net {net}: diagonal segment {start} {end}")
        self.shapes.append((layer, box))


def touches(first, second):
    for layer, box in first:
        for other_layer, other in second:
            if layer == other_layer and box[0] <= other[2] and other[0] <= box[2] \
                    and box[1] <= other[3] and other[1] <= box[3]:
                return True
    return False


def joined(nodes, neighbours):
    """Whether the nodes touch each other as one group, without the rest."""
    nodes = set(nodes)
    if len(nodes) <= 1:
        return True
    start = nodes.pop()
    seen = {start}
    queue = [start]
    while queue:
        here = queue.pop()
        for other in neighbours[here] & nodes:
            if other not in seen:
                seen.add(other)
                queue.append(other)
    return seen >= nodes


def prune(alive, neighbours, terminals):
    """Remove shapes that touch no terminal and join nothing that their
    neighbours don't join among themselves, until none is left. At a
    junction the trunk's shapes overlap, so a stub or via there touches two
    shapes and is still a leaf."""
    alive = set(alive)
    changed = True
    while changed:
        changed = False
        for node in sorted(alive):
            if terminals[node]:
                continue
            if joined(neighbours[node] & alive, neighbours):
                alive.discard(node)
                changed = True
    return alive


# ------------------------------------------------------------------
# Cut of one net
# ------------------------------------------------------------------
def cut(name, statements, pins, widths, vias, units):
    elements = [Element(name, text, widths, vias, units) for text in statements]
    count = len(elements)
    neighbours = [set() for _ in range(count)]
    for first in range(count):
        for second in range(first + 1, count):
            if touches(elements[first].shapes, elements[second].shapes):
                neighbours[first].add(second)
                neighbours[second].add(first)

    def pins_at(statuses):
        terminals = [set() for _ in range(count)]
        for key, (status, boxes) in pins.items():
            if status not in statuses:
                continue
            for node in range(count):
                if touches(elements[node].shapes, boxes):
                    terminals[node].add(key)
        return terminals

    # Stubs that lead to no pin in L4 (minimum area patches and ends) go
    # with the wiring that they hang on
    old_terminals = pins_at({"kept", "lost"})
    trunk = prune(range(count), neighbours, old_terminals)
    kept_terminals = pins_at({"kept"})
    alive = prune(trunk, neighbours, kept_terminals)
    dead = set(range(count)) - alive
    for node in set(range(count)) - trunk:
        seen = {node}
        queue = [node]
        while queue:
            here = queue.pop()
            for other in neighbours[here]:
                if other in seen:
                    continue
                seen.add(other)
                if other not in trunk:
                    queue.append(other)
        if seen & alive:
            dead.discard(node)
            alive.add(node)

    # Dead shapes above Metal3 stay, and so does the dead Metal3 that joins
    # them, since a lone Via3 enclosure is under the minimum Metal3 area
    staying = {node for node in dead if not elements[node].layers <= OPEN_LAYERS}
    queue = list(staying)
    while queue:
        here = queue.pop()
        for other in neighbours[here] & dead:
            if other not in staying and elements[other].layers == {"Metal3"}:
                staying.add(other)
                queue.append(other)
    removed = dead - staying
    remaining = set(range(count)) - removed

    # No remaining shape may touch a lost pin, and the kept pins stay joined
    for key, (status, boxes) in pins.items():
        if status == "lost":
            for node in remaining:
                if touches(elements[node].shapes, boxes):
                    fail(f"net {name}: shape '{elements[node].text}' still touches lost pin {key[0]}/{key[1]}")
    kept = [key for key, (status, _) in pins.items() if status == "kept"]
    components = []
    unseen = set(remaining)
    while unseen:
        start = unseen.pop()
        group = {start}
        queue = [start]
        while queue:
            here = queue.pop()
            for other in neighbours[here] & unseen:
                unseen.discard(other)
                group.add(other)
                queue.append(other)
        components.append(group)
    joined = []
    floating = []
    for group in components:
        on_pins = {key for node in group for key in kept_terminals[node]}
        (joined if on_pins else floating).append((group, on_pins))
    if len(kept) > 1:
        if len(joined) != 1 or len(joined[0][1]) != len(kept):
            fail(f"net {name}: the kept wiring no longer joins its {len(kept)} kept pins")

    layers = collections.Counter()
    for node in removed:
        for layer in elements[node].layers:
            layers[layer] += 1
    stub_layers = collections.Counter()
    for node in staying:
        for layer in elements[node].layers:
            stub_layers[layer] += 1
    floating_layers = sorted({layer for group, _ in floating for node in group for layer in elements[node].layers})
    return {
        "kept_text": [elements[node].text for node in range(count) if node in remaining],
        "removed": len(removed),
        "removed_layers": layers,
        "stub_layers": stub_layers,
        "floating": len(floating),
        "floating_layers": floating_layers,
        "statements": count,
    }


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--connected", required=True, help="DEF after the spare cells are connected")
    parser.add_argument("--pins", required=True, help="pins of the touched nets: NET STATUS INST PIN DIRECTION LAYER BOX")
    parser.add_argument("--nets", required=True, help="touched nets: NAME CHANGE")
    parser.add_argument("--technology", required=True, help="technology LEF")
    parser.add_argument("--output", required=True, help="DEF with the touched nets cut")
    parser.add_argument("--targets", required=True, help="nets to route: whole, or a branch from the driver")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    widths, vias = read_technology(args.technology)
    entries, units = read_nets(args.connected)

    touched = {}
    with open(args.nets) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) != 2:
                fail(f"unparsed line in {args.nets}: {line.rstrip()}")
            touched[fields[0]] = fields[1]

    pins = collections.defaultdict(dict)
    drivers = {}
    with open(args.pins) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) != 10 or fields[1] not in ("kept", "new", "lost") or fields[4] not in ("input", "output"):
                fail(f"unparsed line in {args.pins}: {line.rstrip()}")
            net, status, inst, pin, direction, layer = fields[:6]
            box = tuple(int(value) for value in fields[6:])
            key = (inst.replace("\\", ""), pin)
            if direction == "output" and status == "kept":
                drivers[net] = key
            entry = pins[net].setdefault(key, (status, []))
            if entry[0] != status:
                fail(f"pin {inst}/{pin} of {net} is both {entry[0]} and {status}")
            entry[1].append((layer, box))

    results = {}
    targets = {}
    for name, change in sorted(touched.items()):
        if name not in entries:
            fail(f"net {name} is not in {args.connected}")
        if name not in pins:
            fail(f"net {name} has no pins in {args.pins}")
        head, statements = split_entry(name, entries[name])
        new = [boxes for status, boxes in pins[name].values() if status == "new"]
        loads = [key for key, (status, _) in pins[name].items() if status in ("kept", "new") and key != drivers.get(name)]
        if change in ("gained", "changed") and not new:
            fail(f"net {name} is listed as {change} but has no new pin")
        # A net that loses pins and lies wholly on the open layers is routed
        # again whole: its old Metal2 runs over the pins that it loses, where
        # the new nets must land. So is a tie net, whose tie cell pin has room
        # for one via, which its old wiring holds.
        layers = [Element(name, text, widths, vias, units).layers for text in statements]
        tie = drivers.get(name, ("", ""))[1] in ("L_HI", "L_LO")
        if (change in ("lost", "changed", "emptied") or tie) and all(element <= OPEN_LAYERS for element in layers):
            result = {
                "kept_text": [],
                "removed": len(statements),
                "removed_layers": collections.Counter(layer for element in layers for layer in element),
                "stub_layers": collections.Counter(),
                "floating": 0,
                "floating_layers": [],
                "statements": len(statements),
            }
            if loads:
                targets[name] = ("whole",)
        else:
            result = cut(name, statements, pins[name], widths, vias, units)
            if change == "new":
                targets[name] = ("whole",)
            elif new:
                if name not in drivers:
                    fail(f"net {name} gains pins but keeps no driver")
                targets[name] = ("branch",) + drivers[name]
        result["head"] = head
        results[name] = result

    with open(args.connected) as source, open(args.output, "w") as output:
        inside = False
        skipping = False
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside and not skipping:
                match = NET_START.match(line)
                if match and match.group(1) in results:
                    result = results[match.group(1)]
                    output.write(result["head"].rstrip() + "\n")
                    for index, text in enumerate(result["kept_text"]):
                        output.write(("      + ROUTED " if index == 0 else "      NEW ") + text + "\n")
                    output.write("      ;\n")
                    skipping = not line.rstrip().endswith(";")
                    continue
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            output.write(line)

    with open(args.targets, "w") as listing:
        for name, target in sorted(targets.items()):
            listing.write(" ".join((name,) + target) + "\n")

    floating = 0
    with open(args.report, "w") as report:
        report.write(f"{'net':36s} {'change':8s} {'shapes':>6s} {'cut':>4s}  {'cut by layer':34s} {'stub':14s} branch point\n")
        for name, result in sorted(results.items()):
            cut_layers = " ".join(f"{layer}:{number}" for layer, number in sorted(result["removed_layers"].items()))
            stub = " ".join(f"{layer}:{number}" for layer, number in sorted(result["stub_layers"].items()))
            target = " ".join(targets[name]) if name in targets else "-"
            report.write(f"{name:36s} {touched[name]:8s} {result['statements']:6d} {result['removed']:4d}  "
                         f"{cut_layers or '-':34s} {stub or '-':14s} {target}\n")
            if result["floating"]:
                floating += result["floating"]
                report.write(f"  floating: {result['floating']} pieces on {' '.join(result['floating_layers'])}\n")
    total = sum(result["removed"] for result in results.values())
    branches = sum(1 for target in targets.values() if target[0] == "branch")
    print(f"trim: {len(results)} nets, {total} wiring statements cut, {len(targets)} to route, {branches} of them as branches, "
          f"{floating} floating pieces")


if __name__ == "__main__":
    main()
