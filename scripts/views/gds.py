# Open a hand-off GDS and find every cell that the level's database places, run by klayout
import sys

import pya

# the views' folder, for a design with more than one
label = globals().get("label", design)

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
problems = []
if tops != [design]:
    problems.append(f"top cells {', '.join(tops)} instead of {design} alone")

# Every master that the database places must be there with a layout of its
# own. The kit's SRAM holds a few empty cells of its own, which pass.
for name in masters.split():
    cell = layout.cell(name)
    if cell is None:
        problems.append(f"{name} missing")
    elif cell.is_empty():
        problems.append(f"{name} empty")

inside_sram = set()
for name in sram.split():
    cell = layout.cell(name)
    if cell is not None:
        inside_sram.update(layout.cell(index).name for index in cell.called_cells())
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
problems += [f"{name} empty, outside the SRAM" for name in empty if name not in inside_sram]

top = layout.cell(design)
placed = {}
if top is not None:
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
summary = ", ".join(f"{placed.get(name, 0)} x {name}" for name in blocks.split())
print(f"gds {label}: {len(tops)} top cell ({', '.join(tops)}), {layout.cells()} cells, "
      f"{len(empty)} empty (inside the SRAM), {len(masters.split())} masters found"
      + (f", {summary} placed" if summary else ""))
for problem in problems:
    print(f"gds {label}: {problem}")
sys.exit(1 if problems else 0)
