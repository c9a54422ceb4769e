#!/usr/bin/env python3
# Spare cells used and left, by cluster

import argparse
import re
import sys


def fail(message):
    print(f"spare_use: {message}")
    print("FAIL spare_use")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="count the spare cells that a layout uses, by cluster")
    parser.add_argument("--def", dest="layout", required=True)
    args = parser.parse_args()

    # Spare cells by cluster, and the net on each of their pins
    spares = {}
    pins = {}
    section = None
    net = None
    for line in open(args.layout):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") or words[:2] == ["END", "COMPONENTS"] or words[:2] == ["END", "NETS"]:
            section = words[0] if words[0] != "END" else None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            match = re.match(r"spare_(band_\d+_\d+|gap_\d+)_(register|gate)\d+$", words[1])
            if match:
                spares[words[1]] = (match.group(1), match.group(2), words[2])
        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
            for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                if cell.startswith("spare_"):
                    pins.setdefault(cell, {})[pin] = net
    if not spares:
        fail(f"no spare cell in {args.layout}")

    # A gate is used when its output drives a net, a register when its D leaves the tie net
    table = {}
    for name, (cluster, kind, master) in spares.items():
        connected = pins.get(name, {})
        if kind == "register":
            used = not connected.get("D", "").startswith(f"spare_{cluster}_low")
        else:
            used = any(pin in ("Y", "QN", "Q") for pin in connected)
        row = table.setdefault(cluster, {"gate": [0, 0], "register": [0, 0]})
        row[kind][0 if used else 1] += 1
        if used:
            print(f"spare_use: used {name} {master}")

    print(f"{'cluster':12} {'gates used':>10} {'gates left':>10} {'registers used':>15} {'registers left':>15}")
    totals = [0, 0, 0, 0]
    for cluster in sorted(table, key=lambda name: [int(part) if part.isdigit() else part for part in name.split("_")]):
        row = table[cluster]
        values = row["gate"] + row["register"]
        totals = [total + value for total, value in zip(totals, values)]
        if values[0] or values[2] or cluster.startswith("gap"):
            print(f"{cluster:12} {values[0]:10d} {values[1]:10d} {values[2]:15d} {values[3]:15d}")
    print(f"{'all ' + str(len(table)):12} {totals[0]:10d} {totals[1]:10d} {totals[2]:15d} {totals[3]:15d}")
    print(f"spare_use: {totals[0] + totals[2]} of {len(spares)} spares used, {totals[1] + totals[3]} left")


if __name__ == "__main__":
    main()
