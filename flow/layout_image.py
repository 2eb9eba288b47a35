import pya

# colors by unit, from the instance list that the placed report writes
colors = {
    "macro": 0x303030, "dpd_path": 0x1f77b4, "lms": 0xd62728, "capture": 0xff7f0e,
    "packets": 0x2ca02c, "shadows": 0x9467bd, "ports": 0x8c564b, "clocks": 0xe377c2,
    "other": 0xb0b0b0}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {unit: layout.layer(index, 0) for index, unit in enumerate(colors)}
with open(cells_path) as cells:
    for line in cells:
        unit, x1, y1, x2, y2 = line.split()
        unit = unit if unit in layers else "other"
        top.shapes(layers[unit]).insert(pya.Box(int(x1), int(y1), int(x2), int(y2)))
with open(die_path) as die:
    x1, y1, x2, y2 = (int(value) for value in die.read().split())
    for edge in (pya.Box(x1, y1, x2, y1 + 200), pya.Box(x1, y2 - 200, x2, y2),
                 pya.Box(x1, y1, x1 + 200, y2), pya.Box(x2 - 200, y1, x2, y2)):
        top.shapes(layers["macro"]).insert(edge)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
for unit, index in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.fill_color = colors[unit]
    properties.frame_color = colors[unit]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png_path, int(width), int(height))
