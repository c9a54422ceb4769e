#!/usr/bin/env python3
# Mask comparison of two GDS files

import argparse
import os
import sys

import klayout.db as kdb

from check_gds_layers import read_layer_names


def fail(message):
    print(f"compare_masks: {message}")
    print("FAIL masks")
    sys.exit(1)


def load(path, top):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        fail(f"{path} has no cell {top}")
    return layout, cell


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    default_map = os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyp") if flow_home else None
    parser = argparse.ArgumentParser(description="compare two GDS files layer by layer")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", default="icic")
    parser.add_argument("--held", nargs="*", default=[], help="layer names that must not change")
    parser.add_argument("--layer-map", default=default_map)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not args.layer_map:
        fail("no layer map: set FLOW_HOME or give --layer-map")
    names = read_layer_names(args.layer_map)
    old_layout, old_top = load(args.old, args.top)
    new_layout, new_top = load(args.new, args.top)

    # Every layer of either file, named by the kit's map where it names it
    layers = set()
    for layout in (old_layout, new_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    by_name = {}
    for key in layers:
        by_name.setdefault(names.get(key, f"{key[0]}/{key[1]}"), []).append(key)
    unknown = [name for name in args.held if name not in {n.split()[0] for n in by_name}]
    if unknown:
        fail(f"held layers that neither file has: {' '.join(unknown)}")

    # Compare each layer hierarchically, as the XOR of the merged shapes
    store = kdb.DeepShapeStore()
    store.threads = args.threads
    changed = []
    print(f"{'layer':24} {'old shapes':>12} {'new shapes':>12} {'XOR um2':>12}  result")
    for name in sorted(by_name):
        for key in sorted(by_name[name]):
            regions = []
            counts = []
            for layout, top in ((old_layout, old_top), (new_layout, new_top)):
                index = layout.find_layer(key[0], key[1])
                if index is None:
                    regions.append(kdb.Region())
                    counts.append(0)
                    continue
                regions.append(kdb.Region(top.begin_shapes_rec(index), store))
                counts.append(regions[-1].count())
            difference = regions[0] ^ regions[1]
            area = difference.area() * old_layout.dbu * old_layout.dbu
            result = "same" if difference.is_empty() else "changed"
            if result == "changed":
                changed.append(name)
            print(f"{name + ' ' + str(key[0]) + '/' + str(key[1]):24} {counts[0]:12d} {counts[1]:12d} {area:12.4f}  {result}")

    print(f"compare_masks: changed layers: {' '.join(sorted(set(changed))) or 'none'}")
    broken = sorted({name for name in changed if name.split()[0] in args.held})
    if broken:
        fail(f"held layers changed: {' '.join(broken)}")
    print("PASS masks")


if __name__ == "__main__":
    main()
