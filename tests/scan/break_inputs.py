#!/usr/bin/env python3
"""Broken inputs for the scan shift testbench"""

import argparse
import re
import sys


def flops_of(lines, chain):
    return [number for number, line in enumerate(lines) if line.startswith(f"flop {chain} ")]


def swap_flops(chains_path, output_path, chain):
    lines = open(chains_path).read().splitlines()
    flops = flops_of(lines, chain)
    if len(flops) < 4:
        sys.exit(f"break_inputs: chain {chain} is too short to break")

    # swap two flops of the same polarity, so that only the order is wrong
    first = flops[len(flops) // 7]
    second = flops[len(flops) // 7 + 2 * (len(flops) // 4)]
    words_first = lines[first].split()
    words_second = lines[second].split()
    words_first[3], words_second[3] = words_second[3], words_first[3]
    lines[first] = " ".join(words_first)
    lines[second] = " ".join(words_second)
    open(output_path, "w").write("\n".join(lines) + "\n")
    print(f"break_inputs: chain {chain} positions {words_first[2]} and {words_second[2]} swapped in {output_path}")


def rewire_input(chains_path, netlist_path, output_path, chain):
    lines = open(chains_path).read().splitlines()
    flops = flops_of(lines, chain)
    if len(flops) < 4:
        sys.exit(f"break_inputs: chain {chain} is too short to break")
    position = len(flops) // 3
    previous = lines[flops[position - 1]].split()[3]
    victim = lines[flops[position]].split()[3]
    text = open(netlist_path).read()

    # feed the flop from its predecessor's scan input, which cuts one flop out of the chain
    def scan_input(instance):
        start = text.index(f"\\{instance} ")
        end = text.index(";", start)
        match = re.search(r"\.SI\(([^)]*)\)", text[start:end])
        return start + match.start(), start + match.end(), match.group(1)

    _, _, previous_net = scan_input(previous)
    start, end, victim_net = scan_input(victim)
    text = text[:start] + f".SI({previous_net})" + text[end:]
    open(output_path, "w").write(text)
    print(f"break_inputs: SI of chain {chain} position {position} ({victim}) moved from {victim_net} "
          f"to {previous_net} in {output_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain list of scripts/scan_chains.tcl")
    parser.add_argument("netlist", help="netlist of the same database")
    parser.add_argument("out", help="folder for the broken copies")
    arguments = parser.parse_args()
    swap_flops(arguments.chains, f"{arguments.out}/swapped.txt", 5)
    rewire_input(arguments.chains, arguments.netlist, f"{arguments.out}/rewired.v", 8)


if __name__ == "__main__":
    main()
