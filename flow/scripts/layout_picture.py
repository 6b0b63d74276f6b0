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

# Only the routing metals M2 to M7 are shown, each in one solid colour,
# since cells and rails fill the picture at this scale.
colours = {20: 0x3070ff, 30: 0x30c060, 40: 0xe04040, 50: 0xe0c020, 60: 0xc050e0, 70: 0xf0f0f0}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    colour = colours.get(properties.source_layer) if properties.source_datatype == 0 else None
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
size = int(width)
height = max(1, int(size * box.height() / box.width()))
view.save_image(png, size, height)
