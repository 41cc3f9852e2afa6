#!/usr/bin/env python3
"""Fabricated drc draws for the window coverage check."""

import argparse
import json
import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from drc_windows import BOUNDARY_LAYER, DIE_SIDE, GRID, PITCH  # noqa: E402

DBU = 0.001
SHAPE_LAYER = 10


def box(column, row, offset):
    """A 0.5 um square in window (column, row), offset along x in um from its centre."""
    x = (column + 0.5) * PITCH + offset
    y = (row + 0.5) * PITCH
    return kdb.Box(int((x - 0.25) / DBU), int((y - 0.25) / DBU), int((x + 0.25) / DBU), int((y + 0.25) / DBU))


def write_window(path, cell):
    layout = kdb.Layout()
    layout.dbu = DBU
    top = layout.create_cell("window")
    top.shapes(layout.layer(BOUNDARY_LAYER, 0)).insert(kdb.Box(0, 0, int(DIE_SIDE / DBU), int(DIE_SIDE / DBU)))

    # Put three shapes in the window and one stray in its east neighbour, as the deck cuts shapes whole
    if cell is not None:
        column, row = cell
        shapes = top.shapes(layout.layer(SHAPE_LAYER, 0))
        for offset in (-2.0, 0.0, 2.0):
            shapes.insert(box(column, row, offset))
        if column + 1 < GRID:
            shapes.insert(box(column + 1, row, 0.0))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--draws", required=True, help="one draw a line: name, status, judged markers, windows")
    parser.add_argument("--out", required=True, help="folder that receives one sign-off folder a draw")
    args = parser.parse_args()

    with open(args.draws) as handle:
        rows = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    for name, status, markers, *windows in rows:
        folder = os.path.join(args.out, name)
        os.makedirs(os.path.join(folder, "drc"), exist_ok=True)
        report = {"checks": {"drc": {"status": status, "figures": {
            "drc_violations": {"value": int(markers)}, "drc_stock_markers": {"value": 0}}}}}
        with open(os.path.join(folder, "report.json"), "w") as handle:
            json.dump(report, handle)
        for index, window in enumerate(windows):
            cell = None if window == "-" else tuple(int(value) for value in window.split(","))
            write_window(os.path.join(folder, "drc", f"window{index}.gds"), cell)
        print(f"drc draws: {folder}, drc {status}, {markers} judged markers, {len(windows)} windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
