"""Stream the routed DEF to GDS with the kit's cell layouts, as KLayout reads the platform's technology."""
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x256.lef", "fakeram_256x128.lef")]
cell_gds = [os.path.join(platform, "gds", name) for name in (
    "asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds")]

# The technology's reader settings give the layer map, with pins on datatype 251 and labels on 2.
# Its LEF paths are relative to a flow folder, so they are replaced by full ones.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layout_files = cell_gds

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: no cell {args.top} in {args.def_file}")

# Standard cells come from the kit's GDS. The SRAMs have no layout, so they keep their LEF
# abstract (outline and pins) and stand as black boxes.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        empty.append(cell.name)
if empty:
    sys.exit(f"stream: {len(empty)} cells without a layout, such as {sorted(empty)[:5]}")

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0 and cell.is_top():
        layout.delete_cell(cell.cell_index())

layout.write(args.out)
print(f"stream: {args.out}, {sum(1 for _ in top.each_child_cell())} cell masters, dbu {layout.dbu}")
