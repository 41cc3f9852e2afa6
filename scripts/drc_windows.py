#!/usr/bin/env python3
"""Rule deck windows covered by several sign-off runs."""

import argparse
import collections
import glob
import json
import os
import sys

import klayout.db as kdb

# The sign-off deck cuts the die into a grid of 23 x 23 windows
DIE_SIDE = 227.1
GRID = 23
PITCH = DIE_SIDE / GRID
BOUNDARY_LAYER = 235

# Northeast notch as laid out, which holds no shape of the block
NOTCH_X = 136.08
NOTCH_Y = 125.01


def in_notch(column, row):
    return column * PITCH >= NOTCH_X and row * PITCH >= NOTCH_Y


def locate(path):
    """Grid cell that holds most shape centres of one window's GDS, or None if it holds none."""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    counts = collections.Counter()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            centre = shapes.shape().bbox().transformed(shapes.trans()).center()
            column = min(int(centre.x * layout.dbu // PITCH), GRID - 1)
            row = min(int(centre.y * layout.dbu // PITCH), GRID - 1)
            counts[(column, row)] += 1
            shapes.next()
    if not counts:
        return None
    return counts.most_common(1)[0][0]


def read_run(folder, cache):
    """Windows and judged markers of one run's output folder."""
    report_path = os.path.join(folder, "report.json")
    with open(report_path) as handle:
        report = json.load(handle)
    drc = report["checks"]["drc"]
    figures = {name: entry["value"] for name, entry in drc["figures"].items()}
    windows = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not windows:
        raise ValueError(f"{folder} holds no window of the deck")
    key = os.path.realpath(folder)
    if key not in cache:
        cache[key] = [locate(path) for path in windows]
    return drc["status"], figures, cache[key]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cache", help="JSON file that keeps each folder's located windows")
    parser.add_argument("--out", required=True, help="text report")
    parser.add_argument("--need", help="JSON list of [column, row] windows that must be judged; "
                        "any left out fails")
    parser.add_argument("folders", nargs="+", help="sign-off output folders that ran drc")
    args = parser.parse_args()

    cache = {}
    if args.cache and os.path.exists(args.cache):
        with open(args.cache) as handle:
            cache = {key: [tuple(cell) if cell else None for cell in cells]
                     for key, cells in json.load(handle).items()}

    # Locate each run's windows
    covered = set()
    lines = []
    failed = False
    for folder in args.folders:
        try:
            status, figures, cells = read_run(folder, cache)
        except (OSError, KeyError, ValueError) as error:
            print(f"drc windows: cannot read {folder}: {error}")
            failed = True
            continue
        located = [cell for cell in cells if cell is not None]
        new = set(located) - covered
        covered |= set(located)
        lines.append(f"{folder}: drc {status}, {len(cells)} windows, {len(cells) - len(located)} without shapes, "
                     f"{len(new)} new, judged markers {figures.get('drc_violations')}, "
                     f"stock markers {figures.get('drc_stock_markers')}; union {len(covered)} of {GRID * GRID} "
                     f"({100.0 * len(covered) / (GRID * GRID):.1f}%)")
        print(lines[-1])
        if status != "pass" or figures.get("drc_violations") != 0:
            failed = True

    if args.cache:
        with open(args.cache, "w") as handle:
            json.dump(cache, handle)

    # Windows that must be judged
    needed = set()
    if args.need:
        try:
            with open(args.need) as handle:
                needed = {tuple(cell) for cell in json.load(handle)}
        except (OSError, ValueError, TypeError) as error:
            print(f"drc windows: cannot read {args.need}: {error}")
            failed = True
        if args.need and not needed:
            print(f"drc windows: {args.need} names no window")
            failed = True
        missing = sorted(needed - covered)
        need_line = (f"needed windows: {len(needed)}, judged {len(needed) - len(missing)}, "
                     f"not judged {len(missing)}" + (f": {' '.join(f'{c},{r}' for c, r in missing)}" if missing else ""))
        print(need_line)
        lines.append(need_line)
        if missing:
            failed = True
    else:
        missing = []

    # Map of the union, north up: X checked, . not checked, blank in the notch; with --need, E needed
    # and checked, o needed and not checked
    def mark(column, row):
        if (column, row) in needed:
            return "E" if (column, row) in covered else "o"
        return "X" if (column, row) in covered else " " if in_notch(column, row) else "."

    lines.append("")
    lines.append(f"windows of {PITCH:.3f} um, north at the top, X checked by at least one run"
                 + (", E needed and checked, o needed and not checked" if needed else ""))
    for row in reversed(range(GRID)):
        lines.append("".join(mark(column, row) for column in range(GRID)))
    outline = [(column, row) for column in range(GRID) for row in range(GRID) if not in_notch(column, row)]
    on_outline = len(covered & set(outline))
    summary = (f"drc windows: {len(covered)} of {GRID * GRID} covered ({100.0 * len(covered) / (GRID * GRID):.1f}%), "
               f"{on_outline} of the {len(outline)} that reach into the L ({100.0 * on_outline / len(outline):.1f}%)")
    lines.insert(lines.index(""), summary)
    print(summary)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.need:
        print("drc windows: FAIL, needed windows left unjudged" if missing or failed
              else "drc windows: every needed window judged")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
