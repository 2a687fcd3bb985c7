#!/usr/bin/env python3
# ------------------------------------------------------------------
# register_map.py  RTL registers that the fix places on spare flops
# ------------------------------------------------------------------
import argparse
import re
import sys

SPARE_NAME = re.compile(r"^spare_([a-z0-9]+_[0-9]+)_([a-z0-9]+)_[0-9]+$")
REGISTER_CELL = re.compile(r"\\\$(a?dff|adffe|dffe|sdffe?|sdffce|dffsre?|aldffe?)\b")
DECLARATION = re.compile(r"^\s*(?:input|output|inout|wire|reg)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_]\w*)\s*[;,]")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
SIGNAL = re.compile(r"^(\\\S+|[A-Za-z_]\w*)\s*(?:\[(\d+)(?::(\d+))?\])?$")
PIN = re.compile(r"\.(\w+)\(")
CLOCK_PIN = re.compile(r"\.CLK\(")
DATA_OUTPUT = re.compile(r"\.Q\(")


def fail(message):
    sys.exit(f"register_map: {message}")


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def table(path, header):
    """Rows of a report with a fixed header, each split into its fields."""
    lines = [line for line in read_lines(path) if line.strip()]
    if not lines or lines[0].split() != header:
        fail(f"{path} does not begin with the header '{' '.join(header)}'")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != len(header):
            fail(f"{path}:{number}: unparsed line '{line}'")
        rows.append(fields)
    if not rows:
        fail(f"{path} lists nothing")
    return rows


# ------------------------------------------------------------------
# Spare flops and the fix's connections
# ------------------------------------------------------------------
def spare_flops(path):
    flops = {}
    for name, master, *_ in table(path, ["cell", "master", "x_um", "y_um", "clock_net"]):
        match = SPARE_NAME.match(name)
        if not match:
            fail(f"{path}: {name} is no spare cell name")
        if match.group(2) == "flop":
            flops[name] = master
    if not flops:
        fail(f"{path} lists no spare flop")
    return flops


def connected_spare_flops(path, flops):
    used = {}
    for cell, master, *_ in table(path, ["cell", "master", "pin", "net", "change"]):
        if cell in flops:
            if master != flops[cell]:
                fail(f"{path}: {cell} is a {master}, the spare listing has {flops[cell]}")
            used[cell] = master
    return sorted(used)


# ------------------------------------------------------------------
# Register bits of the reference and flops of the layout
# ------------------------------------------------------------------
def statements(path):
    """Statements of a netlist, each joined onto one line."""
    text = "\n".join(read_lines(path))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [" ".join(part.split()) for part in text.split(";")]


def pins(statement):
    """Pin connections of an instance statement, by pin name."""
    found = {}
    for match in PIN.finditer(statement):
        depth = 1
        position = match.end()
        while position < len(statement) and depth:
            character = statement[position]
            if character == "\\":
                while position < len(statement) and not statement[position].isspace():
                    position += 1
                continue
            depth += {"(": 1, ")": -1}.get(character, 0)
            position += 1
        found.setdefault(match.group(1), statement[match.end():position - 1].strip())
    return found


def reference_bits(path):
    ranges = {}
    cells = []
    for statement in statements(path):
        declaration = DECLARATION.match(statement + ";")
        if declaration:
            high, low, name = declaration.groups()
            ranges[plain(name)] = None if high is None else (int(high), int(low))
        elif REGISTER_CELL.match(statement):
            cells.append(statement)
    if not cells:
        fail(f"{path} holds no register cell")

    bits = set()
    for cell in cells:
        connections = pins(cell)
        width = re.fullmatch(r"32'd(\d+)", connections.get("WIDTH", ""))
        signal = SIGNAL.match(connections.get("Q", ""))
        if not signal or not width:
            fail(f"{path}: unparsed register cell '{cell[:120]}'")
        name = plain(signal.group(1))
        if name not in ranges:
            fail(f"{path}: register output {name} is not declared")
        declared = ranges[name]
        if signal.group(2) is not None:
            high = int(signal.group(2))
            low = int(signal.group(3)) if signal.group(3) is not None else high
        elif declared is not None:
            high, low = declared
        else:
            high = low = None
        if high is None:
            indices = [None]
        else:
            step = 1 if high >= low else -1
            indices = list(range(low, high + step, step))
        if len(indices) != int(width.group(1)):
            fail(f"{path}: register {name} has {len(indices)} bits on a cell {width.group(1)} wide")
        for index in indices:
            bits.add(name if index is None else f"{name}[{index}]")
    return bits


def layout_flops(path):
    """Flops of the layout netlist by register name, synthesis suffix dropped."""
    names = {}
    instances = set()
    for statement in statements(path):
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) == "module":
            continue
        name = plain(instance.group(2))
        instances.add(name)
        if CLOCK_PIN.search(statement) and DATA_OUTPUT.search(statement):
            names[name.split("$", 1)[0]] = name
    if not names:
        fail(f"{path} holds no flop")
    return names, instances


# ------------------------------------------------------------------
# Map
# ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True, help="spare listing of the layout")
    parser.add_argument("--connections", required=True, help="connection report of the fix")
    parser.add_argument("--reference", required=True, help="reference netlist of the RTL")
    parser.add_argument("--layout", required=True, help="netlist of the fixed layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    flops = spare_flops(args.spares)
    used = connected_spare_flops(args.connections, flops)
    bits = reference_bits(args.reference)
    registers, instances = layout_flops(args.layout)

    missing = [name for name in used if name not in instances]
    if missing:
        fail(f"spare flops {', '.join(missing)} are not in {args.layout}")
    idle = [name for name in used if registers.get(name) != name]
    if idle:
        fail(f"spare flops {', '.join(idle)} have no clock or output in {args.layout}")
    unpaired = sorted(bit for bit in bits if bit not in registers)

    # Every unpaired register needs one spare flop, and every used spare
    # flop one register. Several of each cannot be told apart here.
    if len(unpaired) != len(used) or len(unpaired) > 1:
        fail(f"no one to one map: reference registers without a layout flop of their name: "
             f"{', '.join(unpaired) or 'none'}; spare flops in use: {', '.join(used) or 'none'}")

    pairs = list(zip(unpaired, used))
    with open(args.output, "w") as output:
        output.write("# reference register, layout instance (eco/register_map.py)\n")
        for register, instance in pairs:
            output.write(f"{register} {instance}\n")
    for register, instance in pairs:
        print(f"register map: {register} on {instance}")
    if not pairs:
        print("register map: every register keeps its name")


if __name__ == "__main__":
    main()
