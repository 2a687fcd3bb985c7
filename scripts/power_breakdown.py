#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_breakdown.py  power per unit and cell kind
# ------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter, defaultdict

LANES = 6
UNITS = ["u_exchange", "u_solver", "u_sequencer", "u_decoder", "u_host_link", "u_dac_stream", "u_core_reset"]
LANE_PARTS = [("lane_multiplier", "lane multiplier"), ("interpolation_multiplier", "interpolation multiplier")]
SHARED = "shared"

KINDS = ["flip-flops", "logic", "clock tree buffers", "SRAMs", "clock gates", "hold buffers", "tie cells",
         "spare cells", "physical"]

# Kind by master, then by the names that the layout flow gives
MASTER_KINDS = [
    (r"RM_IHPSG13_", "SRAMs"),
    (r"sg13g2_(s?lgcp)_\d+$", "clock gates"),
    (r"sg13g2_tie(hi|lo)$", "tie cells"),
    (r"sg13g2_(s?df|dl[hl])\w*$", "flip-flops"),
    (r"sg13g2_(fill|decap|antenna)\w*$", "physical"),
    (r"\w*tap\w*$", "physical"),
]
NAME_KINDS = [
    (r"(clkbuf|clkload|delaybuf|clock)_?\w*$", "clock tree buffers"),
    (r"hold\d+$", "hold buffers"),
]

VERILOG_KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class BreakdownError(Exception):
    pass


# ------------------------------------------------------------------ readers

