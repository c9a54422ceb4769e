#!/usr/bin/env python3
# Design description of the patched copy

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--root", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# point the sources, the bench and its data at the patched copy
root = os.path.normpath(args.root)
design["files"] = [os.path.join(root, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(root, name) for name in design["bench"]["files"]]
design["bench"]["data"] = [os.path.join(root, name) for name in design["bench"]["data"]]
design["model"] = os.path.join(root, design["model"])

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print("fix-src: %d sources and %d bench files in %s" % (len(design["files"]), len(design["bench"]["files"]), root))
