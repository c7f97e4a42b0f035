# Placement picture for the run records, drawn by KLayout without a display from the boxes that layout_image.tcl writes.
# klayout -zz -r flow/common/layout_image.py -rd boxes=X.txt -rd png=X.png

import pya

colors = {"die": 0x000000, "physical": 0xB0B0B0, "other": 0x707070, "config": 0x8E44AD, "ports": 0x16A085,
          "stage0": 0x2E86C1, "stage1": 0xE67E22, "stage2": 0x27AE60, "stage3": 0xC0392B, "stage4": 0xD4AC0D,
          "vdd": 0xF1C40F, "vss": 0x5D6D7E, "pin": 0xFF0000}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
with open(boxes) as lines:
    for line in lines:
        group, *corners = line.split()
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        x0, y0, x1, y1 = map(float, corners)
        if group == "die":
            top.shapes(layers[group]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                                                        pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.1))
        else:
            top.shapes(layers[group]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for group in ["physical", "other", "config", "ports", "stage0", "stage1", "stage2", "stage3", "stage4", "vdd", "vss",
              "pin", "die"]:
    if group not in layers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layers[group] + 1}/0@1"
    properties.fill_color = colors[group]
    properties.frame_color = colors[group]
    properties.dither_pattern = 0
    properties.transparent = group in ("vdd", "vss")
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 1000, 1000)
