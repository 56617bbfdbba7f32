"""GDS merge of a routed level."""

import argparse
import pathlib
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(
        description="Stream a routed DEF to GDS with the platform's layer map, and fill each cell "
        "from the GDS of the cell library, the macros and the partitions, kept as instances.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[],
                        help="a GDS file to take cells from; the first that holds a cell gives it")
    parser.add_argument("--black-box", action="append", default=[],
                        help="a macro that has no layout and stays an empty cell")
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # The LEF paths are given whole, because the technology's own count from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(pathlib.Path(lef).resolve()) for lef in args.lef]
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: {args.def_file} read, top cell {top.name}, dbu {layout.dbu} um")

    # Fill the cells from the GDS files
    # Cells from the DEF are empty ghosts until a file gives them, and a cell is never read twice.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for gds in args.gds:
        layout.read(gds, merge)
        print(f"gds: cells taken from {gds}")

    # Stop on a cell that no file gave
    missing = []
    for cell in top.each_child_cell():
        child = layout.cell(cell)
        if not child.is_ghost_cell():
            continue
        if child.name in args.black_box:
            child.ghost_cell = False
            print(f"gds: {child.name} stays an empty cell, a black box")
        else:
            missing.append(child.name)
    if missing:
        sys.exit(f"gds: no GDS gives {len(missing)} cells, such as {missing[0]}")

    # Drop the library cells that the design does not use
    unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for index in unused:
        layout.prune_cell(index, -1)
    print(f"gds: {len(unused)} unused library cells dropped")

    layout.write(args.out)
    print(f"gds: {args.out} written with {layout.cells()} cells")


if __name__ == "__main__":
    main()
