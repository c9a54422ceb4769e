#!/usr/bin/env python3
# Power breakdown of a sign-off power run

import argparse
import collections
import csv
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of the sign-off run")
parser.add_argument("--instances", required=True, help="power/instances.tsv of the same run")
args = parser.parse_args()

# Read the run's power figures
try:
    with open(args.report) as report_file:
        figures = json.load(report_file)["checks"]["power"]["figures"]
    value = {name: figures[name]["value"] for name in ("power_mw", "macro_power_mw", "combinational_power_mw",
                                                       "sequential_power_mw", "clock_power_mw")}
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"power_table: FAIL: no power figures in {args.report}: {error}")

# Sum the instances by kind, and the macros by group
macro = collections.Counter()
groups = collections.Counter()
leakage = collections.Counter()
macros = 0
with open(args.instances) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        internal, switching, leak = (float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w"))
        if row["cell"].startswith("fakeram"):
            macros += 1
            macro["internal"] += internal
            macro["other"] += switching + leak
            group = re.search(r"(smp|resp|wka|wkb|coef|path)", row["instance"])
            groups[group.group(1) if group else "other"] += internal
        else:
            leakage["all"] += leak
            if row["cell"].endswith("_SL"):
                leakage["slvt"] += leak
if macros != 37:
    sys.exit(f"power_table: FAIL: {macros} macros in {args.instances}, expected 37")
assumed = value["macro_power_mw"] - macro["internal"] - macro["other"]

# Print the table
rows = [
    ("Assumed macro power of the limits", assumed),
    ("Macros' internal power from their Liberty", macro["internal"]),
    ("Macros' switching and leakage", macro["other"]),
    ("Combinational cells", value["combinational_power_mw"]),
    ("Registers", value["sequential_power_mw"]),
    ("Clock tree buffers and gates", value["clock_power_mw"]),
    ("Total", value["power_mw"]),
]
for name, figure in rows:
    print(f"{name:44s} {figure:8.1f} mW")
print(f"{'Leakage of all standard cells (in the rows)':44s} {leakage['all']:8.1f} mW, {leakage['slvt']:.1f} mW of it SLVT")
for group in ("smp", "resp", "wka", "wkb", "coef", "path"):
    print(f"macro internal power, {group:5s} {groups[group]:8.2f} mW")
