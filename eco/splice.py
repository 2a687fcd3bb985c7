#!/usr/bin/env python3
# ==== splice.py  New routes of the fix into the connected DEF ==============
import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def net_entries(path):
    """Entries of the NETS section by net name, each a list of lines."""
    entries = {}
    inside = False
    current = None
    with open(path) as source:
        for line in source:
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
                    sys.exit(f"splice: unparsed line in the NETS of {path}: {line.rstrip()}")
                current = match.group(1)
                entries[current] = []
            entries[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
    if current is not None:
        sys.exit(f"splice: net {current} of {path} has no end")
    return entries


def connections(lines):
    """The pins of an entry, which must agree between the two files."""
    text = " ".join(lines)
    head = text.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--connected", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="touched nets: NAME CHANGE")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    touched = {}
    with open(args.nets) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"splice: unparsed line in {args.nets}: {line.rstrip()}")
            touched[fields[0]] = fields[1]

    routed = net_entries(args.routed)
    connected = net_entries(args.connected)
    for name in touched:
        if name not in routed or name not in connected:
            sys.exit(f"splice: net {name} is missing from a DEF")
        if connections(routed[name]) != connections(connected[name]):
            sys.exit(f"splice: net {name} has other pins in the routed DEF")
        if touched[name] != "emptied" and "ROUTED" not in "".join(routed[name]):
            sys.exit(f"splice: net {name} has no route")

    replaced = 0
    inside = False
    skipping = False
    with open(args.connected) as source, open(args.output, "w") as output:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside and not skipping:
                match = NET_START.match(line)
                if match and match.group(1) in touched:
                    output.writelines(routed[match.group(1)])
                    replaced += 1
                    skipping = not line.rstrip().endswith(";")
                    continue
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            output.write(line)

    if replaced != len(touched):
        sys.exit(f"splice: {replaced} of {len(touched)} nets replaced")
    print(f"splice: {replaced} nets take their new routes")


if __name__ == "__main__":
    main()
