#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_layer_diff.py  Layers that differ between two GDS files
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db


def layer_names(properties):
    names = {}
    with open(properties) as handle:
        text = handle.read()
    for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)</name>\s*<source>(\d+)/(\d+)@", text):
        names[(int(layer), int(datatype))] = name.strip()
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/KLayout/asap7.lyp"))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    names = layer_names(arguments.layers)
    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = [layout.top_cell() for layout in layouts]
    if tops[0].name != tops[1].name:
        sys.exit(f"gds_layer_diff: top cells differ ({tops[0].name}, {tops[1].name})")

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    # Each layer is compared flat, as the XOR of both files' shapes, in deep
    # mode so that the cells that both place cancel cheaply.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    changed = 0
    print(f"{'layer':<10} {'name':<20} {'result':<10} {'area um2':>10}")
    for layer, datatype in sorted(keys):
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu * layouts[0].dbu
        same = difference.is_empty()
        changed += 0 if same else 1
        name = names.get((layer, datatype), "")
        print(f"{layer:>3}/{datatype:<6} {name:<20} {'same' if same else 'changed':<10} {area:>10.4f}")
    print(f"gds_layer_diff: {changed} of {len(keys)} layers changed")


if __name__ == "__main__":
    main()
