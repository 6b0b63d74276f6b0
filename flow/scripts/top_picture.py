# ============================================================================
# top_picture.py
# PNG of a routed layout from its GDS
# ============================================================================

# Run as: klayout -zz -rd gds=FILE -rd png=FILE -rd lyp=FILE -r top_picture.py

import pya

WIDTH  = 600
HEIGHT = 1800

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# M2 and M3 hide the buses, so only the cells (M1) and the upper metals
# are drawn.
shown = {"M1", "M4", "M5", "M6", "M7"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    words = properties.name.split()
    properties.visible = len(words) >= 2 and words[-1] == "drawing" and words[-2] in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png, WIDTH, HEIGHT)
print("picture: %s" % png)
