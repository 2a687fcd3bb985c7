#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_views.py  LEF and Liberty views against a reference release
# ------------------------------------------------------------------
import argparse
import pathlib
import re
import sys
from collections import Counter

NM_PER_UM = 1000

# Relative changes are taken over reference entries of at least this size
# (ns), so that hold and setup entries near zero do not swamp the figure
RELATIVE_FLOOR = 0.01

# Tables of a timing arc, by kind
TABLE_KINDS = {
    "cell_rise": "delay",
    "cell_fall": "delay",
    "rise_transition": "transition",
    "fall_transition": "transition",
    "rise_constraint": "constraint",
    "fall_constraint": "constraint",
}


class Unparsed(Exception):
    pass


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------
def lef_words(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for word in line.split("#", 1)[0].split():
                if word.endswith(";") and word != ";":
                    yield word[:-1], number
                    yield ";", number
                else:
                    yield word, number


def nm(text, path, line):
    try:
        return round(float(text) * NM_PER_UM)
    except ValueError:
        raise Unparsed(f"{path}:{line}: not a coordinate: {text}") from None


def lef_shape(words, layer, width, path, line):
    keyword = words[0]
    rest = words[1:]
    if rest[:1] == ["MASK"]:
        rest = rest[2:]
    if rest[:1] == ["ITERATE"]:
        raise Unparsed(f"{path}:{line}: ITERATE is not read")
    if keyword == "RECT":
        if len(rest) != 4:
            raise Unparsed(f"{path}:{line}: RECT needs four numbers")
        x1, y1, x2, y2 = (nm(value, path, line) for value in rest)
        return (layer, "RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if keyword in ("POLYGON", "PATH"):
        points = tuple(nm(value, path, line) for value in rest)
        return (layer, keyword, points + ((width,) if keyword == "PATH" else ()))
    if keyword == "VIA" and len(rest) >= 3:
        return ("", "VIA", (nm(rest[0], path, line), nm(rest[1], path, line), *rest[2:]))
    raise Unparsed(f"{path}:{line}: unparsed shape statement {' '.join(words)}")


class LefReader:
    def __init__(self, path):
        self.path = path
        self.words = list(lef_words(path))
        self.index = 0

    def fail(self, text):
        line = self.words[min(self.index, len(self.words) - 1)][1] if self.words else 0
        raise Unparsed(f"{self.path}:{line}: {text}")

    def word(self):
        if self.index >= len(self.words):
            self.fail("unexpected end of file")
        word = self.words[self.index][0]
        self.index += 1
        return word

    def peek(self):
        return self.words[self.index][0] if self.index < len(self.words) else None

    def statement(self):
        line = self.words[self.index][1]
        words = []
        while True:
            word = self.word()
            if word == ";":
                break
            words.append(word)
        if not words:
            self.fail("empty statement")
        return words, line

    def close(self, name):
        self.word()
        closed = self.word()
        if closed != name:
            self.fail(f"END {closed} where END {name} was expected")

    def read(self):
        macros = {}
        while self.peek() is not None:
            keyword = self.peek()
            if keyword == "MACRO":
                self.word()
                name = self.word()
                macros[name] = self.macro(name)
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                self.word()
                while self.peek() != "END":
                    self.statement()
                self.close(keyword)
            elif keyword == "END":
                self.close("LIBRARY")
                if self.peek() is not None:
                    self.fail("text after END LIBRARY")
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            else:
                self.fail(f"unparsed statement {keyword}")
        if not macros:
            raise Unparsed(f"{self.path}: no MACRO")
        return macros

    def macro(self, name):
        macro = {"keys": {}, "pins": {}, "obs": Counter()}
        while self.peek() != "END":
            keyword = self.peek()
            if keyword == "PIN":
                self.word()
                pin_name = self.word()
                macro["pins"][pin_name] = self.pin(pin_name)
            elif keyword == "OBS":
                self.word()
                self.shapes(macro["obs"])
            else:
                words, _ = self.statement()
                macro["keys"][words[0]] = " ".join(words[1:])
        self.close(name)
        return macro

    def pin(self, name):
        pin = {"keys": {}, "antenna": [], "ports": []}
        while self.peek() != "END":
            if self.peek() == "PORT":
                self.word()
                shapes = Counter()
                pin["ports"].append(shapes)
                self.shapes(shapes)
                continue
            words, _ = self.statement()
            if words[0].startswith("ANTENNA"):
                pin["antenna"].append(" ".join(words))
            else:
                pin["keys"][words[0]] = " ".join(words[1:])
        self.close(name)
        return pin

    def shapes(self, shapes):
        # The END of a port or an obstruction carries no name
        layer, width = "", 0
        while self.peek() != "END":
            words, line = self.statement()
            if words[0] == "LAYER":
                layer, width = " ".join(words[1:]), 0
            elif words[0] == "WIDTH":
                width = nm(words[1], self.path, line)
            elif words[0] == "CLASS":
                shapes[("", "CLASS", tuple(words[1:]))] += 1
            else:
                shapes[lef_shape(words, layer, width, self.path, line)] += 1
        self.word()


def read_lef(path):
    return LefReader(path).read()


def shape_text(shape):
    layer, kind, numbers = shape
    values = " ".join(str(value) if isinstance(value, str) else f"{value}" for value in numbers)
    return f"{layer + ' ' if layer else ''}{kind} ({values}) nm"


def compare_lef(reference_path, fix_path, report):
    reference = read_lef(reference_path)
    fix = read_lef(fix_path)
    faults = []

    report.append("LEF")
    report.append(f"  reference  {reference_path}")
    report.append(f"  views      {fix_path}")
    report.append("")

    for name in sorted(set(reference) ^ set(fix)):
        faults.append(f"macro {name} only in the {'reference' if name in reference else 'views'}")

    pin_count = shape_count = obs_count = 0
    antenna_changes = []
    for name in sorted(set(reference) & set(fix)):
        old, new = reference[name], fix[name]
        for key in sorted(set(old["keys"]) | set(new["keys"])):
            if old["keys"].get(key) != new["keys"].get(key):
                faults.append(f"{name} {key}: {old['keys'].get(key)} in the reference, {new['keys'].get(key)} in the views")

        for pin_name in sorted(set(old["pins"]) ^ set(new["pins"])):
            faults.append(f"pin {pin_name} only in the {'reference' if pin_name in old['pins'] else 'views'}")
        for pin_name in sorted(set(old["pins"]) & set(new["pins"])):
            old_pin, new_pin = old["pins"][pin_name], new["pins"][pin_name]
            pin_count += 1
            for key in sorted(set(old_pin["keys"]) | set(new_pin["keys"])):
                if old_pin["keys"].get(key) != new_pin["keys"].get(key):
                    faults.append(f"pin {pin_name} {key}: {old_pin['keys'].get(key)} in the reference, "
                                  f"{new_pin['keys'].get(key)} in the views")
            old_shapes = Counter()
            new_shapes = Counter()
            for port in old_pin["ports"]:
                old_shapes.update(port)
            for port in new_pin["ports"]:
                new_shapes.update(port)
            shape_count += sum(old_shapes.values())
            if len(old_pin["ports"]) != len(new_pin["ports"]):
                faults.append(f"pin {pin_name}: {len(old_pin['ports'])} ports in the reference, "
                              f"{len(new_pin['ports'])} in the views")
            for shape in sorted((old_shapes - new_shapes).elements()):
                faults.append(f"pin {pin_name}: {shape_text(shape)} only in the reference")
            for shape in sorted((new_shapes - old_shapes).elements()):
                faults.append(f"pin {pin_name}: {shape_text(shape)} only in the views")
            if old_pin["antenna"] != new_pin["antenna"]:
                antenna_changes.append(pin_name)

        obs_count += sum(old["obs"].values())
        for shape in sorted((old["obs"] - new["obs"]).elements()):
            faults.append(f"obstruction {shape_text(shape)} only in the reference")
        for shape in sorted((new["obs"] - old["obs"]).elements()):
            faults.append(f"obstruction {shape_text(shape)} only in the views")

    report.append(f"  {pin_count} pins in both, {shape_count} reference pin shapes, {obs_count} reference obstruction shapes")
    for fault in faults:
        report.append(f"  DIFFERS  {fault}")
    report.append(f"  antenna figures differ on {len(antenna_changes)} pins" +
                  (f": {', '.join(antenna_changes)}" if antenna_changes else ""))
    report.append("")

    if faults:
        return "FAIL", f"{len(faults)} differences in pins or obstructions, such as {faults[0]}"
    return "PASS", (f"{pin_count} pins alike in name, direction, use, layers and {shape_count} shapes, "
                    f"{obs_count} obstruction shapes alike, antenna figures differ on {len(antenna_changes)} pins")


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------
class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0].strip('"') if self.arguments else ""

    def value(self, key, default=None):
        value = self.attributes.get(key, default)
        return value.strip('"') if isinstance(value, str) else value


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    line = 1
    position = 0
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        tokens.append((match.group(0), line))
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(path)
    count = len(tokens)

    def expect(index, token):
        if index >= count or tokens[index][0] != token:
            got = tokens[index] if index < count else ("end of file", tokens[-1][1])
            raise Unparsed(f"{path}:{got[1]}: unparsed statement, '{token}' expected before {got[0]}")
        return index + 1

    def body(index, group):
        while True:
            if index >= count:
                raise Unparsed(f"{path}: group {group.kind} from line {group.line} is never closed")
            word, line = tokens[index]
            if word == "}":
                return index + 1
            if not re.match(r"^[A-Za-z_][\w.]*$", word):
                raise Unparsed(f"{path}:{line}: unparsed statement {word}")
            index += 1
            separator = tokens[index][0] if index < count else ""
            if separator == ":":
                index += 1
                values = []
                while index < count and tokens[index][0] not in (";", "}"):
                    values.append(tokens[index][0])
                    index += 1
                index = expect(index, ";")
                if not values:
                    raise Unparsed(f"{path}:{line}: attribute {word} without a value")
                group.attributes[word] = " ".join(values)
            elif separator == "(":
                index += 1
                arguments = []
                while index < count and tokens[index][0] != ")":
                    if tokens[index][0] != ",":
                        arguments.append(tokens[index][0])
                    index += 1
                index = expect(index, ")")
                if index < count and tokens[index][0] == "{":
                    child = Group(word, arguments, line)
                    group.groups.append(child)
                    index = body(index + 1, child)
                else:
                    index = expect(index, ";")
                    group.attributes.setdefault(word, [])
                    group.attributes[word].append(arguments)
            else:
                raise Unparsed(f"{path}:{line}: unparsed statement {word} {separator}")

    # One library group and nothing after it
    if count < 4 or tokens[0][0] != "library":
        raise Unparsed(f"{path}:1: no library group")
    word, line = tokens[0]
    index = expect(1, "(")
    arguments = []
    while index < count and tokens[index][0] != ")":
        if tokens[index][0] != ",":
            arguments.append(tokens[index][0])
        index += 1
    index = expect(index, ")")
    index = expect(index, "{")
    library = Group("library", arguments, line)
    index = body(index, library)
    if index != count:
        raise Unparsed(f"{path}:{tokens[index][1]}: unparsed text after the library group")
    return library


def numbers(text, path, line):
    try:
        return [float(value) for value in text.strip('"').replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise Unparsed(f"{path}:{line}: not a list of numbers: {text}") from None


class Table:
    def __init__(self, group, templates, path):
        self.line = group.line
        template = templates.get(group.name(), {})
        indices = []
        for key in ("index_1", "index_2"):
            own = group.attributes.get(key)
            if own:
                indices.append(numbers(own[0][0], path, group.line))
            elif key in template:
                indices.append(template[key])
        if group.name() != "scalar" and not template and not indices:
            raise Unparsed(f"{path}:{group.line}: table template {group.name()} is not defined")
        rows = group.attributes.get("values")
        if not rows:
            raise Unparsed(f"{path}:{group.line}: {group.kind} has no values")
        self.values = [numbers(row, path, group.line) for row in rows[0]]
        self.indices = indices
        if len(indices) == 2:
            shape_ok = len(self.values) == len(indices[0]) and all(len(row) == len(indices[1]) for row in self.values)
        elif len(indices) == 1:
            shape_ok = len(self.values) == 1 and len(self.values[0]) == len(indices[0])
        else:
            shape_ok = len(self.values) == 1 and len(self.values[0]) == 1
        if not shape_ok:
            raise Unparsed(f"{path}:{group.line}: {group.kind} values do not match its indices")

    # Every entry with its index point
    def points(self):
        if len(self.indices) == 2:
            for i, first in enumerate(self.indices[0]):
                for j, second in enumerate(self.indices[1]):
                    yield (first, second), self.values[i][j]
        elif len(self.indices) == 1:
            for i, first in enumerate(self.indices[0]):
                yield (first,), self.values[0][i]
        else:
            yield (), self.values[0][0]

    # Linear between and beyond the indices
    def at(self, point):
        if not self.indices:
            return self.values[0][0]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values[0], point[0])
        column = [interpolate(self.indices[1], row, point[1]) for row in self.values]
        return interpolate(self.indices[0], column, point[0])


def interpolate(index, values, x):
    if x in index:
        return values[index.index(x)]
    if len(index) == 1:
        return values[0]
    k = 0
    while k < len(index) - 2 and x > index[k + 1]:
        k += 1
    x0, x1 = index[k], index[k + 1]
    if x1 == x0:
        return values[k]
    return values[k] + (values[k + 1] - values[k]) * (x - x0) / (x1 - x0)


def liberty_model(path):
    library = read_liberty(path)
    templates = {}
    for group in library.groups:
        if group.kind in ("lu_table_template", "power_lut_template"):
            template = {}
            for key in ("index_1", "index_2"):
                if group.attributes.get(key):
                    template[key] = numbers(group.attributes[key][0][0], path, group.line)
            templates[group.name()] = template
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Unparsed(f"{path}: {len(cells)} cells, one expected")
    cell = cells[0]

    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.name()] = group
        elif group.kind in ("bus", "bundle"):
            for member in group.groups:
                if member.kind == "pin":
                    pins[member.name()] = member

    arcs = {}
    for pin_name, pin in pins.items():
        seen = Counter()
        for timing in (group for group in pin.groups if group.kind == "timing"):
            key = (pin_name, timing.value("related_pin", ""), timing.value("timing_type", "combinational"),
                   timing.value("timing_sense", ""), timing.value("sdf_cond", timing.value("when", "")))
            seen[key] += 1
            if seen[key] > 1:
                key = key + (seen[key],)
            tables = {}
            for table in timing.groups:
                if table.kind in TABLE_KINDS:
                    tables[table.kind] = Table(table, templates, path)
            arcs[key] = tables

    return {
        "corner": (library.value("nom_process"), library.value("nom_voltage"), library.value("nom_temperature")),
        "time_unit": library.value("time_unit"),
        "area": cell.value("area"),
        "pins": pins,
        "arcs": arcs,
    }


