import pya

# kind: fill colour, frame colour, dither pattern
STYLE = {
    "die": (0xffffff, 0x000000, 1),
    "physical": (0xd0d0d0, 0xd0d0d0, 0),
    "cell": (0x909090, 0x909090, 0),
    "group0": (0x2060e0, 0x2060e0, 0),
    "group1": (0xe06020, 0xe06020, 0),
    "group2": (0x20a040, 0x20a040, 0),
    "group3": (0xa020c0, 0xa020c0, 0),
    "group4": (0xc0a000, 0xc0a000, 0),
    "macro": (0x404040, 0x000000, 2),
    "blockage": (0xff0000, 0xff0000, 5),
    "obstruction": (0xff0000, 0xff0000, 9),
    "pin": (0xff0000, 0xff0000, 0),
}

layout = pya.Layout()
layout.dbu = 1.0 / float(dbu)
top = layout.create_cell("TOP")
layers = {}
with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        if kind not in layers:
            layers[kind] = len(layers) + 1
        top.shapes(layout.layer(layers[kind], 0)).insert(pya.Box(*[int(value) for value in corners]))

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "TOP"
for kind in STYLE:
    if kind not in layers:
        continue
    fill, frame, dither = STYLE[kind]
    node = pya.LayerPropertiesNode()
    node.source = f"{layers[kind]}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.bbox()
width = int(width)
view.save_image(image, width, max(200, int(width * box.height() / box.width())))
