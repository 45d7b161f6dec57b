# Layout picture of the changed partition, new cells marked
# klayout -zz -r flow/dbs_lane_eco/picture.py -rd boxes=FILE -rd png=FILE

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("die", "macro", "cell", "new"), 1)}

# New cells are drawn 4 um wider on every side, or they would vanish at this
# scale.
margin = 4000
with open(boxes) as lines:
    for line in lines:
        kind, *numbers = line.split()
        box = pya.Box(*[int(number) for number in numbers])
        if kind == "new":
            box = box.enlarged(margin, margin)
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

colours = {"die": (0x000000, 0xf4f4f4), "macro": (0x1f4e9c, 0xa8c1ea), "cell": (0xb0b0b0, 0xd8d8d8),
           "new": (0xc0392b, 0xe74c3c)}
for kind, (frame, fill) in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[kind]).layer}/0@1"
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
