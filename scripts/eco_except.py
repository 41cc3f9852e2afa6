#!/usr/bin/env python3
"""Except list of the ECO's frozen table, from the ECO stage's reports."""

import argparse
import sys


def names(path):
    found = []
    with open(path) as handle:
        for line in handle:
            if line.strip():
                found.append(line.split("\t")[0].replace("/", "."))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True, help="cells that the ECO stage removed")
    parser.add_argument("--flops", required=True, help="flops that the ECO stage added")
    args = parser.parse_args()

    removed = sorted(names(args.removed))
    flops = sorted(names(args.flops))
    if not flops:
        sys.exit("eco_except: no new flops")
    print("except = [")
    print("    # Removed: the old gates of reg_rdata[31:24]'s data, which the new cones leave driving nothing")
    for name in removed:
        print(f'    "{name}",')
    print("    # Added to the clock tree: the error counters and their frame flags, new sinks on the register")
    print("    # block's core_clk leaves")
    for name in flops:
        print(f'    "{name}",')
    print("]")
    print(f"eco_except: {len(removed)} removed cells and {len(flops)} new sinks", file=sys.stderr)


if __name__ == "__main__":
    main()
