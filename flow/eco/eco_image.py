# Picture of an ECO: the start layout's metals in light grey, the added cells in red and the
# resized ones in blue, from the stage's list of outlines
#   klayout -zz -r flow/eco/eco_image.py -rd gds=START.gds -rd boxes=eco_boxes.txt -rd out=IMAGE.png
import pya

width = int(globals().get("width", "800"))
colours = {"added": 0xd00000, "resized": 0x0040ff}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# Start layout: routing layers M2 to M7 only, pale
metals = {20, 30, 40, 50, 60, 70}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_layer in metals
    node.fill_color = 0xd8d8d8
    node.frame_color = 0xd8d8d8
    view.set_layer_properties(layers, node)
    layers.next()

# ECO cells on two layers of their own, drawn a little larger than the cells so that they show
counts = {}
targets = {kind: layout.layer(pya.LayerInfo(1000 + number, 0, kind)) for number, kind in enumerate(colours)}
with open(boxes) as listing:
    for line in listing:
        kind, x0, y0, x1, y1, _ = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1)).enlarged(0.4, 0.4)
        top.shapes(targets[kind]).insert(box)
        counts[kind] = counts.get(kind, 0) + 1
for kind, layer in targets.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{1000 + list(colours).index(kind)}/0@{index + 1}"
    node.fill_color = colours[kind]
    node.frame_color = colours[kind]
    node.dither_pattern = 0
    view.init_layer_properties(node)
    node.fill_color = colours[kind]
    node.frame_color = colours[kind]
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()

box = view.box()
height = int(round(width * box.height() / box.width()))
view.save_image(out, width, height)
print("ECO cells drawn: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
