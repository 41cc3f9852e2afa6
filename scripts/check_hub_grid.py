"""Rule check of the hub's supply straps over the block, with the kit's rule deck

Reads the shapes that the hub read-back wrote (the block's M9 straps, the hub's straps and the
vias between them), streams them to a layout on the layer numbers that the deck reads, runs the
deck in batch and counts its findings. Any finding fails, and so does a deck that cannot run or
a report that cannot be read.
"""

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb


def deck_layers(deck):
    """The deck's input layers by name, as it reads them: name = input(layer, datatype)"""
    with open(deck) as channel:
        return {name: (int(layer), int(datatype))
                for name, layer, datatype in re.findall(r"^\s*(\w+)\s*=\s*input\((\d+),\s*(\d+)\)", channel.read(), re.M)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shapes", required=True, help="layer x1 y1 x2 y2 per line, in nm")
    parser.add_argument("--deck", required=True, help="the kit's KLayout rule deck")
    parser.add_argument("--out", required=True, help="folder for the layout and the report")
    args = parser.parse_args()

    layers = deck_layers(args.deck)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("hub_grid")
    counts = {}
    with open(args.shapes) as channel:
        for number, line in enumerate(channel, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5 or fields[0].lower() not in layers:
                print(f"FAIL hub grid: line {number} of {args.shapes} cannot be read: {line.strip()}")
                sys.exit(1)
            name = fields[0].lower()
            x1, y1, x2, y2 = (int(value) for value in fields[1:])
            top.shapes(layout.layer(*layers[name])).insert(db.Box(x1, y1, x2, y2))
            counts[name] = counts.get(name, 0) + 1
    print("shapes: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    absent = [name for name in ("m9", "v9", "pad") if not counts.get(name)]
    if absent:
        print(f"FAIL hub grid: no shapes on {', '.join(absent)}")
        sys.exit(1)

    gds = os.path.abspath(f"{args.out}/hub_grid.gds")
    report = os.path.abspath(f"{args.out}/hub_grid_drc.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    layout.write(gds)
    run = subprocess.run(["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                         capture_output=True, text=True)
    if run.returncode != 0:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        print(f"FAIL hub grid: the rule deck stopped with exit {run.returncode}")
        sys.exit(1)

    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except RuntimeError as error:
        print(f"FAIL hub grid: the deck's report cannot be read: {error}")
        sys.exit(1)
    findings = {}
    for category in database.each_category():
        if category.num_items() > 0:
            findings[category.name()] = category.num_items()
    categories = sum(1 for _ in database.each_category())
    if categories == 0:
        print(f"FAIL hub grid: {report} holds no rule")
        sys.exit(1)
    if findings:
        for name, count in sorted(findings.items()):
            print(f"FAIL  {name:<20} {count} findings")
        print(f"FAIL hub grid: {sum(findings.values())} findings in {len(findings)} of {categories} rules")
        sys.exit(1)
    print(f"PASS hub grid: no finding in {categories} rules of the deck")


if __name__ == "__main__":
    main()
