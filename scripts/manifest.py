#!/usr/bin/env python3
# ------------------------------------------------------------------
# manifest.py  manifest of the hand-off views
# ------------------------------------------------------------------

import argparse
import datetime
import hashlib
import pathlib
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
    ("{top}_func.sdc",          "Constraints of the functional mode"),
    ("{top}_shift.sdc",         "Constraints of the scan shift mode"),
    ("{top}_insertion_slow.rpt", "Insertion delay per clock pin, slow corner"),
    ("{top}_insertion_fast.rpt", "Insertion delay per clock pin, fast corner"),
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
    parser.add_argument("--top", default="rovuma_bse")
    options = parser.parse_args()

    folder = pathlib.Path(options.views)
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    state = "with uncommitted changes" if changed else "clean"

    rows = []
    missing = []
    for pattern, description in VIEWS:
        path = folder / pattern.format(top=options.top)
        if not path.is_file() or path.stat().st_size == 0:
            missing.append(path.name)
            continue
        rows.append((path.name, description, path.stat().st_size, digest(path)))
    if missing:
        print(f"FAIL  manifest  views missing or empty: {', '.join(missing)}")
        return 1

    lines = [
        "Hand-off views of rovuma_bse",
        "============================",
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
    for name, description, size, sha in rows:
        lines += [f"   * - {name}", f"     - {description}", f"     - {size}", f"     - {sha}"]
    pathlib.Path(options.output).write_text("\n".join(lines) + "\n")
    print(f"PASS  manifest  {len(rows)} views, commit {commit[:12]} ({state}), run {options.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
