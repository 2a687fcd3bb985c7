#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_def.py  scan DEF of the block from its chain listing
# ------------------------------------------------------------------
import argparse
import pathlib
import re
import sys

LOCKUP_SUFFIX = "-lockup"


class Unparsed(Exception):
    pass


# ------------------------------------------------------------------
# Chain listing: chain position instance clock
# ------------------------------------------------------------------
def read_listing(path):
    chains = {}
    places = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
                raise Unparsed(f"{path}:{number}: unparsed line: {text}")
            chain, position, instance, clock = int(words[0]), int(words[1]), words[2], words[3]
            if instance in places:
                raise Unparsed(f"{path}:{number}: {instance} is listed again, first at {places[instance]}")
            places[instance] = f"chain {chain} position {position}"
            stages = chains.setdefault(chain, {})
            if position in stages:
                raise Unparsed(f"{path}:{number}: chain {chain} position {position} is listed twice")
            stages[position] = (instance, clock.endswith(LOCKUP_SUFFIX))
    if not chains:
        raise Unparsed(f"{path}: no chain")

    ordered = {}
    for chain, stages in sorted(chains.items()):
        gaps = sorted(set(range(max(stages) + 1)) - set(stages))
        if gaps:
            raise Unparsed(f"{path}: chain {chain} has a gap in its positions at {gaps[0]}"
                           + (f" and {len(gaps) - 1} more" if len(gaps) > 1 else ""))
        ordered[chain] = [stages[position] for position in range(len(stages))]
        if ordered[chain][0][1] or ordered[chain][-1][1]:
            raise Unparsed(f"{path}: chain {chain} begins or ends on a lockup latch")
    return ordered


# ------------------------------------------------------------------
# Netlist: scan ports and the pins of each instance
# ------------------------------------------------------------------
def verilog_name(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path, top):
    text = pathlib.Path(path).read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, flags=re.S | re.M)
    if not module:
        raise Unparsed(f"{path}: no module {top}")
    body = module.group(1)

    widths = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s+\[(\d+):(\d+)\]\s+(scan_in|scan_out)\s*;",
                                                 body, flags=re.M):
        widths[name] = abs(int(high) - int(low)) + 1
    for name in ("scan_in", "scan_out"):
        if name not in widths:
            raise Unparsed(f"{path}: module {top} has no bus port {name}")

    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", flags=re.S)
    for text in body.split(";"):
        match = statement.match(text)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = set(re.findall(r"\.(\w+)\s*\(\s*[^)\s]", match.group(3)))
        instances[verilog_name(match.group(2))] = (match.group(1), pins)
    return widths, instances


# ------------------------------------------------------------------
# DEF: header statements and component names as the layout spells them
# ------------------------------------------------------------------
def read_def(path):
    header = []
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if text.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ")):
                    header.append(text)
                elif text.startswith("COMPONENTS"):
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            if text.startswith("- "):
                name = text.split()[1]
                components[name.replace("\\", "")] = name
    if not inside or not components:
        raise Unparsed(f"{path}: no COMPONENTS section")
    return header, components


# ------------------------------------------------------------------
# Scan DEF
# ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain listing: chain position instance clock")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="layout DEF whose components the chains name")
    parser.add_argument("--top", default="rovuma_bse")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        chains = read_listing(options.chains)
        widths, instances = read_netlist(options.netlist, options.top)
        header, components = read_def(options.layout)
    except Unparsed as problem:
        print(f"FAIL  scan_def  {problem}")
        return 1
    except OSError as problem:
        print(f"FAIL  scan_def  cannot read: {problem}")
        return 1

    problems = []
    expected = set(range(widths["scan_in"]))
    if widths["scan_in"] != widths["scan_out"]:
        problems.append(f"scan_in has {widths['scan_in']} bits, scan_out {widths['scan_out']}")
    if set(chains) != expected:
        problems.append(f"chains {sorted(chains)} listed, {sorted(expected)} expected from scan_in")

    # Scan flops shift through SCD to Q, lockup latches through D to Q. A
    # partition of its own for each chain keeps every flop on its chain when
    # a tool reorders, and OpenROAD's DEF reader needs a partition name.
    lines = []
    for chain, stages in sorted(chains.items()):
        lines += [f"- chain_{chain}", f"  + PARTITION chain_{chain}", f"  + START PIN scan_in[{chain}]", "  + ORDERED"]
        for instance, lockup in stages:
            if instance not in instances:
                problems.append(f"chain {chain}: {instance} is not in the netlist")
                continue
            if instance not in components:
                problems.append(f"chain {chain}: {instance} is not a component of the DEF")
                continue
            master, pins = instances[instance]
            scan_in = "D" if lockup else "SCD"
            if lockup and "SCD" in pins:
                problems.append(f"chain {chain}: lockup {instance} ({master}) has a scan data pin")
            if scan_in not in pins or "Q" not in pins:
                problems.append(f"chain {chain}: {instance} ({master}) has no connected {scan_in} and Q")
                continue
            lines.append(f"    {components[instance]} ( IN {scan_in} ) ( OUT Q )")
        lines.append(f"  + STOP PIN scan_out[{chain}] ;")
    if problems:
        print(f"FAIL  scan_def  {len(problems)} problems, such as {problems[0]}")
        return 1

    text = [f"# Written by scripts/scan_def.py from {options.chains}", *header, "",
            f"SCANCHAINS {len(chains)} ;", *lines, "END SCANCHAINS", "", "END DESIGN"]
    pathlib.Path(options.output).write_text("\n".join(text) + "\n")
    flops = sum(1 for stages in chains.values() for _, lockup in stages if not lockup)
    lockups = sum(1 for stages in chains.values() for _, lockup in stages if lockup)
    lengths = ", ".join(str(len(stages)) for _, stages in sorted(chains.items()))
    print(f"PASS  scan_def  {len(chains)} chains of {lengths} elements, {flops} flops and {lockups} lockup "
          f"latches, all in the netlist and the DEF; {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
