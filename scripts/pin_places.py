#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_places.py  signal pin lists from a layout or its tiles
# ------------------------------------------------------------------
import argparse
import os
import re
import shlex
import sys

PIN_START = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*)$")
LAYER     = re.compile(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$")
PLACED    = re.compile(r"^\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;\s*$")
REGION    = re.compile(r"^\s*- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)(.*);\s*$")
RECT      = re.compile(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
DIEAREA   = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
PLACE     = re.compile(r"^\s*\{(\S+)\}\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\d.]+)\s+([\d.]+)\s*$")


class Unparsed(Exception):
    pass


def read_pins(path):
    units = None
    pins = []
    inside = False
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
                continue
            if text.startswith("PINS "):
                inside = True
                continue
            if text.startswith("END PINS"):
                break
            if not inside:
                continue
            match = PIN_START.match(text)
            if match:
                if current and "USE SIGNAL" in current["header"]:
                    raise Unparsed(f"{path}:{number}: pin {current['name']} has no placement")
                current = {"name": match.group(1), "header": match.group(3), "layers": []}
                continue
            if current is None:
                raise Unparsed(f"{path}:{number}: unparsed line: {text.strip()}")
            match = LAYER.match(text)
            if match:
                current["layers"].append((match.group(1), *map(int, match.group(2, 3, 4, 5))))
                continue
            match = PLACED.match(text)
            if match:
                if "USE SIGNAL" in current["header"]:
                    if len(current["layers"]) != 1:
                        raise Unparsed(f"{path}:{number}: pin {current['name']} has {len(current['layers'])} shapes")
                    if match.group(4) != "N":
                        raise Unparsed(f"{path}:{number}: pin {current['name']} is placed {match.group(4)}")
                    current["x"], current["y"] = int(match.group(2)), int(match.group(3))
                    pins.append(current)
                current = None
                continue
            if text.strip() in ("+ PORT",) or "USE SIGNAL" not in current["header"]:
                continue
            raise Unparsed(f"{path}:{number}: unparsed line: {text.strip()}")
    if units is None:
        raise Unparsed(f"{path}: no UNITS DISTANCE MICRONS")
    if not pins:
        raise Unparsed(f"{path}: no signal pin")
    return units, pins


def read_floorplan(path):
    """Die and region boxes of a floorplan DEF, in microns"""
    units = None
    die = None
    regions = {}
    inside = False
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                match = DIEAREA.match(text)
                if not match:
                    raise Unparsed(f"{path}:{number}: unparsed DIEAREA: {text}")
                die = tuple(map(int, match.groups()))
            elif text.startswith("REGIONS "):
                inside = True
            elif text.startswith("END REGIONS"):
                if statement:
                    raise Unparsed(f"{path}:{number}: region without its closing semicolon")
                break
            elif inside:
                # A region with many boxes runs over several lines
                statement = (statement + " " + text.strip()).strip()
                if not statement.endswith(";"):
                    continue
                match = REGION.match(statement)
                if not match:
                    raise Unparsed(f"{path}:{number}: unparsed region: {statement}")
                regions[match.group(1)] = [tuple(map(int, rect)) for rect in RECT.findall(match.group(2))]
                statement = ""
    if units is None or die is None:
        raise Unparsed(f"{path}: no UNITS or DIEAREA before the regions")
    if not regions:
        raise Unparsed(f"{path}: no REGIONS")
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    regions = {name: [tuple(value * scale for value in rect) for rect in rects] for name, rects in regions.items()}
    return die, regions


def frames(path):
    """Middle of the host lane's band, of the DAC lane's band and of the
    spine's south end, between the bands that reach the south edge. The
    lanes' bands, unlike the port regions beside them, do not depend on
    where the pins are."""
    die, regions = read_floorplan(path)
    lanes = {name: rects[0] for name, rects in regions.items() if re.fullmatch(r"lane_\d+", name)}
    if not lanes:
        raise Unparsed(f"{path}: no lane region")

    def band_beside(port_region):
        if port_region not in regions:
            raise Unparsed(f"{path}: no region {port_region}")
        port = regions[port_region][0]
        middle = (port[1] + port[3]) / 2
        level = [rect for rect in lanes.values() if rect[1] <= middle <= rect[3]]
        if not level:
            raise Unparsed(f"{path}: no lane band beside {port_region}")
        nearest = min(level, key=lambda rect: max(rect[0] - port[2], port[0] - rect[2]))
        return (nearest[1] + nearest[3]) / 2

    middle = (die[0] + die[2]) / 2
    bottom = min(rect[1] for rect in lanes.values())
    west = [rect[2] for rect in lanes.values() if rect[1] == bottom and rect[0] + rect[2] < 2 * middle]
    east = [rect[0] for rect in lanes.values() if rect[1] == bottom and rect[0] + rect[2] > 2 * middle]
    if not west or not east:
        raise Unparsed(f"{path}: no lane band on each side of the spine's south end")
    return {
        "die": die,
        "west": band_beside("host_pins"),
        "east": band_beside("dac_pins"),
        "south": (max(west) + min(east)) / 2,
    }


def read_places(path):
    places = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = PLACE.match(line)
            if match:
                name, layer = match.group(1, 2)
                places.append((name, layer, *map(float, match.group(3, 4, 5, 6))))
            elif line.lstrip().startswith("{"):
                raise Unparsed(f"{path}:{number}: unparsed place: {line.strip()}")
    if not places:
        raise Unparsed(f"{path}: no pin place")
    return places


def edge_of(place, die):
    name, layer, x, y, width, height = place
    sides = []
    if abs(x - width / 2 - die[0]) < 1e-3:
        sides.append("west")
    if abs(x + width / 2 - die[2]) < 1e-3:
        sides.append("east")
    if abs(y - height / 2 - die[1]) < 1e-3:
        sides.append("south")
    if abs(y + height / 2 - die[3]) < 1e-3:
        sides.append("north")
    if len(sides) != 1:
        raise Unparsed(f"pin {name} is on {len(sides)} die edges")
    return sides[0]


def derive(places, reference, target, pitch_x, pitch_y):
    """Places moved with their frames: a whole number of tracks along the
    edge, onto the target's own edge across it"""
    shift = {
        "west": round((target["west"] - reference["west"]) / pitch_y) * pitch_y,
        "east": round((target["east"] - reference["east"]) / pitch_y) * pitch_y,
        "south": round((target["south"] - reference["south"]) / pitch_x) * pitch_x,
    }
    moved = []
    for place in places:
        name, layer, x, y, width, height = place
        edge = edge_of(place, reference["die"])
        if edge == "north":
            raise Unparsed(f"pin {name} is on the north edge, which has no frame")
        if edge == "west":
            x, y = target["die"][0] + x - reference["die"][0], y + shift["west"]
        elif edge == "east":
            x, y = target["die"][2] - (reference["die"][2] - x), y + shift["east"]
        else:
            x, y = x + shift["south"], target["die"][1] + y - reference["die"][1]
        if not (target["die"][0] <= x - width / 2 and x + width / 2 <= target["die"][2] and
                target["die"][1] <= y - height / 2 and y + height / 2 <= target["die"][3]):
            raise Unparsed(f"pin {name} leaves the die at ({x:.3f}, {y:.3f})")
        moved.append((name, layer, x, y, width, height))
    return moved, shift


def write_places(path, title, notes, places):
    lines = [
        "# " + "-" * 66,
        f"# {os.path.basename(path)}  signal pins of {title}",
        "# " + "-" * 66,
        *("# " + note if note else "#" for note in notes),
        "",
        "set pin_places {",
    ]
    for name, layer, x, y, width, height in sorted(places):
        lines.append(f"    {{{name}}} {layer:<7} {x:10.3f} {y:10.3f} {width:6.3f} {height:6.3f}")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="signal pin places of a routed DEF, as place_pin commands, "
                                     "or another floorplan's places moved with its tiles")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="routed DEF to read the pins of, or with --places the floorplan DEF to move them to")
    parser.add_argument("--source", required=True, help="release and layout, or level, named in the header")
    parser.add_argument("--output", required=True)
    parser.add_argument("--places", help="pin list to move")
    parser.add_argument("--reference-def", help="floorplan DEF of the pin list's own tiles")
    parser.add_argument("--pitch-x", type=float, help="track pitch along the south edge")
    parser.add_argument("--pitch-y", type=float, help="track pitch along the west and east edges")
    arguments = parser.parse_args()

    if arguments.places:
        missing = [option for option in ("reference_def", "pitch_x", "pitch_y") if getattr(arguments, option) is None]
        if missing:
            print(f"FAIL  pin_places  --places needs {', '.join('--' + option.replace('_', '-') for option in missing)}")
            return 1
        try:
            places = read_places(arguments.places)
            reference = frames(arguments.reference_def)
            target = frames(arguments.def_file)
            moved, shift = derive(places, reference, target, arguments.pitch_x, arguments.pitch_y)
        except (OSError, Unparsed) as error:
            print(f"FAIL  pin_places  {error}")
            return 1
        notes = [
            "Generated by scripts/pin_places.py from the places of another",
            "floorplan, its DEF and this floorplan's DEF; not edited by hand:",
            f"  scripts/pin_places.py --places {arguments.places}",
            f"      --reference-def {arguments.reference_def}",
            f"      --def {arguments.def_file}",
            f"      --pitch-x {arguments.pitch_x:g} --pitch-y {arguments.pitch_y:g}",
            f"      --source {shlex.quote(arguments.source)} --output {arguments.output}",
            "",
            "Every pin keeps its edge and its order along it. West pins keep",
            "their offsets from the middle of the host lane's band, east pins",
            "from the middle of the DAC lane's band, and south pins from the",
            "middle of the spine's south end, each moved by whole tracks",
            f"(west {shift['west']:+.2f} um, east {shift['east']:+.2f} um, south {shift['south']:+.2f} um).",
            "Each line is pin name, layer, centre and size in microns.",
        ]
        write_places(arguments.output, arguments.source, notes, moved)
        print(f"PASS  pin_places  {len(moved)} signal pins moved into {arguments.output} "
              f"(west {shift['west']:+.2f}, east {shift['east']:+.2f}, south {shift['south']:+.2f} um)")
        return 0

    try:
        units, pins = read_pins(arguments.def_file)
    except (OSError, Unparsed) as error:
        print(f"FAIL  pin_places  {error}")
        return 1

    places = []
    for pin in pins:
        layer, x_low, y_low, x_high, y_high = pin["layers"][0]
        places.append((pin["name"], layer,
                       (pin["x"] + (x_low + x_high) / 2.0) / units, (pin["y"] + (y_low + y_high) / 2.0) / units,
                       (x_high - x_low) / units, (y_high - y_low) / units))
    notes = [
        "Generated by scripts/pin_places.py from that layout's DEF; not edited",
        "by hand. Each line is pin name, layer, centre and size in microns.",
    ]
    write_places(arguments.output, arguments.source, notes, places)
    print(f"PASS  pin_places  {len(places)} signal pins written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
