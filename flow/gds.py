#!/usr/bin/env python3
"""Final GDS of a block: the routed DEF streamed with the platform's layer map, cells kept as instances of their own layouts."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--tech", required=True, help="KLayout technology file that holds the layer map")
    parser.add_argument("--allow-empty", default="", help="regular expression of the cells that have no layout")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    # DEF in the technology's layers
    # The LEF paths in the technology file count from the DEF's folder, and a LEF that is not found there only
    # warns and drops the vias. The full list is given here instead, with absolute paths. Macros come in as
    # empty cells, to be filled from the layouts below.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layouts = []
    lefdef.macro_layout_files = []
    for path in args.lef + args.gds + [args.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"gds: {path} does not exist")

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no design {args.top}")

    # Cells the design places
    used = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            used[cell.name] = cell

    # Cell layouts, copied in as they are
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-9:
            sys.exit(f"gds: {path} has a unit of {library.dbu} um, the DEF was read at {layout.dbu} um")
        for cell in library.each_cell():
            target = used.pop(cell.name, None)
            if target is not None:
                target.copy_tree(cell)

    # Cells left without a layout
    # Only the macros that the kit ships without a layout may stay empty; they are black boxes at sign-off.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = sorted(name for name in used if not (allowed and allowed.fullmatch(name)))
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {', '.join(missing[:10])}")
    for name, cell in used.items():
        if cell.is_ghost_cell():
            cell.ghost_cell = False
        print(f"gds: {name} has no layout and is written as an empty cell")

    # Library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"gds: wrote {args.out} with {len(list(top.each_child_cell()))} cells under {args.top}")


if __name__ == "__main__":
    main()
