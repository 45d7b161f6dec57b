# Layout picture from the boxes that scripts/layout_boxes.tcl writes, with the
# gcells of a global router's congestion report over them if one is given
# klayout -zz -r scripts/layout_picture.py -rd boxes=FILE -rd png=FILE [-rd congestion=FILE]

import re

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
outline = layout.layer(1, 0)
macros = layout.layer(2, 0)
cells = layout.layer(3, 0)
overflow = layout.layer(4, 0)

with open(boxes) as lines:
    for line in lines:
        words = line.split()
        numbers = [int(word) for word in words[1:]]
        if words[0] == "die":
            points = [pya.Point(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)]
            top.shapes(outline).insert(pya.Polygon(points))
        elif words[0] == "macro":
            top.shapes(macros).insert(pya.Box(*numbers))
        else:
            top.shapes(cells).insert(pya.Box(*numbers))

# congestion report boxes, in microns
if "congestion" in globals():
    with open(congestion) as report:
        for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report.read()):
            corners = [round(float(value) / layout.dbu) for value in match.groups()]
            top.shapes(overflow).insert(pya.Box(*corners))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

colours = {outline: (0x000000, 0xf0f0f0), macros: (0x1f4e9c, 0xa8c1ea), cells: (0xc0392b, 0xc0392b),
           overflow: (0x111111, 0x111111)}
for layer, (frame, fill) in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
box = top.dbbox()
width = 1200
height = int(width * box.height() / box.width()) + 1
view.save_image_with_options(png, width, height, 0, 0, 0, box, False)
