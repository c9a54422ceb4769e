#!/usr/bin/env python3
# Picture of a metal fix: the spare cells it takes and its new wires over the units that it changes

import argparse
import re

from PIL import Image, ImageDraw

from spare_picture import lef_sizes

COLOURS = {
    "cell": (215, 222, 235),
    "macro": (160, 160, 160),
    "spare": (250, 190, 110),
    "used": (220, 30, 30),
    "unit": (150, 190, 230),
}
WIRES = {"M1": (90, 90, 90), "M2": (0, 140, 60), "M3": (30, 80, 220), "M4": (170, 40, 200)}


def net_blocks(section):
    # Each net's text, from its dash to its semicolon
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        yield match.group(1), match.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the fix's final DEF")
    parser.add_argument("--old", required=True, help="the final DEF of the layout that the fix starts from")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", nargs=4, type=float, default=[0, 0, 45, 55], help="x0 y0 x1 y1 in um")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--units", nargs="+", default=["u_regfile."], help="instance prefixes of the units shown")
    parser.add_argument("--units-label", default="register file")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = open(args.layout).read()
    old = open(args.old).read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    x0, y0, x1, y1 = args.window
    factor = args.width / (x1 - x0)
    height = int((y1 - y0) * factor)
    image = Image.new("RGB", (args.width, height), (255, 255, 255))
    draw = ImageDraw.Draw(image)

    def box(left, bottom, right, top, colour, outline=None):
        draw.rectangle([(left - x0) * factor, height - (top - y0) * factor,
                        (right - x0) * factor, height - (bottom - y0) * factor], fill=colour, outline=outline)

    # The wires that the fix changed: every net whose routing differs from 1.2's
    def routing(source):
        section = source[source.index("\nNETS "):source.index("\nEND NETS")]
        return {name: body for name, body in net_blocks(section)}
    new_nets = routing(text)
    old_nets = routing(old)
    changed = [name for name, body in new_nets.items() if old_nets.get(name) != body]
    used = set()
    for name in changed:
        if not re.match(r"spare_\w+_low\d+$", name):
            used.update(re.findall(r"\(\s*(spare_\S+)\s+\S+\s*\)", new_nets[name]))

    # Cells in the window, the units' and the spares apart
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
        name, master, x, y, orient = match.groups()
        if master not in sizes or re.match(r"(FILLER|TAPCELL|DECAP)", master):
            continue
        x, y = int(x) / scale, int(y) / scale
        width, tall = sizes[master]
        if x > x1 or y > y1 or x + width < x0 or y + tall < y0:
            continue
        name = name.replace("\\", "")
        kind = "used" if name in used else "spare" if name.startswith("spare_") else \
            "unit" if name.startswith(tuple(args.units)) else "macro" if master.startswith("fakeram") else "cell"
        box(x, y, x + width, y + tall, COLOURS[kind], outline=(120, 0, 0) if kind == "used" else None)

    # Wires of the changed nets, drawn as their centre lines
    segments = 0
    for name in changed:
        for layer, points in re.findall(r"(?:ROUTED|NEW) (M[1-4]) ((?:\( [-\d*]+ [-\d*]+(?: \d+)? \) ?)+)", new_nets[name]):
            previous = None
            for px, py in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
                x = previous[0] if px == "*" else int(px) / scale
                y = previous[1] if py == "*" else int(py) / scale
                if previous:
                    draw.line([((previous[0] - x0) * factor, height - (previous[1] - y0) * factor),
                               ((x - x0) * factor, height - (y - y0) * factor)], fill=WIRES[layer], width=3)
                    segments += 1
                previous = (x, y)

    # Legend
    labels = [("spare taken", COLOURS["used"]), ("spare left", COLOURS["spare"]),
              (args.units_label, COLOURS["unit"])] + [(f"{layer} wire", colour) for layer, colour in WIRES.items()]
    for row, (label, colour) in enumerate(labels):
        draw.rectangle([10, 10 + 18 * row, 24, 24 + 18 * row], fill=colour)
        draw.text((30, 11 + 18 * row), label, fill=(0, 0, 0))
    image.quantize(32).save(args.out, optimize=True)
    print(f"fix_picture: {len(changed)} changed nets, {segments} wire segments, {len(used)} spares taken, wrote {args.out}")


if __name__ == "__main__":
    main()
