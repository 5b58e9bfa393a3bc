#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_changed_windows.py  Die windows in which two layouts differ
# ----------------------------------------------------------------------------

import argparse
import json
import math
import sys

import klayout.db as db

from drc_windows import WINDOW_UM, die_size


def read_top(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


# Placed cells by master and placement, each with its outline in um
def instances(layout, top):
    placed = {}
    for instance in top.each_inst():
        key = (instance.cell.name, str(instance.trans))
        placed[key] = instance.bbox().to_dtype(layout.dbu)
    return placed


def windows_of(box, width, height):
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    step_x = width / columns
    step_y = height / rows
    first_column = max(int(box.left / step_x), 0)
    last_column = min(int(box.right / step_x), columns - 1)
    first_row = max(int(box.bottom / step_y), 0)
    last_row = min(int(box.top / step_y), rows - 1)
    return {(column, row) for column in range(first_column, last_column + 1)
            for row in range(first_row, last_row + 1)}


def main():
    parser = argparse.ArgumentParser(description="List the die windows in which two GDS files differ")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that gives the die")
    parser.add_argument("reference", help="GDS of the earlier release")
    parser.add_argument("candidate", help="GDS of the new release")
    parser.add_argument("--json", action="store_true", help="print the changed windows as a JSON list")
    args = parser.parse_args()

    width, height = die_size(args.def_file)
    old_layout, old_top = read_top(args.reference)
    new_layout, new_top = read_top(args.candidate)
    changed = set()

    # Cells and via instances added, removed or moved
    old_cells = instances(old_layout, old_top)
    new_cells = instances(new_layout, new_top)
    cells = 0
    for key in set(old_cells) ^ set(new_cells):
        box = old_cells.get(key) or new_cells.get(key)
        changed |= windows_of(box, width, height)
        cells += 1

    # Wires, vias and pins of the top cell, layer by layer
    shapes = 0
    layers = {(info.layer, info.datatype) for layout in (old_layout, new_layout)
              for info in layout.layer_infos()}
    for layer, datatype in sorted(layers):
        regions = []
        for layout, top in ((old_layout, old_top), (new_layout, new_top)):
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(top.shapes(index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        for polygon in difference.each():
            changed |= windows_of(polygon.bbox().to_dtype(old_layout.dbu), width, height)
            shapes += 1

    total = math.ceil(width / WINDOW_UM) * math.ceil(height / WINDOW_UM)
    if args.json:
        command = "scripts/gds_changed_windows.py --json --def %s %s %s" % (
            args.def_file, args.reference, args.candidate)
        print("{")
        print(' "generated_by": %s,' % json.dumps(command))
        print(' "summary": %s,' % json.dumps("%d instances and %d shape pieces differ, in %d of %d windows" % (
            cells, shapes, len(changed), total)))
        print(' "changed": %s' % json.dumps(sorted([list(window) for window in changed])))
        print("}")
        return 0
    print("gds_changed_windows %d instances (cells and vias) and %d shape pieces differ, in %d of %d windows" % (
        cells, shapes, len(changed), total))
    for column, row in sorted(changed, key=lambda item: (item[1], item[0])):
        print("gds_changed_windows changed column %d row %d" % (column, row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
