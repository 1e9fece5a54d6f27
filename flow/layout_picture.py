import pya

colors = {
    "die": "#000000",
    "bank": "#9aa7b8",
    "channel": "#d9822b",
    "merge": "#c23030",
    "lanes": "#2b95d6",
    "warp": "#7157d9",
    "control": "#29a634",
    "streams": "#d13913",
    "registers": "#b83211",
    "logic": "#5c7080",
    "pin": "#000000",
    "supply": "#e1b000",
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tbd_integrator")
layers = {}
for index, kind in enumerate(colors):
    layers[kind] = layout.layer(index + 1, 0)

with open(boxes) as stream:
    for line in stream:
        kind, x0, y0, x1, y1 = line.split()
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.Path([pya.Point(box.left, box.bottom), pya.Point(box.right, box.bottom),
                                                      pya.Point(box.right, box.top), pya.Point(box.left, box.top),
                                                      pya.Point(box.left, box.bottom)], 4000))
        else:
            top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "tbd_integrator"
for kind, color in colors.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (list(colors).index(kind) + 1)
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, int(width), int(height))
