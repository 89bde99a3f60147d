"""Stream the routed top to GDS, with the kit's cells and the slice's GDS as instances."""

import argparse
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
    parser.add_argument("--gds", action="append", required=True, help="GDS of the kit's cells")
    parser.add_argument("--block", action="append", required=True, help="GDS of a hardened block")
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
    placed = {inst.cell.name for inst in top.each_inst()}

    # The DEF reader draws each cell and block from its LEF. Those drawings are
    # cleared, the kit's cells are read into them, and then each block. A
    # block's GDS holds kit cells again: the block's cell is made a ghost so
    # that it takes the block's drawing, and the kit cells already drawn skip
    # the block's copies, so that no shape is doubled. Vias made by the reader
    # stay.
    drawn = set()
    for path in args.gds:
        drawn |= cell_names(path)
    blocks = set()
    for path in args.block:
        block_layout = db.Layout()
        block_layout.read(path)
        blocks |= {cell.name for cell in block_layout.top_cells()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in drawn | blocks:
            cell.clear()
            if cell.name in blocks:
                cell.ghost_cell = True
    for path in args.gds:
        layout.read(path)
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.block:
        layout.read(path, block_options)

    missing = sorted(name for name in placed if layout.cell(name).is_empty() and name in drawn | blocks)
    missing += sorted(name for name in placed if name not in drawn | blocks and not name.startswith("VIA"))
    if missing:
        sys.exit(f"gds: no drawing for {', '.join(missing)}")

    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds: {args.out}, top {top.name}, {len(placed)} cell masters")


if __name__ == "__main__":
    main()
