#!/usr/bin/env python3
# Abstract LEF against the final DEF

import argparse
import re
import sys

METALS = [f"M{number}" for number in range(1, 8)]
ABOVE_M7 = {"V7", "M8", "V8", "M9", "V9", "Pad"}
SUPPLY_LAYER = "M7"

# Where a pin shape's clearance ends: an opening in the obstructions may reach this far beyond the pin
OPENING_UM = 0.1


def dbu(text, units=1000):
    return round(float(text) * units)


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orientation]


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no MACRO in {path}")
    body = macro.group(2)
    lef = {"name": macro.group(1), "pins": {}, "obstructions": {}, "layers": set()}
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    lef["size"] = (dbu(size.group(1)), dbu(size.group(2))) if size else None
    kind = re.search(r"^\s*CLASS\s+(\S+)", body, re.M)
    lef["class"] = kind.group(1) if kind else None
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)", body, re.M)
    lef["origin"] = (dbu(origin.group(1)), dbu(origin.group(2))) if origin else (0, 0)
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        entry = {"direction": None, "use": "SIGNAL", "shapes": []}
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["DIRECTION"]:
                entry["direction"] = words[1]
            elif words[:1] == ["USE"]:
                entry["use"] = words[1]
            elif words[:1] == ["LAYER"]:
                layer = words[1]
                lef["layers"].add(layer)
            elif words[:1] == ["RECT"]:
                entry["shapes"].append((layer, tuple(dbu(word) for word in words[1:5])))
        lef["pins"][name] = entry
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.S | re.M)
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                lef["layers"].add(layer)
            elif words[:1] == ["RECT"]:
                lef["obstructions"].setdefault(layer, []).append(tuple(dbu(word) for word in words[1:5]))
    return lef


