# ============================================================================
# layout_picture.py
# PNG picture of a GDS in KLayout
# ============================================================================

import pya

# Set by klayout -rd: gds, layers (the platform's .lyp), png, width

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("bitmap-oversampling", "2")

# Only the routing metals M2 to M6 are shown, since cells and rails fill
# the picture at this scale.
shown = {20, 30, 40, 50, 60}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    view.set_layer_properties(layer, properties)
    layer.next()

box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
size = int(width)
height = max(1, int(size * box.height() / box.width()))
view.save_image(png, size, height)
