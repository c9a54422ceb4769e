#!/usr/bin/env python3
# Free spare registers of a layout netlist, added to a synthesized netlist

import argparse
import re
import sys

# Clock buffers and inverters that a clock tree may hold between a port and a register
TREE_CELL = re.compile(r"^(BUF|HB|CKINV|INV)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(message):
    print(f"equiv_spares: {message}")
    print("FAIL equiv_spares")
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = (master, dict(PIN.findall(body)))
    return text, cells


def main():
    parser = argparse.ArgumentParser(description="add the free spare registers of a layout to a synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the layout")
    parser.add_argument("--synth", required=True, help="synthesized netlist, whose copy gets the spares")
    parser.add_argument("--taken", required=True, help="file of spare registers that the fix took, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    taken = set()
    for line in open(args.taken):
        if line.strip() and not line.startswith("#"):
            taken.add(line.split()[0])
    _, cells = read_netlist(args.layout)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in ("Y", "QN", "Q", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name

    # Trace each free spare register's clock back through the tree to its port
    added = []
    for name, (master, pins) in sorted(cells.items()):
        if not re.match(r"spare_\w+_register\d+$", name) or name in taken:
            continue
        net = pins.get("CLK")
        steps = 0
        while net in drivers and steps < 64:
            driver_master, driver_pins = cells[drivers[net]]
            if not TREE_CELL.match(driver_master):
                fail(f"the clock of {name} passes {driver_master} {drivers[net]}")
            net = driver_pins["A"]
            steps += 1
        if net not in ("ck_core", "ck_fab"):
            fail(f"the clock of {name} does not reach a clock port ({net})")
        added.append(f"  DFFHQNx1_ASAP7_75t_R {name} (.CLK({net}), .D(1'b0), .QN());")
    missing = taken - set(cells)
    if missing:
        fail(f"the layout lacks the taken spares {' '.join(sorted(missing))}")
    if not added:
        fail("the layout holds no free spare register")

    # Add them to the top module, the last one in the file
    text = open(args.synth).read()
    end = text.rfind("endmodule")
    if end < 0:
        fail(f"{args.synth} has no module")
    with open(args.out, "w") as handle:
        handle.write(text[:end] + "  // free spare registers of the layout\n" + "\n".join(added) + "\n" + text[end:])
    print(f"equiv_spares: {len(added)} free spare registers added, {len(taken)} taken by the fix")


if __name__ == "__main__":
    main()
