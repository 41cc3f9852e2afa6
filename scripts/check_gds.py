"""Layout view read-back against the routed DEF"""

import argparse
import re
import sys

import klayout.db as db


def die_outline(def_file):
    """The DEF's units and outline points"""
    scale = None
    with open(def_file) as channel:
        for line in channel:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                scale = int(found.group(1))
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return scale, list(zip(numbers[0::2], numbers[1::2]))
    return scale, []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="cmux")
    parser.add_argument("--tech", required=True, help="KLayout technology with the kit's layer map")
    args = parser.parse_args()
    failures = 0
    checks = 0

    def report(name, ok, detail):
        nonlocal failures, checks
        checks += 1
        failures += 0 if ok else 1
        print(f"{'ok   ' if ok else 'FAIL '} {name:<20} {detail}", flush=True)

    # Read the outline and the layout
    scale, points = die_outline(args.def_file)
    print(f"reading {args.gds} against the outline of {args.def_file}", flush=True)
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    report("top cell", tops == [args.top], f"top cells {', '.join(tops)}")
    if tops != [args.top] or scale is None or len(points) < 4:
        print(f"FAIL gds: no single top {args.top} or no outline in the DEF")
        sys.exit(1)
    top = layout.cell(args.top)

    # Compare the bounding box with the DEF's, in the layout's own units
    factor = 1.0 / (scale * layout.dbu)
    outline = db.Polygon([db.Point(round(x * factor), round(y * factor)) for x, y in points])
    box = top.bbox()
    report("bounding box", box == outline.bbox(),
           f"{box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um from "
           f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}), DEF {outline.bbox().to_dtype(layout.dbu)}")

    # Look for shapes inside the notch on every layer
    # The notch is shrunk by one unit, so shapes that only touch its edge do not count.
    notch = (db.Region(outline.bbox()) - db.Region(outline)).sized(-1)
    intruders = []
    for index in layout.layer_indexes():
        shapes = db.Region()
        for part in notch.each():
            shapes += db.Region(top.begin_shapes_rec_overlapping(index, part.bbox())) & notch
        if not shapes.is_empty():
            info = layout.get_info(index)
            intruders.append(f"{info.layer}/{info.datatype}")
    report("notch free", not intruders,
           f"shapes in the notch on {', '.join(intruders[:6])}" if intruders else
           f"no shape in the notch on {len(layout.layer_indexes())} layers")

    # Check that the top's own shapes lie on layers of the kit's map
    # The DEF reader streams blockages and regions to layers of its own, which no mask has.
    with open(args.tech) as channel:
        named = {(int(layer), int(datatype)) for layer, datatype in re.findall(r"(\d+)/(\d+)'", channel.read())}
    foreign = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = top.shapes(index).size()
        if count and (info.layer, info.datatype) not in named:
            foreign[f"{info.layer}/{info.datatype}"] = count
    report("top cell layers", not foreign,
           "shapes on layers outside the kit's map: " + ", ".join(f"{count} on {name}" for name, count in foreign.items())
           if foreign else f"all on the {len(named)} layers of the kit's map")

    # List the cells without layout, which the chip's assembly must fill
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    report("cell layouts", True,
           f"{layout.cells()} cells; without layout: {', '.join(empty) if empty else 'none'}")

    if failures:
        print(f"FAIL gds: {failures} of {checks} checks failed")
        sys.exit(1)
    print(f"PASS gds: {checks} checks")


if __name__ == "__main__":
    main()
