# Pictures of the top for the run records: the placed cells of a DEF, with the markers of a detailed router's report
# over them if one is given, or a demand map of a global route
# klayout -zz -rd def_path=DEF -rd lefs="LEF ..." [-rd markers=REPORT] -rd out=PNG -r flow/pcu/picture.py
# klayout -zz -rd demand=CSV [-rd layers="M5 M6 M7"] -rd out=PNG -r flow/pcu/picture.py
import csv
import os
import re
import sys
import pya

# The DEF and LEF readers are shared with scripts/router_markers.py
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import router_markers  # noqa: E402

WIDTH, HEIGHT = 1600, 900


def show_layer(view, source, colour, solid=True, width=1):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if solid else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


# Kinds of instance by master name, and their colours; the first match wins, and fill, tap, decap and via cells are
# left out
KINDS = [("pcu_tile", 0xd0d0d0), ("fakeregfile", 0x404040), ("HB", 0xf28e2b), ("ICG", 0xe15759), ("SDF", 0x4e79a7),
         ("BUF", 0x59a14f), ("INV", 0x59a14f), ("", 0xa0cbe8)]
SKIPPED = ("FILLER", "DECAP", "TAPCELL", "VIA")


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
        show_layer(view, "%d/0" % (10 + index), colour)
    show_layer(view, "1/0", 0x000000, solid=False, width=2)
    node = pya.LayerPropertiesNode()
    node.source = "2/0"
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(out_path, WIDTH, HEIGHT)


# A router marker is drawn at least this wide, in um, so that one marker shows at the picture's scale
MARKER_SIZE = 1.0
MARKER_BOX = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\)")


def marker_boxes(report_path):
    boxes = []
    with open(report_path) as report:
        for line in report:
            match = MARKER_BOX.search(line)
            if match:
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
                half_x = max(x1 - x0, MARKER_SIZE) / 2
                half_y = max(y1 - y0, MARKER_SIZE) / 2
                boxes.append(pya.DBox(cx - half_x, cy - half_y, cx + half_x, cy + half_y))
    if not boxes:
        raise RuntimeError("picture: no marker in %s" % report_path)
    return boxes


def placed_cells_picture(def_path, lef_paths, out_path, markers_path=None):
    sizes = router_markers.macro_sizes(lef_paths.split())
    layout = pya.Layout()
    layout.dbu = 0.001
    picture = layout.create_cell("pcu_cells")
    layers = [layout.layer(index + 1, 0) for index in range(len(KINDS))]
    die = layout.layer(100, 0)
    for entry in router_markers.def_components(def_path):
        if entry[0] == "die":
            picture.shapes(die).insert(pya.DBox(*entry[1]))
            continue
        _, _, master, x, y, orientation = entry
        if master.startswith(SKIPPED) or master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        index = next(i for i, (prefix, _) in enumerate(KINDS) if master.startswith(prefix))
        picture.shapes(layers[index]).insert(pya.DBox(x, y, x + width, y + height))
    marker_layer = layout.layer(101, 0)
    if markers_path:
        for box in marker_boxes(markers_path):
            picture.shapes(marker_layer).insert(box)

    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for index, (_, colour) in enumerate(KINDS):
        show_layer(view, "%d/0" % (index + 1), colour)
    show_layer(view, "100/0", 0x000000, solid=False)
    show_layer(view, "101/0", 0xd7191c)
    view.max_hier()
    view.zoom_fit()
    view.save_image(out_path, WIDTH, HEIGHT)


if "demand" in globals():
    demand_picture(demand, out, globals().get("layers", "M6").split())
else:
    placed_cells_picture(def_path, lefs, out, globals().get("markers"))
