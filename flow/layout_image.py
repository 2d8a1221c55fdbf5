import os

import klayout.lay as lay

# metal 1 to 6 of the platform's layer map; the outline and marker layers would cover the wires
shown = {19, 20, 30, 40, 50, 60}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# the SRAMs' cell names would cover the strip
view.set_config("text-visible", "false")
view.load_layout(os.environ["GDS"], False)
view.load_layer_props(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyp"))
for layer in view.each_layer():
    layer.visible = layer.source_layer in shown and layer.source_datatype == 0
view.max_hier()
view.zoom_fit()
# BOX="x1 y1 x2 y2" in um shows one window of the layout
if os.environ.get("BOX"):
    import klayout.db as db
    x1, y1, x2, y2 = (float(v) for v in os.environ["BOX"].split())
    view.zoom_box(db.DBox(x1, y1, x2, y2))
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "600")), int(os.environ.get("HEIGHT", "1000")))
