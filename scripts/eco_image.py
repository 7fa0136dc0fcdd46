# Picture of the changed top, rendered by klayout -zz: cell outlines, the
# TopMetal1 straps and pins, every spare cell in grey and the spares that
# design revision 2 takes in red, drawn large enough to show at this scale
import os
import re

import pya

platform = os.path.abspath(os.environ["ORFS_PLATFORM"])
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (189/4)"
config.instance_property_name = "name"
options.lefdef_config = config

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()

# spares taken, from the change's spare_use table
with open(os.environ["SPARE_USE"]) as file:
    table = re.search(r"set spare_use \{(.*?)\n\}", file.read(), re.S).group(1)
taken = set(re.findall(r"\{(spare_c\d+_\w+)\s", table))

spare = layout.layer(255, 1)
used = layout.layer(255, 0)
found = set()
for instance in top.each_inst():
    name = instance.property("name")
    if name is None or not str(name).startswith("spare_"):
        continue
    if str(name) in taken:
        top.shapes(used).insert(instance.bbox().enlarged(int(round(30.0 / layout.dbu))))
        found.add(str(name))
    else:
        top.shapes(spare).insert(instance.bbox().enlarged(int(round(3.0 / layout.dbu))))
missing = taken - found
if missing:
    raise SystemExit(f"eco_image: spares not found: {sorted(missing)}")
print(f"eco_image: {len(found)} spares taken marked")

colors = {(189, 4): 0x2050b0, (126, 0): 0xd08000, (255, 1): 0x909090, (255, 0): 0xe02020}
view = pya.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("inst-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for key, color in colors.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{key[0]}/{key[1]}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "1200")), int(os.environ.get("HEIGHT", "820")))
