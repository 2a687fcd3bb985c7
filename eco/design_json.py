#!/usr/bin/env python3
# ==== design_json.py  Design description of the patched sources ===========

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.source) as source:
        design = json.load(source)

    def patched(path):
        if path.split("/")[0] in ("rtl", "tb", "model"):
            return f"{args.prefix}/{path}"
        return path

    design["files"] = [patched(path) for path in design["files"]]
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
    design["model"] = patched(design["model"])

    with open(args.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")


if __name__ == "__main__":
    main()
