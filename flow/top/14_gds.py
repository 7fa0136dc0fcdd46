# GDS of the routed top with the cells', the SRAM's and the partition's layouts merged in
import os
import tempfile

import pya

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# LEF views are emptied so that the GDS cells fill them, and the vias that
# the DEF reader made stay.
masters = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        masters.add(cell.name)
local = {cell.name for cell in layout.each_cell()} - masters

# Library of layouts
#
# The partition's GDS holds the kit's cells and the SRAM again, and vias of
# its own DEF whose names can match ours with other shapes. Each file goes
# into one library in turn, a cell that is already there is skipped, and a
# via that matches one of ours is renamed first. The library then fills our
# empty masters once each.
library = pya.Layout()
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
with tempfile.TemporaryDirectory(dir=os.path.dirname(out)) as folder:
    for index, path in enumerate(gds_files.split()):
        source = pya.Layout()
        source.read(path)
        for cell in source.each_cell():
            if cell.name in local:
                cell.name = f"{os.path.splitext(os.path.basename(path))[0]}_{cell.name}"
        copy = os.path.join(folder, f"{index}.gds")
        source.write(copy)
        library.read(copy, skip)
    merged = os.path.join(folder, "library.gds")
    library.write(merged)
    layout.read(merged)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

# Some of the SRAM's own subcells are empty in its GDS, so only a master
# that the GDS files left empty counts.
empty = [cell.name for cell in output.each_cell() if cell.is_empty() and cell.name in masters]
orphans = [cell.name for cell in output.each_cell() if cell.name != design and cell.parent_cells() == 0]
for name in empty:
    print(f"[ERROR] {name} has no layout")
for name in orphans:
    print(f"[ERROR] {name} is not placed under {design}")
if empty or orphans:
    raise SystemExit(1)

output.write(out)
print(f"[INFO] wrote {out}")
