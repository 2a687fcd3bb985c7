#!/usr/bin/env python3
# ------------------------------------------------------------------
# manifest.py  manifest of the hand-off views
# ------------------------------------------------------------------

import argparse
import datetime
import hashlib
import pathlib
import re
import subprocess
import sys

VIEWS = [
    ("{top}.gds",               "GDS of the routed block, merged with the SRAM and cell layouts"),
    ("{top}.lef",               "LEF abstract: size, pins, supply pins, obstructions"),
    ("{top}_slow.lib",          "Liberty model, 1.08 V, 125 C, maximum RC"),
    ("{top}_fast.lib",          "Liberty model, 1.32 V, -40 C, minimum RC"),
    ("{top}.v",                 "Gate netlist without physical-only cells"),
    ("{top}_physical.v",        "Gate netlist with physical-only cells and supplies"),
    ("{top}_rcmax.spef",        "Parasitics at maximum RC"),
    ("{top}_rcmin.spef",        "Parasitics at minimum RC"),
    ("{top}_func_160.sdc",      "Constraints of the functional mode, 160 MHz part"),
    ("{top}_func_144.sdc",      "Constraints of the functional mode, 144 MHz part"),
    ("{top}_shift.sdc",         "Constraints of the scan shift mode"),
    ("{top}_insertion_slow.rpt", "Insertion delay per clock pin, slow corner"),
    ("{top}_insertion_fast.rpt", "Insertion delay per clock pin, fast corner"),
    ("{top}_scan.def",          "Scan chains in DEF, each ordered from scan_in to scan_out"),
]

# Views that a build names with --extra
EXTRA_VIEWS = [
    ("{top}.def",               "DEF of the routed block"),
]


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--parts", nargs="+", default=["160", "144"],
                        help="clk_core grades in MHz whose functional SDC the level hands off")
    parser.add_argument("--top", default="rovuma_bse")
    parser.add_argument("--title", default="Hand-off views of {top}")
    parser.add_argument("--extra", action="append", default=[], metavar="VIEW",
                        help="a view of EXTRA_VIEWS by file name, such as rovuma_bse.def")
    parser.add_argument("--origin", nargs=3, action="append", default=[], metavar=("VIEW", "DATABASE", "RUN"),
                        help="the database that a view was written from, and the run that built it")
    options = parser.parse_args()

    folder = pathlib.Path(options.views)
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    state = "with uncommitted changes" if changed else "clean"

    # Views and their sources
    extras = {pattern.format(top=options.top): description for pattern, description in EXTRA_VIEWS}
    unknown = [name for name in options.extra if name not in extras]
    if unknown:
        print(f"FAIL  manifest  no such extra view: {', '.join(unknown)}")
        return 1
    views = [(pattern.format(top=options.top), description) for pattern, description in VIEWS
             if not re.search(r"_func_(\d+)\.sdc$", pattern) or re.search(r"_func_(\d+)\.sdc$", pattern).group(1) in options.parts]
    views += [(name, extras[name]) for name in options.extra]
    origins = {view: (database, run) for view, database, run in options.origin}
    if origins:
        names = [name for name, _ in views]
        unplaced = [view for view in origins if view not in names]
        unsourced = [name for name in names if name not in origins]
        if unplaced or unsourced:
            print(f"FAIL  manifest  origins of views not listed: {', '.join(unplaced) or 'none'}; "
                  f"views without an origin: {', '.join(unsourced) or 'none'}")
            return 1

    rows = []
    missing = []
    for name, description in views:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            missing.append(path.name)
            continue
        rows.append((path.name, description, path.stat().st_size, digest(path)))
    sources = sorted({database for database, _ in origins.values()})
    missing += [database for database in sources if not pathlib.Path(database).is_file()]
    if missing:
        print(f"FAIL  manifest  views or sources missing or empty: {', '.join(missing)}")
        return 1

    title = options.title.format(top=options.top)
    lines = [
        title,
        "=" * len(title),
        "",
        f"Built from commit {commit} ({state}) by run {options.run},",
        f"written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - View",
        "     - Bytes",
        "     - SHA-256",
    ]
    if origins:
        table = lines.index(".. list-table::")
        lines[table:table] = ["Each view names the database or file that it was written from, and the run",
                              "that built that source.", ""]
        lines += ["     - Written from", "     - Run"]
    for name, description, size, sha in rows:
        lines += [f"   * - {name}", f"     - {description}", f"     - {size}", f"     - {sha}"]
        if origins:
            lines += [f"     - {origins[name][0]}", f"     - {origins[name][1]}"]

    # The sources as they stood when the manifest was written
    if origins:
        lines += [
            "",
            "The sources are these files:",
            "",
            ".. list-table::",
            "   :header-rows: 1",
            "",
            "   * - Source",
            "     - Bytes",
            "     - Modified (UTC)",
            "     - SHA-256",
        ]
        for database in sources:
            path = pathlib.Path(database)
            modified = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
            lines += [f"   * - {database}", f"     - {path.stat().st_size}", f"     - {modified:%Y-%m-%d %H:%M}",
                      f"     - {digest(path)}"]
    pathlib.Path(options.output).write_text("\n".join(lines) + "\n")
    print(f"PASS  manifest  {len(rows)} views, commit {commit[:12]} ({state}), run {options.run}"
          + (f", from {len(sources)} sources" if origins else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
