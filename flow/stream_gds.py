#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the cells' own layouts merged in."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--cells", action="append", default=[], help="GDS of a cell library")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    args = parser.parse_args()

    # The technology file names its LEF relative to the DEF's folder, and a DEF read from elsewhere
    # then loses its vias with a warning only, so the LEFs are given by absolute paths. The cells'
    # LEFs give their sizes: without them a flipped cell (FS) lands one row height too low.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"stream: the DEF gives {len(tops)} top cells")
    top = tops[0]

    # The DEF reader draws each cell from its LEF. Those drawings are emptied, and reading a library
    # fills the cells of the same name with their own layout; the SRAM has none and stays empty.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for library in args.cells:
        layout.read(library)

    # Cells of the libraries that the design does not use
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used:
            layout.delete_cell(cell.cell_index())

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty())
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    if missing:
        sys.exit(f"stream: {len(missing)} cells have no layout: {' '.join(missing[:10])}")

    vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
    layout.write(args.gds)
    print(f"stream: {args.gds}, top cell {top.name}, {len(used) - 1} cells below it, "
          f"{vias} via cells, empty: {' '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
