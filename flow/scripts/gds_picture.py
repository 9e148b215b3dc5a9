import sys

import pya

# Variables come from klayout -rd: gds_file, image_file, top.
LAYERS = {(68, 20): 0x3050c0, (69, 20): 0xc03030, (70, 20): 0x30a030, (71, 20): 0xc0a020}   # met1 to met4

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.max_hier()
layout = view.cellview(0).layout()
if layout.cell(top) is None:
    print(f"ERROR: {gds_file} has no cell {top}")
    sys.exit(1)
view.clear_layers()
for (number, datatype), color in LAYERS.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(image_file, 2400, 1000)
print(f"wrote {image_file}")
