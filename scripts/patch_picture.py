#!/usr/bin/env python3
"""Picture of a metal-only patch: the wiring that the patched GDS adds to the base, and the spare cells that
the patch connects, over the base's cell rows."""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

ADDED = db.LayerInfo(900, 0)
SPARES = db.LayerInfo(901, 0)
ROWS = db.LayerInfo(902, 0)  # die outline
CELLS = db.LayerInfo(800, 0)
SPARE_MARK = 0.35


def top_shapes(layout, index):
    return Counter(str(shape.polygon) for shape in layout.top_cell().shapes(index).each()
                   if shape.is_box() or shape.is_path() or shape.is_polygon())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the patched DEF, for the spares' places")
    parser.add_argument("--patch-file", required=True, help="the patch's connections")
    parser.add_argument("--png", required=True)
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    base = db.Layout()
    base.read(arguments.base)
    layout = db.Layout()
    layout.read(arguments.patched)
    top = layout.top_cell()

    # Wiring on M1 to M7 that the patch adds
    added = top.shapes(layout.layer(ADDED))
    count = 0
    for number in (19, 20, 30, 40, 50, 60, 70):
        index = layout.find_layer(number, 0)
        base_index = base.find_layer(number, 0)
        if index is None:
            continue
        before = top_shapes(base, base_index) if base_index is not None else Counter()
        for shape in top.shapes(index).each():
            if not (shape.is_box() or shape.is_path() or shape.is_polygon()):
                continue
            text = str(shape.polygon)
            if before[text]:
                before[text] -= 1
            else:
                added.insert(shape.polygon)
                count += 1

    # Spares used, from the DEF's component places
    used = {line.split()[1] for line in open(arguments.patch_file) if line.split() and line.split()[1].startswith("spare_")}
    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = units * layout.dbu
    marks = top.shapes(layout.layer(SPARES))
    found = 0
    for match in re.finditer(r"^\s*- (spare_\S+) \S+ .*?\( (\d+) (\d+) \)", text, re.M):
        if match.group(1) in used:
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            marks.insert(db.DBox(x - SPARE_MARK, y - SPARE_MARK, x + SPARE_MARK, y + SPARE_MARK))
            found += 1
    if found != len(used) or not count:
        sys.exit(f"picture: {found} of {len(used)} spares found in the DEF, {count} added shapes")

    # The base's cells, merged, as a light background
    cells = db.Region()
    for instance in top.each_inst():
        cells.insert(instance.bbox())
    top.shapes(layout.layer(CELLS)).insert(cells.merged())

    # The die's outline
    rows = top.shapes(layout.layer(ROWS))
    rows.insert(db.Path([db.Point(0, 0), db.Point(0, top.bbox().height()), top.bbox().p2,
                         db.Point(top.bbox().width(), 0), db.Point(0, 0)], int(0.3 / layout.dbu)))

    view = lay.LayoutView()
    view.show_layout(layout, True)
    view.max_hier_levels = 1
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("text-visible", "false")
    view.add_missing_layers()
    colours = {(CELLS.layer, CELLS.datatype): 0xe4e4e4, (ROWS.layer, ROWS.datatype): 0x777777, (ADDED.layer, ADDED.datatype): 0xd01c8b,
               (SPARES.layer, SPARES.datatype): 0x1a5fb4}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        key = (node.source_layer, node.source_datatype)
        node.visible = key in colours
        if key in colours:
            node.frame_color = colours[key]
            node.fill_color = colours[key]
            node.dither_pattern = 1 if key == (SPARES.layer, SPARES.datatype) else 0
            node.width = 2
        iterator.next()
    box = db.DBox(*arguments.area) if arguments.area else top.dbbox()
    height = int(arguments.width * box.height() / box.width())
    view.resize(arguments.width, height)
    view.zoom_box(box)
    view.save_image(arguments.png, arguments.width, height)
    print(f"picture: {count} added shapes and {found} spare cells in {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
