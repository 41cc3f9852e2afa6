#!/usr/bin/env python3
"""Register endpoints with room for a spare-cell fix, by region, from sign-off's slow-corner timing."""

import argparse
import re
import sys

REGIONS = [
    ("register block", re.compile(r"^u_regs/"), None),
    ("framer", re.compile(r"^u_framer/"), None),
    ("remapper control", re.compile(r"^u_remapper/"), re.compile(r"^u_remapper/(fetch_q|odd_q|even_q|field_q)\[")),
]


def read_setup(path):
    """Worst setup slack of each register input in one sta.tsv, in ns."""
    slacks = {}
    lines = 0
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1:3] != ["max", "setup"]:
                continue
            if len(fields) < 7:
                sys.exit(f"timing room: {path}:{number}: short slack line")
            try:
                slack = float(fields[4])
            except ValueError:
                sys.exit(f"timing room: {path}:{number}: no slack in '{fields[4]}'")
            lines += 1
            endpoint = fields[5]
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if lines == 0:
        sys.exit(f"timing room: {path} holds no setup slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--room", type=float, default=70.0, help="setup slack a fix needs, in ps")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--out")
    args = parser.parse_args()

    worst = {}
    for mode in args.modes.split(","):
        path = f"{args.signoff}/timing/{mode}/{args.corner}/sta.tsv"
        try:
            slacks = read_setup(path)
        except OSError as error:
            sys.exit(f"timing room: cannot read {path}: {error}")
        print(f"timing room: {len(slacks)} register inputs in {path}")
        for endpoint, slack in slacks.items():
            worst[endpoint] = min(slack, worst.get(endpoint, slack))

    rows = []
    failed = False
    for name, pattern, data in REGIONS:
        ends = {e: s for e, s in worst.items() if pattern.match(e) and not (data and data.match(e))}
        if not ends:
            print(f"timing room: no register inputs in the {name}")
            failed = True
            continue
        roomy = sum(1 for slack in ends.values() if slack * 1000.0 >= args.room)
        rows.append((name, len(ends), roomy, min(ends.values()) * 1000.0))
    lines = [f"Setup room at {args.corner}, worst of {args.modes.replace(',', ' and ')}, "
             f"endpoints with at least {args.room:.0f} ps",
             "",
             f"{'region':<18} {'endpoints':>9} {'with room':>9} {'share':>7} {'worst ps':>9}"]
    for name, total, roomy, least in rows:
        lines.append(f"{name:<18} {total:>9} {roomy:>9} {100.0 * roomy / total:>6.1f}% {least:>9.1f}")
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    if failed:
        print("timing room: FAIL")
        return 1
    print("timing room: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
