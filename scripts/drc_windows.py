#!/usr/bin/env python3
"""Rule deck windows judged over several sign-off runs."""

import argparse
import collections
import glob
import json
import os
import re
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

# A window lies over an SRAM when macros cover more than this share of it
SRAM_SHARE = 0.5

PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
SWAPPED = {"E", "W", "FE", "FW"}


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

    # Locate again when the window files changed: sign-off empties the folder on every run, so a
    # folder name alone would bring back the windows of an earlier layout
    stamp = [[os.path.basename(path), os.path.getsize(path), int(os.path.getmtime(path))] for path in windows]
    key = os.path.realpath(folder)
    entry = cache.get(key)
    if not isinstance(entry, dict) or entry.get("stamp") != stamp:
        entry = {"stamp": stamp, "cells": [locate(path) for path in windows]}
        cache[key] = entry
    return drc["status"], figures, [tuple(cell) if cell else None for cell in entry["cells"]]


def read_macro_sizes(paths):
    """Width and height in um of each macro of the LEFs."""
    sizes = {}
    for path in paths:
        name = None
        properties = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    if not sizes:
        raise ValueError(f"no macro SIZE in {' '.join(paths)}")
    return sizes


def read_macros(path, sizes):
    """Rectangles in um (x0, y0, x1, y1) of the placed instances of the given macros."""
    units = None
    rectangles = []
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            words = body.split()
            if len(words) < 3 or words[2] not in sizes:
                continue
            match = PLACEMENT.search(body)
            if units is None or not match:
                raise ValueError(f"{path}: macro {words[1]} without units or a place")
            width, height = sizes[words[2]]
            if match.group(3) in SWAPPED:
                width, height = height, width
            x, y = int(match.group(1)) / units, int(match.group(2)) / units
            rectangles.append((x, y, x + width, y + height))
    if not rectangles:
        raise ValueError(f"{path} places no macro of {', '.join(sorted(sizes))}")
    return rectangles


def sram_share(column, row, rectangles):
    """Share of one window that the macros cover; they never overlap each other."""
    x0, y0 = column * PITCH, row * PITCH
    covered = 0.0
    for left, bottom, right, top in rectangles:
        width = min(right, x0 + PITCH) - max(left, x0)
        height = min(top, y0 + PITCH) - max(bottom, y0)
        if width > 0 and height > 0:
            covered += width * height
    return covered / (PITCH * PITCH)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cache", help="JSON file that keeps each folder's located windows")
    parser.add_argument("--out", required=True, help="text report")
    parser.add_argument("--min-judged", type=int, default=0, help="fewest windows that the runs must judge together")
    parser.add_argument("--def", dest="def_path", help="layout whose macro placements mark windows over an SRAM")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro named in --def")
    parser.add_argument("folders", nargs="+", help="sign-off output folders that ran drc")
    args = parser.parse_args()
    if args.def_path and not args.macro_lef:
        parser.error("--def needs at least one --macro-lef")

    cache = {}
    if args.cache and os.path.exists(args.cache):
        with open(args.cache) as handle:
            cache = json.load(handle)

    # Locate each run's windows
    covered = set()
    lines = []
    unreadable = 0
    marked = 0
    for folder in args.folders:
        print(f"drc windows: reading {folder}")
        try:
            status, figures, cells = read_run(folder, cache)
        except (OSError, KeyError, ValueError) as error:
            print(f"drc windows: cannot read {folder}: {error}")
            unreadable += 1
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
            marked += 1

    if args.cache:
        with open(args.cache, "w") as handle:
            json.dump(cache, handle)

    # Mark the windows over an SRAM
    over_sram = set()
    if args.def_path:
        try:
            rectangles = read_macros(args.def_path, read_macro_sizes(args.macro_lef))
        except (OSError, ValueError, IndexError) as error:
            print(f"drc windows: cannot read the macros: {error}")
            unreadable += 1
        else:
            over_sram = {(column, row) for column in range(GRID) for row in range(GRID)
                         if sram_share(column, row, rectangles) > SRAM_SHARE}
            print(f"drc windows: {len(rectangles)} macros in {args.def_path}, "
                  f"{len(over_sram)} windows more than half over one")

    # Count the judged and unjudged windows
    outline = {(column, row) for column in range(GRID) for row in range(GRID) if not in_notch(column, row)}
    on_outline = len(covered & outline)
    unjudged = outline - covered
    summary = (f"drc windows: {len(covered)} of {GRID * GRID} judged ({100.0 * len(covered) / (GRID * GRID):.1f}%), "
               f"{on_outline} of the {len(outline)} that reach into the L ({100.0 * on_outline / len(outline):.1f}%)")
    left_out = (f"unjudged: {GRID * GRID - len(covered)} of {GRID * GRID}, {len(unjudged)} of them in the L"
                + (f", {len(unjudged & over_sram)} of those more than half over an SRAM" if args.def_path else ""))
    print(summary)
    print(left_out)
    lines += [summary, left_out, ""]

    # Draw the map, north up
    lines.append(f"windows of {PITCH:.3f} um, north at the top: X judged, . not judged"
                 + (", m not judged and more than half over an SRAM" if args.def_path else "")
                 + ", blank in the notch")

    def mark(column, row):
        if (column, row) in covered:
            return "X"
        if in_notch(column, row):
            return " "
        return "m" if (column, row) in over_sram else "."

    for row in reversed(range(GRID)):
        lines.append("".join(mark(column, row) for column in range(GRID)).rstrip())
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"drc windows: wrote {args.out}")

    # Judge
    reasons = []
    if unreadable:
        reasons.append(f"{unreadable} inputs unreadable")
    if marked:
        reasons.append(f"judged markers or a failed drc in {marked} of {len(args.folders)} runs")
    if len(covered) < args.min_judged:
        reasons.append(f"{len(covered)} of {GRID * GRID} windows judged, at least {args.min_judged} needed")
    if reasons:
        print("drc coverage: FAIL, " + "; ".join(reasons))
        return 1
    print(f"drc coverage: PASS, {len(covered)} of {GRID * GRID} windows judged (at least {args.min_judged}), "
          f"no judged marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
