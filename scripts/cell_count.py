#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_count.py  cells per unit of a netlist or DEF
# ------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter, OrderedDict

LANES = 6
UNITS = ["u_exchange", "u_solver", "u_sequencer", "u_decoder", "u_host_link", "u_dac_stream", "u_core_reset"]
LANE_PARTS = [("lane_multiplier", "lane multiplier"), ("interpolation_multiplier", "interpolation multiplier")]

# Cells that the layout flow adds, by instance name. Fill, antenna and tap
# cells are also recognized by their masters, since their names vary.
# Spare cells come first, so that their ties and flops count with them.
FLOW_NAMES = [
    (r"spare_\w+$", "spare cells"),
    (r"input\d+$", "port buffers"),
    (r"output\d+$", "port buffers"),
    (r"(load_slew|max_cap)\d+$", "slew and capacitance buffers"),
    (r"fanout\d+$", "fanout buffers"),
    (r"rebuffer\d+$", "timing rebuffers"),
    (r"(split|clone|wire|max_length)\d+$", "timing rebuffers"),
    (r"remap\d+$", "logic rebuilt by timing repair"),
    (r"hold\d+$", "hold buffers"),
    (r"(clkbuf|clkload|delaybuf|clock)_?\w*$", "clock tree"),
    (r"scan_en_(buffer|root)\w*$", "scan enable tree"),
    (r"scan_lockup\w*$", "scan lockup latch"),
    (r"ANTENNA\w*$", "antenna diodes"),
    (r"(TAP|tap)\w*$", "taps"),
    (r"FILLER\w*$", "fill"),
]
FLOW_MASTERS = [
    (r"sg13g2_(fill|decap)_\d+$", "fill"),
    (r"sg13g2_antenna\w*$", "antenna diodes"),
    (r"\w*tap\w*$", "taps"),
]
FLOW_KINDS = list(OrderedDict.fromkeys(kind for _, kind in FLOW_NAMES + FLOW_MASTERS + [("", "tie cells")]))

MACRO_MASTER = re.compile(r"RM_IHPSG13_")
FLOP_MASTER = re.compile(r"sg13g2_s?df")
TIE_MASTER = re.compile(r"sg13g2_tie(hi|lo)$")
SYNTHESIZED_NAME = re.compile(r"(_\d+_|[\w\[\]]+\$_\w+_)$")
SYNTHESIZED_TIE = re.compile(r"([^ ]+\.)?_\d+_$")

VERILOG_KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class CountError(Exception):
    pass


# ------------------------------------------------------------------ readers

def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
    if len(modules) != 1:
        raise CountError(f"{path}: {len(modules)} modules, a flat netlist has one")
    body = text[text.index("module"):]
    body = body[body.index(";") + 1:body.rindex("endmodule")]

    cells = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in VERILOG_KEYWORDS:
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement)
        if not match:
            raise CountError(f"{path}: unparsed statement '{statement[:80]}'")
        cells.append((match.group(2).lstrip("\\"), match.group(1)))
    return cells


def read_def(path):
    text = open(path).read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not match:
        raise CountError(f"{path}: no COMPONENTS section")
    stated = int(match.group(1))

    cells = []
    for entry in match.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        fields = entry.split()
        if fields[0] != "-" or len(fields) < 3:
            raise CountError(f"{path}: unparsed component '{entry[:80]}'")
        cells.append((fields[1].replace("\\", ""), fields[2]))
    if len(cells) != stated:
        raise CountError(f"{path}: COMPONENTS states {stated}, {len(cells)} read")
    return cells


# ------------------------------------------------------------------ classes

