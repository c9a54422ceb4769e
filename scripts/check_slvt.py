#!/usr/bin/env python3
# SLVT share of standard cells

import argparse
import gzip
import re
import sys
from collections import Counter

LIMIT_PCT = 35.0

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Tap, fill and decap cells carry no logic, so they stay out of the share.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "supply0", "supply1", "tri", "logic", "parameter", "localparam", "specify",
}
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
VERILOG_MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def fail(message):
    print(f"check_slvt: {message}")
    print("FAIL slvt")
    sys.exit(1)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def masters_from_def(lines):
    masters = Counter()
    declared = None
    for line in lines:
        if line.startswith("COMPONENTS"):
            declared = int(line.split()[1])
            continue
        if line.startswith("END COMPONENTS"):
            break
        if declared is not None:
            match = DEF_COMPONENT.match(line)
            if match:
                masters[match.group(2)] += 1
    else:
        fail("the DEF has no end of its COMPONENTS section")
    if sum(masters.values()) != declared:
        fail(f"the DEF declares {declared} components but lists {sum(masters.values())}")
    return masters


def masters_from_verilog(lines):
    # Collect the instances of each module, then flatten from the top
    modules = {}
    current = None
    for line in lines:
        match = VERILOG_MODULE.match(line)
        if match:
            current = modules.setdefault(match.group(1), Counter())
            continue
        if current is None:
            continue
        match = VERILOG_INSTANCE.match(line)
        if match and match.group(1) not in VERILOG_KEYWORDS:
            current[match.group(1)] += 1

    used = set()
    for instances in modules.values():
        used.update(name for name in instances if name in modules)
    tops = [name for name in modules if name not in used]
    if not tops:
        fail("no Verilog module found")
    if len(tops) > 1:
        fail(f"expected one top module, found {len(tops)}: {' '.join(tops[:5])}")

    flat = Counter()
    stack = [(tops[0], 1)]
    while stack:
        module, count = stack.pop()
        for master, number in modules[module].items():
            if master in modules:
                stack.append((master, count * number))
            else:
                flat[master] += count * number
    return flat


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a netlist or DEF")
    parser.add_argument("design", help="Verilog netlist or DEF, optionally gzipped")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    print(f"check_slvt: reading {args.design}")
    try:
        with open_text(args.design) as stream:
            lines = stream.readlines()
    except (OSError, EOFError) as error:
        fail(f"cannot read {args.design}: {error}")

    is_def = any(line.startswith("COMPONENTS") for line in lines)
    masters = masters_from_def(lines) if is_def else masters_from_verilog(lines)
    print(f"check_slvt: read {sum(masters.values())} instances of {len(masters)} masters as {'DEF' if is_def else 'Verilog'}")

    # Sort the instances by threshold flavour
    by_flavour = Counter()
    physical = Counter()
    others = Counter()
    for master, count in masters.items():
        match = CELL_NAME.search(master)
        if not match:
            others[master] += count
        elif PHYSICAL_ONLY.match(master):
            physical[FLAVOURS[match.group(1)]] += count
        else:
            by_flavour[FLAVOURS[match.group(1)]] += count

    total = sum(by_flavour.values())
    if total == 0:
        fail("no standard cells found")

    print(f"{'flavour':<8} {'cells':>9} {'share':>8}")
    for flavour in FLAVOURS.values():
        count = by_flavour[flavour]
        print(f"{flavour:<8} {count:>9} {100.0 * count / total:>7.2f}%")
    print(f"{'total':<8} {total:>9}")
    if physical:
        print(f"left out: {sum(physical.values())} tap, fill and decap cells")
    if others:
        listed = ", ".join(f"{count} {master}" for master, count in others.most_common(6))
        print(f"left out: {sum(others.values())} other instances ({listed})")

    # Judge the share
    share = 100.0 * by_flavour["SLVT"] / total
    if share > args.limit:
        print(f"check_slvt: SLVT share {share:.2f}% is above {args.limit:.1f}%")
        print("FAIL slvt")
        return 1
    print(f"check_slvt: SLVT share {share:.2f}% is within {args.limit:.1f}%")
    print("PASS slvt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
