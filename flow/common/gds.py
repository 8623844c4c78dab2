# GDS of a final DEF with the layouts of its cells, by KLayout
# Run as: klayout -zz -r flow/common/gds.py -rd flow_home=DIR -rd def=FILE
#         -rd out=FILE [-rd blocks="GDS ..."]
# The LEF paths handed to the DEF reader count from the DEF's folder, or the
# vias are lost with a warning only. The SRAMs have no layout in the kit and
# stay empty, as black boxes.

import os
import re
import sys

import pya

flow_home = globals()["flow_home"]
def_path = os.path.realpath(globals()["def"])
out_path = os.path.abspath(globals()["out"])
blocks = [os.path.realpath(path) for path in globals().get("blocks", "").split()]

platform = os.path.join(flow_home, "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
flavours = ["R", "L", "SL"]
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
lefs += [os.path.join(lef_dir, f"{master}.lef") for master in ("fakeram_256x128", "fakeregfile_64x64")]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours]
allow_empty = re.compile(r"fakeram.*|fakeregfile.*")

# A hardened block's abstract lies beside its views.
for block in blocks:
    lefs.append(os.path.join(os.path.dirname(block), "abstract", "twe_partition.lef"))

# DEF with the platform's layer map
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
def_dir = os.path.dirname(def_path)
options.lefdef_config.lef_files = [os.path.relpath(os.path.realpath(path), def_dir) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Cell outlines from LEF make way for the real layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds + blocks:
    layout.read(path, gds_options)

# Every cell used must now have a layout.
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allow_empty.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

# Only the design's own tree is written.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(out_path)
print(f"wrote {out_path}: top cell {top.name}, {len(list(top.each_child_cell()))} child cells")
