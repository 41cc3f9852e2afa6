#!/usr/bin/env python3
"""Design description of the patched copy."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True, help="design description to write")
    args = parser.parse_args()

    with open(os.path.join(args.source, "design.json")) as handle:
        design = json.load(handle)

    # Point the sources, bench and model at the copy
    def copied(path):
        target = os.path.join(args.source, path)
        if not os.path.exists(target):
            sys.exit(f"eco_design: {target} is missing")
        return target

    design["files"] = [copied(path) for path in design["files"]]
    design["bench"]["files"] = [copied(path) for path in design["bench"]["files"]]
    design["model"] = copied(design["model"])
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {args.out} names {len(design['files'])} sources and "
          f"{len(design['bench']['plusargs'])} bench runs from {args.source}")


if __name__ == "__main__":
    main()
