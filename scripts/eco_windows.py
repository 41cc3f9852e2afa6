#!/usr/bin/env python3
"""Rule deck windows that hold an ECO cell or a rerouted net.

Compares the ECO's final DEF with its start DEF. A cell counts when it is new or its master, place
or orientation changed (fill, decap and tap cells aside, which the ECO's fill step redraws around the
others). A net counts when it is new or its routing differs in any statement; its windows are those
that its wires and vias cross in the ECO's layout. The windows are those of the sign-off deck's grid
(scripts/drc_windows.py). Writes the windows as JSON for ``drc_windows.py --need``.
"""

import argparse
import json
import re
import sys

from drc_windows import GRID, PITCH

SKIPPED_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)", re.IGNORECASE)
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def read_def(path):
    """(units per um, {cell: (master, x, y, orient)}, {net: routing text})."""
    units = None
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif text.startswith("NETS "):
                    section = "NETS"
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            if not body.startswith("- "):
                raise ValueError(f"{path}: unparsed {section} statement: {body[:80]}")
            words = body.split()
            if section == "COMPONENTS":
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body)
                if not match:
                    raise ValueError(f"{path}: component without a place: {body[:80]}")
                cells[words[1]] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))
            else:
                routed = body.find("+ ROUTED")
                nets[words[1]] = body[routed:] if routed >= 0 else ""
    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    return units, cells, nets


def window(x, y):
    """Grid square of a point in um, clamped to the grid."""
    return (min(max(int(x // PITCH), 0), GRID - 1), min(max(int(y // PITCH), 0), GRID - 1))


def route_windows(routing, units):
    """Grid squares that one net's wires and vias cross."""
    squares = set()
    for part in re.split(r"\+ ROUTED|\bNEW\b", routing):
        previous = None
        for match in POINT.finditer(part):
            x = previous[0] if match.group(1) == "*" else int(match.group(1)) / units
            y = previous[1] if match.group(2) == "*" else int(match.group(2)) / units
            if previous is None:
                squares.add(window(x, y))
            else:
                # Wires run along one axis: step across each square between the two ends
                steps = int(max(abs(x - previous[0]), abs(y - previous[1])) / (PITCH / 4)) + 1
                for step in range(steps + 1):
                    fraction = step / steps
                    squares.add(window(previous[0] + (x - previous[0]) * fraction,
                                       previous[1] + (y - previous[1]) * fraction))
            previous = (x, y)
    return squares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the ECO's start DEF")
    parser.add_argument("--eco", required=True, help="the ECO's final DEF")
    parser.add_argument("--out", required=True, help="JSON list of [column, row] windows")
    args = parser.parse_args()

    base_units, base_cells, base_nets = read_def(args.base)
    units, cells, nets = read_def(args.eco)
    if units != base_units:
        print(f"eco windows: DEF units differ ({base_units} against {units})")
        return 1

    cell_squares = set()
    changed_cells = 0
    for name, (master, x, y, orient) in cells.items():
        if SKIPPED_MASTERS.match(master) or base_cells.get(name) == (master, x, y, orient):
            continue
        changed_cells += 1
        cell_squares.add(window(x / units, y / units))

    net_squares = set()
    changed_nets = 0
    for name, routing in nets.items():
        if base_nets.get(name) == routing:
            continue
        changed_nets += 1
        net_squares |= route_windows(routing, units)

    squares = sorted(cell_squares | net_squares)
    print(f"eco windows: {changed_cells} cells new or changed in {len(cell_squares)} windows, "
          f"{changed_nets} nets new or rerouted in {len(net_squares)} windows, {len(squares)} windows "
          f"of {GRID * GRID} in all")
    if not squares:
        print("eco windows: the ECO changed nothing, which cannot be right")
        return 1
    with open(args.out, "w") as handle:
        json.dump([list(square) for square in squares], handle)
    return 0


if __name__ == "__main__":
    sys.exit(main())
