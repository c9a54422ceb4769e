#!/usr/bin/env python3
# Sign-off DRC windows that hold the metal fix's new wires

import argparse
import glob
import os
import re
import sys

import klayout.db as kdb

# Sign-off cuts the die into 45 by 35 windows, and judges a draw of them
COLUMNS = 45
ROWS = 35


def fail(message):
    print(f"drc_windows: {message}")
    print("FAIL drc_windows")
    sys.exit(1)


def routed_segments(path):
    # Each net's wire segments as (layer, text), from the NETS section
    nets = {}
    name = None
    inside = False
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            nets[name] = set()
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(.*?)\s*(?=NEW|;|$)", text):
            nets[name].add((match.group(1), match.group(2)))
    return nets


def main():
    parser = argparse.ArgumentParser(description="list the DRC windows that hold the fix's new wires and those judged")
    parser.add_argument("--old", required=True, help="final DEF of 1.2")
    parser.add_argument("--new", required=True, help="final DEF of the fix")
    parser.add_argument("--signoff", nargs="+", required=True, help="sign-off output folders of DRC runs")
    args = parser.parse_args()

    # Die size and the windows that the changed wires cross
    text = open(args.new).read(4000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width = (die[2] - die[0]) / COLUMNS
    height = (die[3] - die[1]) / ROWS
    old = routed_segments(args.old)
    new = routed_segments(args.new)
    wanted = set()
    for name, segments in new.items():
        for layer, points in segments - old.get(name, set()):
            previous = None
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: \d+)? \)(?! RECT)", points.split(" RECT ")[0]):
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                start = previous or (x, y)
                steps = int(max(abs(x - start[0]), abs(y - start[1])) / 1.0) + 1
                for step in range(steps + 1):
                    px = start[0] + (x - start[0]) * step / steps
                    py = start[1] + (y - start[1]) * step / steps
                    wanted.add((int(px // width), int(py // height)))
                previous = (x, y)
    if not wanted:
        fail("the fix changed no wire")

    # Windows that each run judged, by the centre of their vias
    judged = {}
    for folder in args.signoff:
        files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
        if not files:
            fail(f"{folder} holds no DRC window")
        for path in files:
            layout = kdb.Layout()
            layout.read(path)
            index = layout.find_layer(21, 0)
            if index is None:
                continue
            box = layout.top_cell().dbbox_per_layer(index)
            if box.empty():
                continue
            window = (int(box.center().x // width), int(box.center().y // height))
            judged.setdefault(window, []).append(os.path.basename(os.path.normpath(folder)))

    print(f"drc_windows: {len(wanted)} windows of {width:.2f} x {height:.2f} um hold new wires")
    missing = []
    for window in sorted(wanted):
        runs = judged.get(window)
        x0, y0 = window[0] * width, window[1] * height
        where = f"column {window[0]}, row {window[1]} (x {x0:.1f} to {x0 + width:.1f}, y {y0:.1f} to {y0 + height:.1f} um)"
        if runs:
            print(f"drc_windows: judged   {where} in {', '.join(sorted(set(runs)))}")
        else:
            print(f"drc_windows: unjudged {where}")
            missing.append(window)
    if missing:
        print(f"drc_windows: {len(missing)} of {len(wanted)} windows with new wires were not judged")
        print("FAIL drc_windows")
        sys.exit(1)
    print("PASS drc_windows")


if __name__ == "__main__":
    main()
