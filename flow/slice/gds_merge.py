"""Stream a routed DEF to GDS with the drawn cells of the kit as instances."""

import argparse
import re
import sys

import klayout.db as db


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="^$", help="cells that may stay without a drawing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.dbu = technology.dbu

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # The DEF reader draws each cell from its LEF. Those cells are emptied and
    # take the kit's drawing instead; vias made by the reader stay.
    drawn = set()
    for path in args.gds:
        drawn |= cell_names(path)
    allow_empty = re.compile(args.allow_empty)
    placed = {inst.cell.name for inst in top.each_inst()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and (cell.name in drawn or allow_empty.match(cell.name)):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    missing = sorted(name for name in placed if layout.cell(name).is_empty() and not allow_empty.match(name))
    if missing:
        sys.exit(f"gds: no drawing for {', '.join(missing)}")

    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds: {args.out}, top {top.name}, {len(placed)} cell masters, "
          f"{sum(1 for name in placed if allow_empty.match(name))} without drawing")


if __name__ == "__main__":
    main()
