# Layout picture of a placed DEF, rendered by klayout -zz
#
# Only cell outlines, the signal pins on Metal4 and the TopMetal1 straps are
# drawn, since the Metal1 rails would cover every cell at this scale.
import os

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
options.lefdef_config = config

layout = pya.Layout()
layout.read(os.environ["DEF"], options)

view = pya.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("inst-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
colors = {(189, 4): 0x2050b0, (126, 0): 0xd08000, (50, 2): 0x10a010, (50, 0): 0x10a010}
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