def read_directions(paths):
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        pending = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if match and cell:
                pending = re.sub(r"\[.*", "", match.group(2))
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
            if match and cell and pending:
                if match.group(1) == "output":
                    outputs[cell].add(pending)
                pending = None
    if not outputs:
        raise BreakdownError("no output pin found in the Liberty files")
    return outputs


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
    if len(modules) != 1:
        raise BreakdownError(f"{path}: {len(modules)} modules, a flat netlist has one")
    body = text[text.index("module"):]
    body = body[body.index(";") + 1:body.rindex("endmodule")]

    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in VERILOG_KEYWORDS:
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise BreakdownError(f"{path}: unparsed statement '{statement[:80]}'")
        master, name, ports = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", ports):
            pins[pin] = net.strip().lstrip("\\")
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def read_power(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise BreakdownError(f"{path}: header {header}, expected {expected}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
            rows.append((fields[0].replace("\\", ""), fields[1], *values))
    if not rows:
        raise BreakdownError(f"{path}: no instance")
    return rows


# ------------------------------------------------------------------ classes

def kind_of(name, master, spare_prefix):
    if name.startswith(spare_prefix):
        return "spare cells"
    for pattern, kind in MASTER_KINDS:
        if re.match(pattern, master):
            return kind
    leaf = name.rsplit(".", 1)[-1]
    for pattern, kind in NAME_KINDS:
        if re.match(pattern, leaf):
            return kind
    return "logic"


def unit_by_name(name):
    match = re.match(r"u_lane\[(\d+)\]\.lane\.(\w+)", name)
    if match:
        part = dict(LANE_PARTS).get(match.group(2), "rest of lane")
        return f"lane {match.group(1)}", part
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit[2:], ""
    return None


def assign_units(cells, outputs):
    """Each cell without a hierarchical name takes the unit of all it drives."""
    readers = defaultdict(list)
    drives = {}
    for name, (master, pins) in cells.items():
        driven = []
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                driven.append(net)
            else:
                readers[net].append(name)
        drives[name] = driven

    units = {}
    for name in cells:
        unit = unit_by_name(name)
        if unit:
            units[name] = unit

    def resolve(name, seen):
        if name in units:
            return units[name]
        if name in seen:
            return None
        seen.add(name)
        found = set()
        for net in drives[name]:
            for reader in readers.get(net, ()):
                unit = resolve(reader, seen)
                if unit:
                    found.add(unit[0])
        if len(found) == 1:
            unit = (found.pop(), "flow cells")
        else:
            unit = (SHARED, "")
        units[name] = unit
        return unit

    for name in cells:
        resolve(name, set())
    return units


# ------------------------------------------------------------------ report

def unit_order(unit):
    if unit.startswith("lane "):
        return (0, int(unit.split()[1]))
    if unit == SHARED:
        return (2, 0)
    return (1, unit)


def breakdown(rows, cells, units, spare_prefix):
    by_kind = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    by_part = defaultdict(lambda: defaultdict(float))
    part_flops = Counter()
    missing = []
    for name, master, internal, switching, leakage, total in rows:
        kind = kind_of(name, master, spare_prefix)
        by_kind[kind][0] += 1
        by_kind[kind][1] += total
        if kind == "physical":
            continue
        if name not in cells:
            missing.append(name)
            continue
        unit, part = units[name]
        by_unit[unit][kind] += total
        if unit.startswith("lane "):
            label = part or "rest of lane"
            by_part[label][kind] += total
            if kind == "flip-flops":
                part_flops[label] += 1
    if missing:
        raise BreakdownError(f"{len(missing)} instances of the power table are not in the netlist, first {missing[0]}")
    return by_kind, by_unit, by_part, part_flops


def mw(watts):
    # Fill cells can read a few picowatts below zero
    return f"{max(watts, 0.0) * 1e3:.2f}"


def write_report(out, title, by_kind, by_unit, by_part, part_flops):
    total = sum(power for _, power in by_kind.values())
    out.write(f"{title}\n\ntotal {mw(total)} mW\n\n")
    out.write(f"{'kind':<20} {'cells':>8} {'mW':>8} {'share':>7}\n")
    for kind in KINDS:
        count, power = by_kind.get(kind, (0, 0.0))
        out.write(f"{kind:<20} {count:>8,} {mw(power):>8} {max(100 * power / total, 0.0):>6.1f}%\n")

    columns = [kind for kind in KINDS if kind != "physical"]
    labels = ["flops", "logic", "clk buf", "SRAM", "clk gate", "hold", "tie", "spare"]
    out.write(f"\n{'unit (mW)':<26}" + "".join(f"{label:>9}" for label in labels) + f"{'total':>9}\n")
    for unit in sorted(by_unit, key=unit_order):
        values = [by_unit[unit].get(kind, 0.0) for kind in columns]
        out.write(f"{unit:<26}" + "".join(f"{mw(value):>9}" for value in values) + f"{mw(sum(values)):>9}\n")

    out.write(f"\n{'lane parts, six lanes (mW)':<26}" + "".join(f"{label:>9}" for label in labels)
              + f"{'total':>9}{'flops':>8}\n")
    for part in ["lane multiplier", "interpolation multiplier", "rest of lane", "flow cells"]:
        values = [by_part[part].get(kind, 0.0) for kind in columns]
        out.write(f"{part:<26}" + "".join(f"{mw(value):>9}" for value in values)
                  + f"{mw(sum(values)):>9}{part_flops[part]:>8,}\n")


def main():
    parser = argparse.ArgumentParser(description="power per unit and cell kind")
    parser.add_argument("--power", required=True, help="per-instance power table (tab-separated, in watts)")
    parser.add_argument("--netlist", required=True, help="flat netlist of the same layout")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files, for the pin directions")
    parser.add_argument("--title", default="power breakdown")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--output", help="report file (default: standard output)")
    args = parser.parse_args()

    try:
        outputs = read_directions(args.liberty)
        cells = read_netlist(args.netlist)
        rows = read_power(args.power)
        units = assign_units(cells, outputs)
        result = breakdown(rows, cells, units, args.spare_prefix)
    except (BreakdownError, OSError) as error:
        print(f"FAIL  power_breakdown  {error}")
        return 1

    out = open(args.output, "w") if args.output else sys.stdout
    write_report(out, args.title, *result)
    if args.output:
        out.close()
        print(f"PASS  power_breakdown  {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
