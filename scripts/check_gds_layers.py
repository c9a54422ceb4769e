#!/usr/bin/env python3
# GDS layers above M7

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# M8, M9 and the cuts from M7 upward are gone from the seven-layer stack.
REMOVED = {"V7", "M8", "V8", "M9", "V9"}


def fail(message):
    print(f"check_gds_layers: {message}")
    print("FAIL gds_layers")
    sys.exit(1)


def read_layer_names(path):
    # Take "NUMBER/DATATYPE@1" and "NUMBER / DATATYPE NAME PURPOSE" from each entry
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map {path}: {error}")
    for entry in root.iter("properties"):
        source = entry.findtext("source") or ""
        words = (entry.findtext("name") or "").split()
        if "/" not in source or len(words) < 4:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = " ".join(words[3:])
    return names


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    default_map = os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyp") if flow_home else None
    parser = argparse.ArgumentParser(description="list the layers of a GDS and fail on any shape above M7")
    parser.add_argument("gds", help="GDS or OASIS file")
    parser.add_argument("--layer-map", default=default_map, help="KLayout layer properties of the kit")
    args = parser.parse_args()

    if not args.layer_map:
        fail("no layer map: set FLOW_HOME or give --layer-map")
    names = read_layer_names(args.layer_map)
    removed = sorted({layer for (layer, _), name in names.items() if name.split()[0] in REMOVED})
    if len(removed) < len(REMOVED):
        fail(f"the layer map {args.layer_map} names only layers {removed} of {sorted(REMOVED)}")
    print(f"check_gds_layers: layers above M7 are {', '.join(str(layer) for layer in removed)} (from {args.layer_map})")

    # Read the layout
    print(f"check_gds_layers: reading {args.gds}")
    if not os.path.isfile(args.gds):
        fail(f"cannot read {args.gds}: no such file")
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    shown = " ".join(tops[:3]) + (f" and {len(tops) - 3} more" if len(tops) > 3 else "")
    print(f"check_gds_layers: {layout.cells()} cells, top {shown}, dbu {layout.dbu} um")

    # Count the shapes of each layer over all cells
    print(f"{'layer':>9}  {'name':<16} {'shapes':>10}  cells")
    total = 0
    offending = 0
    indexes = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype))
    for index in indexes:
        info = layout.get_info(index)
        holders = []
        count = 0
        for cell in layout.each_cell():
            size = cell.shapes(index).size()
            if size:
                count += size
                holders.append(cell.name)
        if count == 0:
            continue
        total += count
        name = names.get((info.layer, info.datatype), "not in the map")
        above = info.layer in removed
        if above:
            offending += count
        shown = " ".join(holders[:3]) + (f" and {len(holders) - 3} more" if len(holders) > 3 else "")
        marker = "  <- above M7" if above else ""
        print(f"{info.layer:>5}/{info.datatype:<3}  {name:<16} {count:>10}  {shown}{marker}")

    if total == 0:
        fail("the layout holds no shapes")
    if offending:
        print(f"check_gds_layers: {offending} shapes lie on layers above M7")
        print("FAIL gds_layers")
        return 1
    print(f"check_gds_layers: {total} shapes, none above M7")
    print("PASS gds_layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