def arc_text(key):
    pin, related, timing_type, sense, condition = key[:5]
    words = [pin, related or "-", timing_type]
    if sense:
        words.append(sense)
    if condition:
        words.append(f"cond {condition}")
    if len(key) > 5:
        words.append(f"#{key[5]}")
    return " ".join(words)


# Signed largest change, largest relative change, the point of the first,
# and whether the indices moved
def table_change(old, new):
    moved = old.indices != new.indices
    if len(old.indices) != len(new.indices):
        return None
    largest = 0.0
    where = ()
    relative = None
    for point, value in old.points():
        change = new.at(point) - value
        if abs(change) > abs(largest) or not where:
            largest, where = change, point
        if abs(value) >= RELATIVE_FLOOR:
            ratio = abs(change) / abs(value)
            relative = ratio if relative is None else max(relative, ratio)
    return largest, relative, where, moved


def compare_liberty(corner, reference_path, fix_path, report):
    reference = liberty_model(reference_path)
    fix = liberty_model(fix_path)
    faults = []
    if reference["corner"] != fix["corner"]:
        faults.append(f"nominal process, voltage, temperature {reference['corner']} in the reference, {fix['corner']} in the views")
    if reference["time_unit"] != fix["time_unit"]:
        faults.append(f"time unit {reference['time_unit']} in the reference, {fix['time_unit']} in the views")

    report.append(f"Liberty, {corner} corner")
    report.append(f"  reference  {reference_path}")
    report.append(f"  views      {fix_path}")
    report.append(f"  area {reference['area']} in the reference, {fix['area']} in the views")

    for name in sorted(set(reference["pins"]) ^ set(fix["pins"])):
        faults.append(f"pin {name} only in the {'reference' if name in reference['pins'] else 'views'}")
    pin_notes = []
    for name in sorted(set(reference["pins"]) & set(fix["pins"])):
        old, new = reference["pins"][name], fix["pins"][name]
        if old.value("direction") != new.value("direction"):
            faults.append(f"pin {name} direction {old.value('direction')} in the reference, {new.value('direction')} in the views")
        for key in sorted(set(old.attributes) | set(new.attributes)):
            if key == "direction":
                continue
            if old.attributes.get(key) != new.attributes.get(key):
                pin_notes.append(f"{name} {key}: {old.value(key)} to {new.value(key)}")
    for fault in faults:
        report.append(f"  DIFFERS  {fault}")
    report.append(f"  pin attributes changed: {len(pin_notes)}")
    for note in pin_notes:
        report.append(f"    {note}")

    old_arcs, new_arcs = reference["arcs"], fix["arcs"]
    removed = sorted(set(old_arcs) - set(new_arcs), key=str)
    added = sorted(set(new_arcs) - set(old_arcs), key=str)
    report.append(f"  arcs: {len(old_arcs)} in the reference, {len(new_arcs)} in the views, "
                  f"{len(removed)} removed, {len(added)} added")
    for key in removed:
        report.append(f"    removed  {arc_text(key)}")
    for key in added:
        report.append(f"    added    {arc_text(key)}")

    rows = []
    worst = {}
    unchanged = 0
    for key in sorted(set(old_arcs) & set(new_arcs), key=str):
        for kind in sorted(set(old_arcs[key]) | set(new_arcs[key])):
            old_table = old_arcs[key].get(kind)
            new_table = new_arcs[key].get(kind)
            if old_table is None or new_table is None:
                rows.append((key, kind, None, f"table only in the {'reference' if new_table is None else 'views'}"))
                continue
            change = table_change(old_table, new_table)
            if change is None:
                rows.append((key, kind, None, "indices of another dimension"))
                continue
            rows.append((key, kind, change, ""))
            largest, relative, where, moved = change
            if largest == 0 and not moved:
                unchanged += 1
            group = TABLE_KINDS[kind]
            if group not in worst or abs(largest) > abs(worst[group][0]):
                worst[group] = (largest, key, kind)
    report.append(f"  tables compared: {len(rows)}, unchanged: {unchanged}")
    for group in ("delay", "transition", "constraint"):
        if group in worst:
            largest, key, kind = worst[group]
            report.append(f"  largest {group} change: {largest:+.5f} ns, {arc_text(key)} {kind}")
    ranked = sorted((row for row in rows if row[2] is not None and row[2][0] != 0),
                    key=lambda row: -abs(row[2][0]))
    report.append(f"  ten largest changes of {len(ranked)} tables that changed:")
    for key, kind, change, _ in ranked[:10]:
        relative = "-" if change[1] is None else f"{100 * change[1]:.3f} %"
        report.append(f"    {change[0]:+.5f} ns ({relative})  {arc_text(key)} {kind}")
    report.append("")
    report.append("  Each table's largest change (views less reference, ns) at the reference's index points, and its")
    report.append(f"  largest relative change over the reference entries of {RELATIVE_FLOOR} ns or more.")
    report.append(f"  {'pin':<22} {'related':<10} {'type':<20} {'cond':<6} {'table':<16} "
                  f"{'max abs ns':>11} {'max rel %':>9}  at index point")
    for key, kind, change, note in rows:
        pin, related, timing_type, sense, condition = key[:5]
        head = f"  {pin:<22} {related or '-':<10} {timing_type:<20} {condition or '-':<6} {kind:<16} "
        if change is None:
            report.append(head + note)
            continue
        largest, relative, where, moved = change
        relative_text = "-" if relative is None else f"{100 * relative:.3f}"
        point = "(" + ", ".join(f"{value:g}" for value in where) + ")"
        report.append(head + f"{largest:>+11.5f} {relative_text:>9}  {point}" +
                      ("  indices differ, views read between their own" if moved else ""))
    report.append("")

    summary = (f"{len(rows)} tables of {len(old_arcs)} arcs, {unchanged} unchanged, "
               f"{len(removed)} arcs removed, {len(added)} added")
    if ranked:
        key, kind, change, _ = ranked[0]
        summary += f", largest change {change[0]:+.5f} ns ({arc_text(key)} {kind})"
    else:
        summary += ", no value changed"
    if faults:
        return "FAIL", f"{corner}: {len(faults)} differences in pins or corner, such as {faults[0]}"
    return "PASS", f"{corner}: {summary}"


# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="folder of the reference release's views")
    parser.add_argument("--views", required=True, help="folder of the views compared with it")
    parser.add_argument("--top", default="rovuma_bse")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    reference = pathlib.Path(options.reference)
    views = pathlib.Path(options.views)
    report = [f"Views of {options.views} against {options.reference}", ""]
    results = []

    def run(name, compare, *arguments):
        paths = arguments[-2:]
        missing = [str(path) for path in paths if not pathlib.Path(path).is_file()]
        if missing:
            results.append(("FAIL", name, f"cannot read {', '.join(missing)}"))
            return
        try:
            verdict, text = compare(*arguments, report)
        except Unparsed as problem:
            verdict, text = "FAIL", f"unparsed: {problem}"
        except (OSError, UnicodeDecodeError) as problem:
            verdict, text = "FAIL", f"cannot read: {problem}"
        results.append((verdict, name, text))

    run("lef", compare_lef, reference / f"{options.top}.lef", views / f"{options.top}.lef")
    for corner in options.corners:
        run(f"liberty_{corner}", compare_liberty, corner,
            reference / f"{options.top}_{corner}.lib", views / f"{options.top}_{corner}.lib")

    lines = [f"{verdict:<4}  {name:<13} {text}" for verdict, name, text in results]
    failed = sum(verdict != "PASS" for verdict, _, _ in results)
    lines.append(f"{len(results) - failed} passed, {failed} failed")
    report = lines + [""] + report
    pathlib.Path(options.report).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(options.report).write_text("\n".join(report) + "\n")
    print("\n".join(lines))
    print(f"report {options.report}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
