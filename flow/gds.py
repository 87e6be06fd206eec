#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Merge the routed DEF with the cells' GDS into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells and macros")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # The technology file names its LEF relative to where the DEF is read from, and a DEF read from
    # elsewhere then loses its vias with only a warning. Every LEF is given here with its full path.
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"gds: the DEF gives {len(top)} top cells")
    top = top[0]

    # CELL LAYOUTS
    # Reading into the same layout replaces each placeholder cell of the DEF with its drawn layout.
    for path in args.gds:
        layout.read(path)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if not (cell.is_ghost_cell() or cell.is_empty()):
            continue
        if allowed and allowed.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    for name in sorted(set(empty)):
        print(f"gds: {name} has no layout of its own and stays empty")

    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds: wrote {args.out} with top cell {top.name} and {len(top.called_cells())} cells below it")


if __name__ == "__main__":
    main()
