import sys

import pya

# Variables come from klayout -rd: before, after (GDS files), top, window (x1,y1,x2,y2 in um),
# image_file. The shapes that differ between the two layouts on li1 to met4 are drawn bright over
# the layout after the change, which is drawn dim.
LAYERS = {(67, 20): ("li1", 0xd0d0d0), (68, 20): ("met1", 0x4080ff), (69, 20): ("met2", 0xff4040),
          (70, 20): ("met3", 0x40e040), (71, 20): ("met4", 0xffc020)}
DIM = {(67, 20): 0x101010, (68, 20): 0x141c2a, (69, 20): 0x2a1414, (70, 20): 0x142a14, (71, 20): 0x2a2414}

x1, y1, x2, y2 = (float(v) for v in window.split(","))
layouts = []
for path in (before, after):
    layout = pya.Layout()
    layout.read(path)
    if layout.cell(top) is None:
        print(f"ERROR: {path} has no cell {top}")
        sys.exit(1)
    layouts.append(layout)

result = pya.Layout()
result.dbu = layouts[1].dbu
cell = result.create_cell(top)
box = pya.DBox(x1, y1, x2, y2).to_itype(result.dbu)
differing = 0
for (number, datatype), (name, color) in LAYERS.items():
    regions = []
    for layout in layouts:
        index = layout.find_layer(number, datatype)
        if index is None:
            print(f"ERROR: no layer {number}/{datatype} in a layout")
            sys.exit(1)
        iterator = layout.top_cell().begin_shapes_rec_touching(index, box.to_dtype(layout.dbu).to_itype(layout.dbu))
        regions.append(pya.Region(iterator) & pya.Region(box))
    changed = regions[0] ^ regions[1]
    differing += changed.count()
    cell.shapes(result.layer(number, datatype)).insert(regions[1])
    cell.shapes(result.layer(number + 100, datatype)).insert(changed)
    print(f"{name}: {changed.count()} differing shapes in the window")

view = pya.LayoutView()
view.show_layout(result, False)
view.max_hier()
view.clear_layers()
for (number, datatype), (name, color) in LAYERS.items():
    for layer, fill in (((number, datatype), DIM[(number, datatype)]), ((number + 100, datatype), color)):
        node = pya.LayerPropertiesNode()
        node.source = f"{layer[0]}/{layer[1]}@1"
        node.fill_color = fill
        node.frame_color = fill
        node.dither_pattern = 0
        node.width = 3 if layer[0] > 100 else 1
        view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.zoom_box(pya.DBox(x1, y1, x2, y2))
view.save_image(image_file, 2000, int(2000 * (y2 - y1) / (x2 - x1)))
print(f"wrote {image_file}, {differing} differing shapes")
