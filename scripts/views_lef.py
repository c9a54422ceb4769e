#!/usr/bin/env python3
# Abstract LEF of the block

import argparse
import re
import sys

LAYERS = [f"M{number}" for number in range(1, 8)]
TITLE = "# {} abstract: written by make views (flow/views.tcl, scripts/views_lef.py) from the final layout"


def fail(message):
    print(f"views_lef: {message}")
    sys.exit(1)


def to_dbu(text):
    return round(float(text) * 1000)


def to_microns(value):
    text = f"{value / 1000:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def read_clearances(tech_path):
    # The widest spacing that each layer's rules ask, plain or by width
    text = open(tech_path).read()
    clearances = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)", body, re.M)]
        table = re.search(r"SPACINGTABLE(.*?);", body, re.S)
        if table:
            for row in re.findall(r"WIDTH\s+[\d.]+((?:\s+[\d.]+)+)", table.group(1)):
                values += [float(value) for value in row.split()]
        if values:
            clearances[name] = round(max(values) * 1000)
    return clearances


def subtract(die, holes):
    # Cut the holes from the die in horizontal bands, then join equal runs of adjacent bands
    left, bottom, right, top = die
    edges = sorted({bottom, top} | {y for hole in holes for y in (hole[1], hole[3])})
    bands = []
    for low, high in zip(edges, edges[1:]):
        spans = sorted((hole[0], hole[2]) for hole in holes if hole[1] < high and hole[3] > low)
        free = []
        start = left
        for span_left, span_right in spans:
            if span_left > start:
                free.append((start, span_left))
            start = max(start, span_right)
        if start < right:
            free.append((start, right))
        bands.append((low, high, free))
    rects = []
    open_runs = {}
    for low, high, free in bands:
        runs = {}
        for span in free:
            if span in open_runs and open_runs[span][1] == low:
                runs[span] = (open_runs[span][0], high)
            else:
                runs[span] = (low, high)
        for span, (run_low, run_high) in open_runs.items():
            if runs.get(span, (None,))[0] != run_low:
                rects.append((span[0], run_low, span[1], run_high))
        open_runs = runs
    for span, (run_low, run_high) in open_runs.items():
        rects.append((span[0], run_low, span[1], run_high))
    return sorted(rects, key=lambda rect: (rect[1], rect[0]))


def main():
    parser = argparse.ArgumentParser(description="block M1 to M7 over the die but for the pins and their clearance")
    parser.add_argument("--abstract", required=True, help="LEF abstract written by the layout tool")
    parser.add_argument("--tech", required=True, help="technology LEF of the seven-layer kit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the abstract's outline and pins, and keep its text up to the obstructions
    text = open(args.abstract).read()
    head, found, _ = text.partition("\n  OBS\n")
    if not found:
        fail(f"no OBS section in {args.abstract}")
    macro = re.search(r"^MACRO (\S+)", head, re.M)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", head, re.M)
    if not macro or not size:
        fail(f"no MACRO or no SIZE in {args.abstract}")
    die = (0, 0, to_dbu(size.group(1)), to_dbu(size.group(2)))
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", head, re.S | re.M):
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.setdefault(layer, []).append(tuple(to_dbu(word) for word in words[1:5]))
    print(f"views_lef: {len(re.findall(r'^  PIN ', head, re.M))} pins, die {to_microns(die[2])} x {to_microns(die[3])} um")

    # Open each pin and its clearance on its own layer, and block the rest of every metal layer
    clearances = read_clearances(args.tech)
    obstructions = []
    for layer in LAYERS:
        if layer not in clearances:
            fail(f"no spacing of {layer} in {args.tech}")
        space = clearances[layer]
        holes = [(max(die[0], rect[0] - space), max(die[1], rect[1] - space),
                  min(die[2], rect[2] + space), min(die[3], rect[3] + space)) for rect in pins.get(layer, [])]
        rects = subtract(die, holes)
        print(f"views_lef: {layer}: {len(holes)} pin shapes opened by {to_microns(space)} um, {len(rects)} blocks")
        obstructions.append(f"    LAYER {layer} ;")
        obstructions += [f"      RECT  {' '.join(to_microns(value) for value in rect)} ;" for rect in rects]

    lines = head.splitlines()
    if lines and lines[0].startswith("#"):
        lines = lines[1:]
    with open(args.out, "w") as out:
        out.write("\n".join([TITLE.format(macro.group(1))] + lines + ["  OBS"] + obstructions
                            + ["  END", f"END {macro.group(1)}", "END LIBRARY"]) + "\n")
    print(f"views_lef: wrote {args.out}")


if __name__ == "__main__":
    main()
