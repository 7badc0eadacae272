import pya

boxes_file, picture = boxes, picture

colors = {
    "macro": 0x808080,
    "u_front": 0x1f77b4,
    "u_strip": 0x17becf,
    "u_fetch": 0x2ca02c,
    "g_lane": 0xff7f0e,
    "u_repair": 0x9467bd,
    "u_out": 0xd62728,
    "u_reset_sync": 0x000000,
    "other": 0xbcbd22,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("acu")
layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(colors)}
outline = layout.layer(100, 0)

with open(boxes_file) as lines:
    for line in lines:
        unit, *numbers = line.split()
        x0, y0, x1, y1 = (float(number) for number in numbers)
        box = pya.DBox(x0, y0, x1, y1)
        if unit == "die":
            top.shapes(outline).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                                                  pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.6))
        else:
            top.shapes(layers[unit]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "acu"
for unit, layer in list(layers.items()) + [("die", outline)]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    color = colors.get(unit, 0x000000)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.name = unit
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1000, 640)
