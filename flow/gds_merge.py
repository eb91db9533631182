# GDS merge of a routed block

# Run as: klayout -zz -r flow/gds_merge.py -rd def_file=D -rd gds_file=G -rd platform_dir=P
import glob
import sys

import pya

lyt_file = f"{platform_dir}/KLayout/asap7.lyt"
tech_lef = f"{platform_dir}/lef/asap7_tech_1x_201209.lef"
cell_lefs = sorted(glob.glob(f"{platform_dir}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
cell_gds = sorted(glob.glob(f"{platform_dir}/gds/asap7sc7p5t_28_*_220121a.gds"))

# read the DEF with the kit's layer map, and every cell from its own GDS
# The technology's LEF paths are relative to its own folder, so they are
# given here in full.
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [tech_lef] + cell_lefs
lefdef.macro_layout_files = cell_gds
lefdef.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}, {layout.cells()} cells")

# find cells that came without a layout
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        empty.append(cell.name)
if empty:
    print(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)

# write
layout.write(gds_file)
print(f"gds: wrote {gds_file}")
