#!/usr/bin/env python3
# Copy a DEF without its most used via definition

import argparse
import collections
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

# Collect the DEF's own via definitions
with open(args.source) as def_file:
    lines = def_file.readlines()
start = next(index for index, line in enumerate(lines) if line.startswith("VIAS "))
end = next(index for index, line in enumerate(lines) if line.startswith("END VIAS"))
names = {}
for index in range(start + 1, end):
    match = re.match(r"^\s*- (\S+)", lines[index])
    if match:
        names[match.group(1)] = index

# Count their placements in the nets
counts = collections.Counter()
for line in lines[end:]:
    for word in line.split():
        if word in names:
            counts[word] += 1
if not counts:
    raise SystemExit("drop_via: no via of the VIAS section is placed")
name, count = counts.most_common(1)[0]

# Drop the definition, down to its closing semicolon
first = names[name]
last = first
while not lines[last].rstrip().endswith(";"):
    last += 1
del lines[first:last + 1]
with open(args.target, "w") as def_file:
    def_file.writelines(lines)
print(f"drop_via: removed the definition of {name}, placed {count} times, from {args.target}")
