#!/usr/bin/env python3
"""Stream a routed level to GDS: the DEF's wiring with each cell's own layout."""

import argparse
import re
import sys

import klayout.db as db


def layer_map(tech_file):
    """Drawing and pin layers of each routing layer, from the technology's LEF and DEF layer map."""
    with open(tech_file) as handle:
        text = handle.read()
    layers = {}
    for name, number, datatype in re.findall(r"'(\w+)(?:\.PIN)? : (\d+)/(\d+)'", text):
        layers.setdefault(name, []).append(db.LayerInfo(int(number), int(datatype)))
    return layers


def draw_pins(layout, cell, lef_files, layers):
    """The macro's pins, as its LEF draws them, on their drawing and pin layers; obstructions stay out."""
    for lef in lef_files:
        with open(lef) as handle:
            text = handle.read()
        macro = re.search(rf"^MACRO {re.escape(cell.name)}\s*$(.*?)^END {re.escape(cell.name)}\s*$", text, re.M | re.S)
        if macro:
            break
    else:
        sys.exit(f"gds: no LEF describes the black box {cell.name}")
    count = 0
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer not in layers:
                    sys.exit(f"gds: {cell.name} pin {pin.group(1)} is on {layer}, which the layer map lacks")
                box = db.DBox(*[float(value) for value in words[1:5]])
                for info in layers[layer]:
                    cell.shapes(layout.layer(info)).insert(box)
                count += 1
    if count == 0:
        sys.exit(f"gds: the LEF of {cell.name} has no pins")
    return count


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
    # A black box keeps the pins of its LEF, so that the vias and wires that land on them are not left alone
    layers = layer_map(args.tech)
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and cell.name != args.top:
            if black_box and black_box.fullmatch(cell.name):
                count = draw_pins(result, cell, args.lef, layers)
                print(f"gds: {cell.name} has no layout, {count} pin shapes drawn from its LEF")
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
