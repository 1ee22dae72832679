import json
import re
import sys

import klayout.db as db
import klayout.lay as lay

floorplan_path, report_path, log_path, picture = sys.argv[1:5]
floorplan = json.load(open(floorplan_path))

# the router writes no report without overflow, so its log must then say 0
final = re.search(r"Final congestion report:.*?\nTotal .*?(\d+)\s*\n", open(log_path).read(), re.S)
if final is None:
    sys.exit(f"{log_path}: no final congestion report")
logged = int(final.group(1))
try:
    report = open(report_path).read()
except FileNotFoundError:
    if logged:
        sys.exit(f"{report_path} missing with {logged} overflow in the log")
    report = ""
print("overflow in the log", logged)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
die_layer = layout.layer(db.LayerInfo(1, 0, "die"))
macro_layer = layout.layer(db.LayerInfo(2, 0, "macros"))
layers = {kind: layout.layer(db.LayerInfo(10 + index, 0, f"{kind} overflow"))
          for index, kind in enumerate(("Horizontal", "Vertical"))}

top.shapes(die_layer).insert(db.DBox(*floorplan["die_um"]))
for macro in floorplan["macros"]:
    x, y = macro["origin_um"]
    width, height = macro["size_um"]
    top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))

# one box per overflowing global-route cell of the router's report
entry = re.compile(r"violation type: (\w+) congestion.*?overflow:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
total = {"Horizontal": 0, "Vertical": 0}
for kind, overflow, x0, y0, x1, y1 in entry.findall(report):
    total[kind] += int(overflow)
    x, y = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
    # drawn 2 um wide so that a single cell shows at this scale
    top.shapes(layers[kind]).insert(db.DBox(x - 1, y - 1, x + 1, y + 1))
print("overflow", total)

view = lay.LayoutView()
view.show_layout(layout, False)
styles = {die_layer: (0xffffff, 0x000000, 1), macro_layer: (0x808080, 0x404040, 0),
          layers["Horizontal"]: (0xff0000, 0xff0000, 0), layers["Vertical"]: (0x0000ff, 0x0000ff, 0)}
for index, (fill, frame, pattern) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 2 if index in layers.values() else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 1040)
