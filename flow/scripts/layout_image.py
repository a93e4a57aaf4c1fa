# Picture of a placed or routed level from instance_boxes.tcl's list:
#   klayout -zz -r flow/scripts/layout_image.py -rd boxes=boxes.txt -rd out=IMAGE.png [-rd width=600]
import pya

width = int(globals().get("width", "600"))
colors = [0xd62728, 0x1f77b4, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}

for line in open(boxes):
    group, *numbers = line.split()
    x0, y0, x1, y1 = (float(number) for number in numbers)
    if group not in layers:
        layers[group] = layout.layer(len(layers) + 1, 0, group)
    top.shapes(layers[group]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"

# One colour a group: the die as a frame, macros grey, each unit its own colour
for number, group in enumerate(layers):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % (number + 1)
    node.name = group
    if group == "die":
        node.frame_color = 0x000000
        node.fill_color = 0xffffff
        node.dither_pattern = 1
    elif group == "macro":
        node.frame_color = 0x404040
        node.fill_color = 0xa0a0a0
        node.dither_pattern = 0
    else:
        color = colors[(number - 2) % len(colors)]
        node.frame_color = color
        node.fill_color = color
        node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.max_hier()
view.save_image(out, width, width)
print(" ".join("%s" % group for group in layers))
