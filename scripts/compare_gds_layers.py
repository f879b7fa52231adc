#!/usr/bin/env python3
"""Shapes of two GDS files' top cells compared layer by layer, and via instances by via layer.

A measurement for the run record of a metal-only change: the cells below the top are the kit's and are
compared by name and place only, as instances.
"""

import argparse
import glob
import os
import re
import sys
from collections import Counter

import klayout.db as db

# Layer numbers of the platform's layer map
LAYERS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}


def top_shapes(layout, boxes=None):
    top = layout.top_cell()
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = f"{LAYERS.get(info.layer, info.layer)}/{info.datatype}" if info.datatype else LAYERS.get(info.layer, str(info.layer))
        items = Counter()
        for shape in top.shapes(index).each():
            text = str(shape.polygon if shape.is_box() or shape.is_path() or shape.is_polygon() else shape)
            items[text] += 1
            if boxes is not None:
                boxes[(key, text)] = shape.dbbox()
        if items:
            shapes[key] = items
    return shapes


# A window of sign-off's drc run: the x range of its M5 and the y range of its M6, which the clip cuts
def drc_window(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    ranges = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in ((50, 0), (60, 0)):
            box = db.DBox()
            for shape in top.shapes(index).each():
                box += shape.dbbox()
            ranges[info.layer] = box
    if 50 not in ranges or 60 not in ranges:
        sys.exit(f"gds layers: no M5 or M6 in {path}, so its window is unknown")
    return db.DBox(ranges[50].left, ranges[60].bottom, ranges[50].right, ranges[60].top)


def via_layer(name):
    match = re.search(r"(?i)via(\d)_?(\d)", name)
    return f"V{match.group(1)}" if match else None


def instances(layout):
    top = layout.top_cell()
    groups = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        group = via_layer(name) or "cells"
        groups.setdefault(group, Counter())[f"{name} {instance.trans}"] += 1
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--drc-windows", help="folder of sign-off's drc run on the patched layout")
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.base, arguments.patched):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)

    boxes = {}
    shapes = [top_shapes(layouts[0]), top_shapes(layouts[1], boxes)]
    vias = [instances(layout) for layout in layouts]
    changed = 0
    for kind, (before, after) in (("layer", shapes), ("instances", vias)):
        for key in sorted(set(before) | set(after), key=str):
            old = before.get(key, Counter())
            new = after.get(key, Counter())
            removed = sum((old - new).values())
            added = sum((new - old).values())
            state = "differs" if removed or added else "same"
            changed += state == "differs"
            print(f"gds layers: {kind} {key}: {sum(old.values())} in the base, {removed} removed, {added} added, {state}")
    print(f"gds layers: {changed} layers or instance groups differ")

    # Added wiring by 10 um window of the die, and the windows that the drc run sampled
    if arguments.drc_windows:
        added = []
        for key, after in shapes[1].items():
            for text, count in (after - shapes[0].get(key, Counter())).items():
                added.append(boxes[(key, text)])
        windows = [drc_window(path) for path in sorted(glob.glob(os.path.join(arguments.drc_windows, "window*.gds")))]
        if not windows:
            sys.exit(f"gds layers: no drc windows in {arguments.drc_windows}")
        patch_windows = {}
        for box in added:
            centre = box.center()
            patch_windows.setdefault((int(centre.x // 10), int(centre.y // 10)), []).append(centre)
        sampled = 0
        for cell, centres in sorted(patch_windows.items()):
            inside = any(window.contains(centre) for centre in centres for window in windows)
            sampled += inside
            print(f"gds layers: patch window {cell[0] * 10}-{cell[0] * 10 + 10} x {cell[1] * 10}-{cell[1] * 10 + 10} um, "
                  f"{len(centres)} added shapes, {'sampled' if inside else 'not sampled'} by the drc run")
        print(f"gds layers: {len(patch_windows)} windows of 10 um hold added shapes, {sampled} of them sampled "
              f"by the {len(windows)} windows of the drc run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
