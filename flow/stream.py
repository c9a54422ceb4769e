# Skrymir-ICIC GDS stream

import os
import re
import sys

import pya

# Read the final DEF with the kit variant's technology: its LEF's vias and its layer map. The cells' and macros' LEFs
# give each cell its size, without which flipped cells land a row off their places; their layouts come from GDS.
def_path = os.path.abspath(def_)
out_path = os.path.abspath(out)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = pya.Technology()
technology.load(os.path.join(kit, "asap7_m7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(kit, "asap7_tech_m7.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{threshold}_1x_220121a.lef") for threshold in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram7_2048x39", "fakeram_256x128", "fakeram_256x64")]
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = pya.Layout()
print(f"stream: reading {def_path}")
layout.read(def_path, options)
top = layout.top_cell()
print(f"stream: top cell {top.name}, {layout.cells()} cells")

# Merge the standard cells' layouts into the cells that the DEF left empty
cell_gds = os.path.join(platform, "gds")
for threshold in ("R", "L", "SL"):
    path = os.path.join(cell_gds, f"asap7sc7p5t_28_{threshold}_220121a.gds")
    print(f"stream: merging {path}")
    layout.read(path)

# Keep the design's own tree, and stop on any cell without a layout but the SRAM macros, which the kit ships as views only
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top.name).copy_tree(top)
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and cell.name != top.name]
blocks = [name for name in empty if re.match(r"fakeram", name)]
missing = [name for name in empty if name not in blocks]
print(f"stream: {final.cells()} cells, {len(blocks)} SRAM macros without a layout")
if missing:
    print(f"stream: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
    sys.exit(1)

# Write no dates into the library and cell headers, so that the same DEF always streams to the same bytes
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
final.write(out_path, save)
print(f"stream: wrote {out_path}")
