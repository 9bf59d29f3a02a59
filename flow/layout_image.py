# Knysna-RP layout picture

import glob
import os

import pya

platform = os.environ["PLATFORM_DIR"]
macros = os.environ["MACROS"].split()

# Read the placed DEF over the kit's LEFs
print("layout_image: reading " + def_path)
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = (
    [platform + "/lef/asap7_tech_1x_201209.lef"]
    + sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    + [platform + "/lef/" + name + ".lef" for name in macros]
)
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.produce_via_geometry = False
view = pya.LayoutView()
view.load_layout(os.path.abspath(def_path), options, True)

# Show cells, macros, blockages and pins only
view.clear_layers()
shown = [
    ("OUTLINE", 31, 0, 0xb0b0b0, 1),
    ("PLACEMENT_BLK", 32, 0, 0xe0a000, 5),
    ("M4.PIN", 18, 2, 0xe02020, 0),
    ("M5.PIN", 20, 2, 0xe02020, 0),
    ("M4.OBS", 18, 3, 0x3060c0, 0),
]
for name, layer, datatype, color, dither in shown:
    node = pya.LayerPropertiesNode()
    node.source = "%s %d/%d@1" % (name, layer, datatype)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

# Save a small picture
view.save_image(os.path.abspath(image_path), 800, 420)
print("layout_image: wrote " + image_path)