def read_def(path):
    # Read up to the end of the special nets, which hold the supply straps; the signal nets are not needed
    design = {"pins": {}, "straps": {}}
    units = 1000
    section = None
    pin = None
    net = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = tuple(number * 1000 // units for number in numbers[:4])
            elif words[0] == "PINS":
                section = "pins"
                continue
            elif words[0] == "SPECIALNETS":
                section = "special"
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == "PINS":
                section = None
            elif words[0] == "END" and len(words) > 1 and words[1] == "SPECIALNETS":
                break
            if section == "pins":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                pin = parse_def_pin(statement, units)
                design["pins"][pin["name"]] = pin
                statement = ""
            elif section == "special":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                  r"\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                if match and net:
                    layer, width = match.group(1), int(match.group(2))
                    x1, y1 = int(match.group(3)), int(match.group(4))
                    x2 = x1 if match.group(5) == "*" else int(match.group(5))
                    y2 = y1 if match.group(6) == "*" else int(match.group(6))
                    half = width // 2
                    if x1 == x2:
                        rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    else:
                        rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    design["straps"].setdefault((net, layer), set()).add(tuple(value * 1000 // units for value in rect))
    return design


def parse_def_pin(statement, units):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
    index = 0
    local = []
    place = (0, 0, "N")
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
            local.append((words[index + 1], numbers[:4]))
        elif word in ("FIXED", "PLACED", "COVER"):
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        index += 1
    for layer, (x1, y1, x2, y2) in local:
        corners = [orient(x, y, place[2]) for x, y in ((x1, y1), (x2, y2))]
        xs = [place[0] + x for x, _ in corners]
        ys = [place[1] + y for _, y in corners]
        rect = (min(xs), min(ys), max(xs), max(ys))
        pin["shapes"].append((layer, tuple(value * 1000 // units for value in rect)))
    return pin


def union_area(rects):
    # Area of a union of rectangles, by vertical bands
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] < right and rect[2] > left)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description="hold the block's abstract LEF to its final DEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="design", required=True)
    args = parser.parse_args()

    failures = []

    def judge(name, good, text):
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}")
        if not good:
            failures.append(name)

    print(f"check_lef: reading {args.lef}")
    try:
        lef = read_lef(args.lef)
    except (OSError, ValueError) as error:
        print(f"FAIL lef: cannot read it: {error}")
        sys.exit(1)
    print(f"check_lef: reading {args.design}")
    try:
        design = read_def(args.design)
    except OSError as error:
        print(f"FAIL def: cannot read it: {error}")
        sys.exit(1)
    if "die" not in design or not design["pins"]:
        print(f"FAIL def: no DIEAREA or no PINS in {args.design}")
        sys.exit(1)

    # Outline and class
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    judge("class", lef["class"] == "BLOCK", f"CLASS {lef['class']}")
    judge("size", lef["size"] == (width, height) and lef["origin"] == (0, 0) and die[:2] == (0, 0),
          f"LEF {lef['size']} at {lef['origin']}, DEF die {die} (nm)")

    # Pin names, directions and uses
    lef_names, def_names = set(lef["pins"]), set(design["pins"])
    missing, extra = sorted(def_names - lef_names), sorted(lef_names - def_names)
    judge("pin names", not missing and not extra,
          f"{len(lef_names)} in the LEF, {len(def_names)} in the DEF; missing {missing[:5]}, extra {extra[:5]}")
    common = sorted(lef_names & def_names)
    wrong = [name for name in common if lef["pins"][name]["direction"] != design["pins"][name]["direction"]]
    judge("directions", not wrong, f"{len(wrong)} of {len(common)} differ {wrong[:5]}")
    wrong = [name for name in common if lef["pins"][name]["use"] != design["pins"][name]["use"]]
    judge("uses", not wrong, f"{len(wrong)} of {len(common)} differ {wrong[:5]}")

    # Pin layers and shapes, exactly as placed
    wrong = [name for name in common
             if sorted(lef["pins"][name]["shapes"]) != sorted(design["pins"][name]["shapes"])]
    shapes = sum(len(lef["pins"][name]["shapes"]) for name in common)
    judge("shapes", not wrong, f"{len(wrong)} of {len(common)} pins differ in layer or shape ({shapes} shapes) {wrong[:5]}")

    # Supply pins are the feed straps of the grid, all of them and nothing else
    supplies = [name for name in common if lef["pins"][name]["use"] in ("POWER", "GROUND")]
    judge("supply pins", len(supplies) >= 2, f"{', '.join(supplies)}")
    for name in supplies:
        shapes = lef["pins"][name]["shapes"]
        straps = design["straps"].get((name, SUPPLY_LAYER), set())
        layers = {layer for layer, _ in shapes}
        rects = {rect for _, rect in shapes}
        judge(f"straps {name}", layers == {SUPPLY_LAYER} and rects == straps and straps,
              f"{len(rects)} pin shapes on {sorted(layers)}, {len(straps)} {SUPPLY_LAYER} straps of {name} in the DEF, "
              f"{len(rects - straps)} shapes off the straps, {len(straps - rects)} straps without a shape")

    # Nothing above M7
    above = sorted(lef["layers"] & ABOVE_M7)
    judge("layers", not above, f"layers {sorted(lef['layers'])}, above M7: {above}")

    # Obstructions over the whole die on every metal, open only at the pins
    for layer in METALS:
        blocks = lef["obstructions"].get(layer, [])
        pins = [rect for name in common for shape_layer, rect in lef["pins"][name]["shapes"] if shape_layer == layer]
        touched = [rect for rect in pins if any(overlaps(rect, block) for block in blocks)]
        reach = round(OPENING_UM * 1000)
        allowed = union_area([(max(0, rect[0] - reach), max(0, rect[1] - reach),
                               min(width, rect[2] + reach), min(height, rect[3] + reach)) for rect in pins])
        clipped = [(max(0, block[0]), max(0, block[1]), min(width, block[2]), min(height, block[3])) for block in blocks]
        open_area = width * height - union_area([rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]])
        judge(f"obstruction {layer}", blocks and not touched and open_area <= allowed,
              f"{len(blocks)} blocks, {len(touched)} of {len(pins)} pin shapes covered, "
              f"open {open_area / 1e6:.3f} um2 against {allowed / 1e6:.3f} um2 within {OPENING_UM} um of the pins")

    if failures:
        print(f"FAIL lef: {len(failures)} items failed: {', '.join(failures)}")
        sys.exit(1)
    print("PASS lef")


if __name__ == "__main__":
    main()
