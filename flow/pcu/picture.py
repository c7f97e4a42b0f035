# Pictures of the top for the run records: the layout of a DEF, or a demand map of a global route
# klayout -zz -rd def_path=DEF -rd lefs="LEF ..." -rd out=PNG -r flow/pcu/picture.py
# klayout -zz -rd demand=CSV [-rd layers="M5 M6 M7"] -rd out=PNG -r flow/pcu/picture.py
import csv
import pya

WIDTH, HEIGHT = 1600, 900


def layout_picture(def_path, lef_paths, out_path):
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_paths.split()
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_via_geometry = False
    # The supply grid hides the cells, macros and tiles
    options.lefdef_config.produce_special_routing = False
    view = pya.LayoutView()
    view.load_layout(def_path, options, True)
    view.max_hier()
    view.add_missing_layers()
    view.zoom_fit()
    view.save_image(out_path, WIDTH, HEIGHT)


# Demand over usable tracks, and the colour of each band
SHADES = [(0.5, 0x2c7bb6), (0.75, 0xabd9e9), (0.9, 0xfdae61), (1.0, 0xf46d43), (None, 0xd7191c)]


def demand_picture(csv_path, out_path, layer_names):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pcu_m6_demand")
    blocks = layout.layer(1, 0)
    shade_layers = [layout.layer(10 + index, 0) for index in range(len(SHADES))]
    # Each bin takes the highest share of the layers drawn
    shares = {}
    with open(csv_path) as table:
        for row in csv.DictReader(table):
            box = pya.DBox(float(row["x0_um"]), float(row["y0_um"]), float(row["x1_um"]), float(row["y1_um"]))
            if row["layer"] == "block":
                top.shapes(blocks).insert(box)
            elif row["layer"] in layer_names and int(row["capacity"]) > 0:
                share = int(row["demand"]) / int(row["capacity"])
                shares[box] = max(share, shares.get(box, 0.0))
    for box, share in shares.items():
        index = next(i for i, (limit, _) in enumerate(SHADES) if limit is None or share <= limit)
        top.shapes(shade_layers[index]).insert(box)
    # Legend beside the map
    labels = layout.layer(2, 0)
    legend = [" ".join(layer_names) + " demand over usable tracks:", "up to 50%", "up to 75%", "up to 90%",
              "up to 100%", "over 100%"]
    bounds = top.dbbox()
    size = max(bounds.width(), bounds.height()) / 40
    for index, text in enumerate(legend):
        y = bounds.top - 2 * size * index
        x = bounds.right + 2 * size
        top.shapes(labels).insert(pya.DText(text, pya.DTrans(x + 1.5 * size, y)))
        if index:
            top.shapes(shade_layers[index - 1]).insert(pya.DBox(x, y, x + size, y + size))
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.clear_layers()
    for index, (_, colour) in enumerate(SHADES):
        node = pya.LayerPropertiesNode()
        node.source = "%d/0" % (10 + index)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    node = pya.LayerPropertiesNode()
    node.source = "1/0"
    node.fill_color = 0x000000
    node.frame_color = 0x000000
    node.dither_pattern = 1
    node.width = 2
    view.insert_layer(view.end_layers(), node)
    node = pya.LayerPropertiesNode()
    node.source = "2/0"
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(out_path, WIDTH, HEIGHT)


if "demand" in globals():
    demand_picture(demand, out, globals().get("layers", "M6").split())
else:
    layout_picture(def_path, lefs, out)
