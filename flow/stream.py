# Stream the final layout to GDS

import os
import re
import sys

import pya

platform_dir = os.environ["PLATFORM_DIR"]
top_name = top
macro_lef_files = macro_lefs.split()
macro_gds_files = macro_gds.split()
partition_gds_files = partition_gds.split() if "partition_gds" in globals() else []
cell_gds = [os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds")] + macro_gds_files

# Name every LEF by its full path and read none from the DEF's folder, which
# holds the partition's own abstract under the same name as the top cell.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
] + macro_lef_files

# read the DEF, then empty the cells that the GDS files fill in
print(f"reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the partitions first, then the kit's cells over them. The kit's
# copy replaces the partition's copy of a shared cell, so that no cell
# holds its shapes twice.
for path in partition_gds_files:
    print(f"merging {path}")
    layout.read(path)
kit_options = pya.LoadLayoutOptions()
kit_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds:
    print(f"merging {path}")
    layout.read(path, kit_options)

# copy the top cell's tree alone and check that no cell is empty
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(layout.cell(top_name))
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not re.match(r"RM_IHPSG13_(1P|2P)_BITKIT_16x2_", cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

result.write(out)
print(f"wrote {out}")
