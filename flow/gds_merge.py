# GDS merge of a routed block

# Run as: klayout -zz -r flow/gds_merge.py -rd def_file=D -rd gds_file=G -rd platform_dir=P
#   -rd block_lef="B.lef ..." -rd block_gds="B.gds ..." -rd allow_empty="PATTERN ..."
import fnmatch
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
lefdef.lef_files = [tech_lef] + cell_lefs + [path for path in globals().get("block_lef", "").split() if path]
blocks = [path for path in globals().get("block_gds", "").split() if path]
lefdef.macro_layout_files = cell_gds + blocks
lefdef.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file} with {len(blocks)} block layouts, top cell {top.name}, {layout.cells()} cells")

# find cells that came without a layout
# Cells named in allow_empty, such as SRAMs that ship as LEF only, stay as
# empty cells and are listed.
allowed = globals().get("allow_empty", "").split()
empty = []
kept = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in allowed):
            kept.append(cell.name)
        else:
            empty.append(cell.name)
if kept:
    print(f"gds: {len(kept)} cells left empty, with no layout in the kit: {' '.join(sorted(kept))}")
if empty:
    print(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)

# write
layout.write(gds_file)
print(f"gds: wrote {gds_file}")
