# Skrymir-ICIC GDS stream

import collections
import os
import re
import sys
import tempfile

import pya

# Reader warnings that may stand, each with its reason
ALLOWED_WARNINGS = [
    # The DEF is written at 1000 units per um and the kit's GDS at 4000. The reader scales every coordinate
    # by four exactly, so no point moves.
    r"^Warning: DEF UNITS does not match reader DBU \(DEF UNITS is 1000 .* reader DBU is set to 0\.00025\)",
]

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"}


failures = []


def fail(message, now=True):
    print(f"stream: FAIL: {message}")
    failures.append(message)
    if now:
        sys.exit(1)


# Run a reader with the process output caught, so that every warning it prints can be judged
def read_caught(layout, path, options=None):
    sys.stdout.flush()
    with tempfile.TemporaryFile(mode="w+b") as caught:
        saved = (os.dup(1), os.dup(2))
        os.dup2(caught.fileno(), 1)
        os.dup2(caught.fileno(), 2)
        try:
            if options is None:
                layout.read(path)
            else:
                layout.read(path, options)
        finally:
            sys.stdout.flush()
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            os.close(saved[0])
            os.close(saved[1])
        caught.seek(0)
        text = caught.read().decode(errors="replace")
    lines = [line for line in text.splitlines() if line.strip()]
    for line in lines[:20]:
        print(line)
    if len(lines) > 20:
        print(f"stream: {len(lines) - 20} more lines of reader output")
    warnings = [line for line in lines if re.match(r"^(Warning|ERROR|Error)", line)]
    unlisted = [line for line in warnings if not any(re.match(pattern, line) for pattern in ALLOWED_WARNINGS)]
    return len(warnings), unlisted


# Count the via placements of the DEF's routed and special nets, by via name
def def_via_counts(path):
    counts = collections.Counter()
    section = None
    routing = False
    layer_next = False
    depth = 0
    skip = 0
    plus = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if section is None:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            index = 0
            while index < len(words):
                word = words[index]
                index += 1
                if word == "(":
                    depth += 1
                    continue
                if word == ")":
                    depth -= 1
                    continue
                if depth:
                    continue
                if skip:
                    skip -= 1
                    continue
                if word == ";":
                    routing = False
                    plus = False
                    continue
                if word == "+":
                    plus = True
                    continue
                if plus:
                    plus = False
                    if word in ("SHAPE", "MASK") and routing:
                        skip = 1
                        continue
                    if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                        routing = True
                        layer_next = True
                        continue
                    if word == "SHIELD":
                        routing = True
                        layer_next = True
                        skip = 1
                        continue
                    routing = False
                    continue
                if word in ROUTE_STARTS:
                    routing = True
                    layer_next = True
                    continue
                if not routing:
                    continue
                if layer_next:
                    layer_next = False
                    continue
                if word in ("MASK", "STYLE", "TAPERRULE"):
                    skip = 1
                    continue
                if word in ("RECT", "VIRTUAL", "TAPER") or word in ORIENTATIONS:
                    continue
                if re.match(r"^-?\d+$", word):
                    continue
                if word == "DO":
                    columns, rows = int(words[index]), int(words[index + 2])
                    counts[last_via] += columns * rows - 1
                    index += 6
                    continue
                counts[word] += 1
                last_via = word
    return counts


# Count the via cells that the reader placed in the top cell, by via name
def gds_via_counts(layout, top):
    counts = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("VIA_"):
            counts[name[4:]] += instance.size() if instance.is_regular_array() else 1
    return counts


# Give every path to the reader as an absolute one, because the LEF/DEF reader looks for relative LEFs
# beside the DEF
def_path = os.path.abspath(def_)
kit_path = os.path.abspath(kit)
out_path = os.path.abspath(out)
platform = os.path.abspath(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))

# Read the final DEF with the kit variant's technology: its LEF's vias and its layer map. The cells' and macros' LEFs
# give each cell its size, without which flipped cells land a row off their places; their layouts come from GDS.
technology = pya.Technology()
technology.load(os.path.join(kit_path, "asap7_m7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(kit_path, "asap7_tech_m7.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{threshold}_1x_220121a.lef") for threshold in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram7_2048x39", "fakeram_256x128", "fakeram_256x64")]
for path in [def_path] + lefs:
    if not os.path.isfile(path):
        fail(f"missing input {path}")
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = pya.Layout()
print(f"stream: reading {def_path}")
warned, unlisted = read_caught(layout, def_path, options)
top = layout.top_cell()
print(f"stream: top cell {top.name}, {layout.cells()} cells, {warned} reader warnings, {len(unlisted)} not listed")
if unlisted:
    fail(f"{len(unlisted)} reader warnings that the script does not list, the first: {unlisted[0]}", now=False)

# Hold the GDS to the DEF's wiring: every via placement of the DEF must be a placed, drawn via cell
print("stream: counting the DEF's via placements")
expected = def_via_counts(def_path)
placed = gds_via_counts(layout, top)
short = {name: (count, placed.get(name, 0)) for name, count in expected.items() if placed.get(name, 0) != count}
extra = {name: count for name, count in placed.items() if name not in expected}
undrawn = [name for name in placed if layout.cell(f"VIA_{name}").is_empty()]
print(f"stream: {sum(expected.values())} via placements in the DEF ({len(expected)} vias), "
      f"{sum(placed.values())} in the layout")
if not expected:
    fail("the DEF holds no routed via", now=False)
if short:
    name, (count, found) = sorted(short.items(), key=lambda item: item[1][1] - item[1][0])[0]
    fail(f"{len(short)} vias placed in other numbers than in the DEF, such as {name}: {count} in the DEF, "
         f"{found} in the layout", now=False)
if extra:
    fail(f"{len(extra)} vias in the layout that the DEF does not place, such as {next(iter(extra))}", now=False)
if undrawn:
    fail(f"{len(undrawn)} via cells without shapes, such as {undrawn[0]}", now=False)
if failures:
    sys.exit(1)

# Merge the standard cells' layouts into the cells that the DEF left empty
cell_gds = os.path.join(platform, "gds")
for threshold in ("R", "L", "SL"):
    path = os.path.join(cell_gds, f"asap7sc7p5t_28_{threshold}_220121a.gds")
    print(f"stream: merging {path}")
    warned, unlisted = read_caught(layout, path)
    if warned:
        fail(f"{warned} warnings while merging {path}")

# Keep the design's own tree, and stop on any cell without a layout but the SRAM macros, which the kit ships as views only
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top.name).copy_tree(top)
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and cell.name != top.name]
blocks = [name for name in empty if re.match(r"fakeram", name)]
missing = [name for name in empty if name not in blocks]
print(f"stream: {final.cells()} cells, {len(blocks)} SRAM macros without a layout")
if missing:
    fail(f"no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

# Write no dates into the library and cell headers, so that the same DEF always streams to the same bytes
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
final.write(out_path, save)
print(f"stream: wrote {out_path}")
