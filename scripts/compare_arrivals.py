#!/usr/bin/env python3
"""Compare the lane capture arrivals of two layouts."""

import argparse
import sys


def read(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"FAIL arrivals: {path} line {number} is not pin, latest and earliest")
            arrivals[fields[0]] = (float(fields[1]), float(fields[2]))
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="arrivals of the base layout")
    parser.add_argument("--changed", required=True, help="arrivals of the changed layout")
    parser.add_argument("--tolerance", type=float, default=0.0005, help="ps")
    args = parser.parse_args()

    base = read(args.base)
    changed = read(args.changed)
    print(f"arrivals: {len(base)} pins in {args.base}, {len(changed)} in {args.changed}")
    if not base:
        print("FAIL arrivals: no pins to compare")
        return 1
    missing = sorted(set(base) ^ set(changed))
    for pin in missing[:10]:
        print(f"arrivals: {pin} is in one layout only")
    worst = 0.0
    worst_pin = ""
    for pin in sorted(set(base) & set(changed)):
        for before, after in zip(base[pin], changed[pin]):
            if abs(after - before) > worst:
                worst = abs(after - before)
                worst_pin = pin
    print(f"arrivals: largest move {worst:.4f} ps{' at ' + worst_pin if worst_pin else ''}")
    if missing or worst > args.tolerance:
        print(f"FAIL arrivals: {len(missing)} pins differ in name, largest move {worst:.4f} ps")
        return 1
    print(f"PASS arrivals: every pin within {args.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
