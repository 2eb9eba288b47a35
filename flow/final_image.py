import pya

# routing layers by the platform's GDS numbers, lowest first
layers = [(20, "M2", 0x9ecae1), (30, "M3", 0x74c476), (40, "M4", 0xfd8d3c), (50, "M5", 0x9e9ac8),
          (60, "M6", 0xe377c2), (70, "M7", 0x8c564b)]

layout = pya.Layout()
layout.read(gds_path)
top = layout.top_cell()

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
for number, name, color in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png_path, int(width), int(height))
