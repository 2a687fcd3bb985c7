#!/usr/bin/env python3
# ==== splice.py  New routes of the fix into the cut DEF ==============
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
    """The pins of an entry."""
    text = " ".join(lines)
    head = text.split("+")[0]
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def wiring(lines):
    """Wiring statements of an entry, each as NEW text."""
    text = "".join(lines).rstrip().rstrip(";")
    if "+ ROUTED" not in text:
        return []
    statements = re.split(r"\sNEW\s", " " + text.split("+ ROUTED", 1)[1])
    return [f"      NEW {part.strip()}\n" for part in statements if part.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--connected", required=True, help="DEF with the touched nets cut")
    parser.add_argument("--routed", required=True, help="DEF with the new routes alone")
    parser.add_argument("--targets", required=True, help="routed nets: NAME whole, or NAME branch INST PIN")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    branched = set()
    with open(args.targets) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) not in (2, 4) or fields[1] not in ("whole", "branch"):
                sys.exit(f"splice: unparsed line in {args.targets}: {line.rstrip()}")
            branched.add(fields[0])

    routed = net_entries(args.routed)
    connected = net_entries(args.connected)
    for name in branched:
        if name not in routed or name not in connected:
            sys.exit(f"splice: net {name} is missing from a DEF")
        if not connections(routed[name]) <= connections(connected[name]):
            sys.exit(f"splice: net {name} has other pins in the routed DEF")
        if not wiring(routed[name]):
            sys.exit(f"splice: net {name} has no route")

    # Kept wiring first, then the new routes
    joined = 0
    inside = False
    current = None
    with open(args.connected) as source, open(args.output, "w") as output:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside and current is None:
                match = NET_START.match(line)
                if match and match.group(1) in branched:
                    current = match.group(1)
            if current is None:
                output.write(line)
                continue
            if not line.rstrip().endswith(";"):
                output.write(line)
                continue
            body = line.rstrip()[:-1].rstrip()
            new = wiring(routed[current])
            kept = "+ ROUTED" in "".join(connected[current])
            if body:
                output.write(body + "\n")
            if not kept:
                new[0] = new[0].replace("NEW", "+ ROUTED", 1)
            output.writelines(new)
            output.write("      ;\n")
            joined += 1
            current = None

    if joined != len(branched):
        sys.exit(f"splice: {joined} of {len(branched)} nets joined to their routes")
    print(f"splice: {joined} nets take their new routes, beside their kept wiring where they keep any")


if __name__ == "__main__":
    main()
