import os

import klayout.db as db
import klayout.lay as lay

# fill colors by kind, drawn in this order
colors = {
    "die": "#ffffff", "soft": "#f0d090", "hard": "#f0b0b0", "tap": "#909090",
    "cell_L": "#6080d0", "cell_R": "#60b060", "cell_SL": "#d06060", "macro": "#b0b0b0", "pin": "#000000",
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colors)}
with open(os.environ["BOXES"]) as boxes:
    for line in boxes:
        kind, x0, y0, x1, y1 = line.split()
        top.shapes(layers[kind]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, color in colors.items():
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % list(colors).index(kind)
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = 0x404040 if kind in ("die", "macro") else properties.fill_color
    properties.width = 1
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "600")), int(os.environ.get("HEIGHT", "1000")))
