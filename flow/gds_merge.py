#!/usr/bin/env python3
"""Stream a routed level to GDS: the DEF's wiring with each cell's own layout."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells, later files win")
    parser.add_argument("--black-box", default="", help="regular expression of macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # The DEF reader fills each cell from its LEF, which is replaced by the cell's layout. Vias stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # A later file overwrites a cell of the same name, so a hardened block brings its cells only once
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, cell_options)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    black_box = re.compile(args.black_box) if args.black_box else None
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and cell.name != args.top:
            if black_box and black_box.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout and stays a black box")
            else:
                print(f"gds: {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: {cell.name} is not placed")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} faults, nothing written")

    result.write(args.out)
    print(f"gds: {args.out}, {result.cells()} cells")


if __name__ == "__main__":
    main()