def classify(name, master):
    if MACRO_MASTER.match(master):
        return "SRAM macros"
    for pattern, kind in FLOW_MASTERS:
        if re.match(pattern, master):
            return kind
    for pattern, kind in FLOW_NAMES:
        if re.match(pattern, name):
            return kind

    # Placement gives each group of up to eight tied pins a tie cell of its
    # own, named after a pin's instance. Synthesis names its few ties _N_.
    if TIE_MASTER.match(master) and not SYNTHESIZED_TIE.match(name):
        return "tie cells"

    lane = re.match(r"u_lane\[(\d+)\]\.lane\.(\w+)", name)
    if lane:
        index = int(lane.group(1))
        if index >= LANES:
            raise CountError(f"lane {index} of '{name}' is beyond {LANES} lanes")
        for part, label in LANE_PARTS:
            if lane.group(2) == part:
                return f"u_lane[{index}] {label}"
        return f"u_lane[{index}] other"

    unit = name.split(".", 1)[0]
    if "." in name:
        if unit not in UNITS:
            raise CountError(f"'{name}' belongs to no known unit")
        return unit
    if SYNTHESIZED_NAME.match(name):
        return "top-level glue"
    raise CountError(f"'{name}' ({master}) matches no unit and no kind of flow cell")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;",
                                              text, flags=re.S | re.M):
            sizes[name] = float(width) * float(height)
    if not sizes:
        raise CountError(f"no MACRO with a SIZE in {' '.join(paths)}")
    return sizes


def count(path, sizes=None):
    cells = read_def(path) if path.endswith(".def") else read_verilog(path)
    if not cells:
        raise CountError(f"{path}: no cells")
    totals = Counter()
    flops = Counter()
    areas = Counter()
    for name, master in cells:
        group = classify(name, master)
        totals[group] += 1
        if FLOP_MASTER.match(master):
            flops[group] += 1
        if sizes is not None:
            if master not in sizes:
                raise CountError(f"{path}: no size for {master} in the LEF files")
            areas[group] += sizes[master]
    return totals, flops, areas


# ------------------------------------------------------------------ report

def rows():
    for lane in range(LANES):
        yield f"u_lane[{lane}]", [f"u_lane[{lane}] {label}" for _, label in LANE_PARTS] + [f"u_lane[{lane}] other"]
        for _, label in LANE_PARTS:
            yield f"  {label}", [f"u_lane[{lane}] {label}"]
        yield "  other lane logic", [f"u_lane[{lane}] other"]
    for unit in UNITS:
        yield unit, [unit]
    yield "top-level glue", ["top-level glue"]


def main():
    parser = argparse.ArgumentParser(description="Cells per unit of flat netlists (.v) or DEFs (.def)")
    parser.add_argument("--lanes", type=int, default=6, help="lane count of the level (7 for rovuma_bse_448)")
    parser.add_argument("--lef", action="append", help="a LEF file whose sizes give each unit's cell area in um2 (repeat for more)")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    global LANES
    LANES = arguments.lanes

    counts = []
    try:
        sizes = read_sizes(arguments.lef) if arguments.lef else None
        for path in arguments.files:
            counts.append(count(path, sizes))
    except (CountError, OSError) as error:
        print(f"cell_count: {error}", file=sys.stderr)
        return 1

    logic_groups = {group for _, groups in rows() for group in groups}
    labels = ["/".join(path.split("/")[-2:]) for path in arguments.files]
    heading = "cells (flip-flops) area um2" if sizes is not None else "cells (flip-flops)"
    width = max(len(label) for label in labels + [heading])
    print(f"{'':40s}" + "".join(f"{label:>{width + 2}s}" for label in labels))
    print(f"{'':40s}" + "".join(f"{heading:>{width + 2}s}" for _ in arguments.files))

    def line(label, groups):
        fields = []
        for totals, flops, areas in counts:
            cells = sum(totals[group] for group in groups)
            registers = sum(flops[group] for group in groups)
            field = f"{cells:,} ({registers:,})"
            if sizes is not None:
                field += f" {sum(areas[group] for group in groups):,.0f}"
            fields.append(field)
        print(f"{label:40s}" + "".join(f"{field:>{width + 2}s}" for field in fields))

    for label, groups in rows():
        line(label, groups)
    line("design logic", sorted(logic_groups))
    for kind in FLOW_KINDS:
        if kind != "fill":
            line(f"added: {kind}", [kind])
    cell_groups = sorted(logic_groups) + [kind for kind in FLOW_KINDS if kind != "fill"]
    line("cells, without SRAMs and fill", cell_groups)
    line("fill", ["fill"])
    line("SRAM macros", ["SRAM macros"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
