import os
import sys

import klayout.db as db

def_file, gds_file, technology_file, lef_files, cell_gds_files = sys.argv[1:6]

technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
# the LEF files are named in full, since relative paths count from the
# folder of the DEF
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files.split()]
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

cell_layouts = db.Layout()
for name in cell_gds_files.split():
    cell_layouts.read(name)

replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = cell_layouts.cell(cell.name)
    if source is None:
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

# every standard cell must have its layout; the SRAMs have none in the PDK
# and stay as their LEF views
missing = [cell.name for cell in layout.each_cell()
           if "_ASAP7_75t_" in cell.name and cell_layouts.cell(cell.name) is None]
print(f"merge_gds: {replaced} cells replaced by their layouts")
if missing:
    print("merge_gds: cells without a layout: " + " ".join(sorted(missing)[:20]))

layout.write(gds_file)
sys.exit(1 if missing else 0)
