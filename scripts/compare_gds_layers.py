#!/usr/bin/env python3
"""Shapes of two GDS files' top cells compared layer by layer, and via instances by via layer.

A measurement for the run record of a metal-only change: the cells below the top are the kit's and are
compared by name and place only, as instances.
"""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db

# Layer numbers of the platform's layer map
LAYERS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}


def top_shapes(layout):
    top = layout.top_cell()
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = f"{LAYERS.get(info.layer, info.layer)}/{info.datatype}" if info.datatype else LAYERS.get(info.layer, str(info.layer))
        items = Counter(str(shape.polygon if shape.is_box() or shape.is_path() or shape.is_polygon() else shape)
                        for shape in top.shapes(index).each())
        if items:
            shapes[key] = items
    return shapes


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
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.base, arguments.patched):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)

    shapes = [top_shapes(layout) for layout in layouts]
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
