"""Stream the final DEF to GDS with the kit's cell layouts"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--empty", action="append", default=[], help="masters that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # The LEF paths are given here in full, since the technology's own count from the DEF's folder
    # and a DEF read from elsewhere would silently lose its vias.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    # Leave out the DEF's placement blockages and regions
    # They are floorplan guides with no mask layer in the kit's map, and one of them covers the notch.
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")
    print(f"read {args.def_file}: {layout.cells()} cells")

    # Clear the abstracts of the cells, keeping the router's vias
    masters = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()]
    for cell in masters:
        if not cell.name.startswith("VIA"):
            cell.clear()

    # Load the kit's cell layouts into the cleared cells
    for gds in args.gds:
        layout.read(gds)
        print(f"merged {gds}")

    # Keep the top and what it instantiates
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # Fail on a cell that is still empty, unless it is a known black box
    missing = []
    for cell in merged.each_cell():
        if cell.is_empty() and cell.name != args.top and not any(cell.name.startswith(name) for name in args.empty):
            missing.append(cell.name)
    if missing:
        sys.exit(f"{len(missing)} cells have no layout, such as {missing[:5]}")

    merged.write(args.out)
    print(f"wrote {args.out}: {merged.cells()} cells")


if __name__ == "__main__":
    main()
