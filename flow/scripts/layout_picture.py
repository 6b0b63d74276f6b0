# ============================================================================
# layout_picture.py
# PNG picture of a placed DEF in KLayout
# ============================================================================

import re
import pya

# Set by klayout -rd: database, lefs, png, size, pin_marker, faint

# ----------------------------------------------------------------------------
# Read the DEF
# ----------------------------------------------------------------------------

lef_list = lefs.split()
faint_layers = faint.split()

config = pya.LEFDEFReaderConfiguration()
config.lef_files = lef_list
config.paths_relative_to_cwd = True
# The kit LEFs name a FOREIGN layout, and without one the reader would
# make empty cells, so the LEF outline is always used.
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
config.produce_routing = any(name.endswith(".NET") for name in faint_layers)
config.routing_suffix = ".NET"
config.special_routing_suffix = ".POWER"
config.special_routing_datatype = 5
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_lef_pins = False
config.produce_labels = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_fills = False
config.instance_property_name = "name"
# Only the LEFs named: the top's folder holds abstracts of the top itself
config.read_lef_with_def = False

options = pya.LoadLayoutOptions()
options.lefdef_config = config
options.warn_level = 0

layout = pya.Layout()
layout.read(database, options)
top = layout.top_cell()
dbu = layout.dbu

# ----------------------------------------------------------------------------
# Cell classes from the LEF macros
# ----------------------------------------------------------------------------

macro_class = {}
for path in lef_list:
    with open(path) as lef:
        name = None
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "CLASS":
                macro_class[name] = " ".join(words[1:]).rstrip(" ;")
                name = None

# ----------------------------------------------------------------------------
# Picture layers
# ----------------------------------------------------------------------------

def picture_layer(number, name):
    return layout.layer(pya.LayerInfo(1000 + number, 0, name))

die_layer   = picture_layer(1, "die")
cells_layer = picture_layer(2, "cells")
flops_layer = picture_layer(3, "flip-flops")
pins_layer  = picture_layer(4, "pins")
halo_layer  = picture_layer(5, "label halo")
text_layer  = picture_layer(6, "labels")

# Die area
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
die = top.bbox(outline)
top.shapes(die_layer).insert(die)

# Fill, decap and tap cells are left out, since they cover every free site.
# Flip-flops, latches and clock gates are told apart by their kit names.
sequential = re.compile(r"(ASYNC_)?(S?DF|DHL|DLL|ICG)")
cells = pya.Region()
flops = pya.Region()
blocks = []
for instance in top.each_inst():
    master = instance.cell.name
    kind = macro_class.get(master, "")
    if kind.startswith("BLOCK"):
        blocks.append((master, instance.bbox(), str(instance.property("name"))))
    elif kind.startswith("CORE") and "SPACER" not in kind and "WELLTAP" not in kind:
        (flops if sequential.match(master) else cells).insert(instance.bbox())

top.shapes(cells_layer).insert(cells.merged())
top.shapes(flops_layer).insert(flops.merged())

# One layer for each macro or partition master. Register files are under
# 10 um wide and partitions far wider.
masters = sorted(set(master for master, box, name in blocks))
partitions = [(box, name) for master, box, name in blocks if box.width() * dbu > 50.0]
partition_masters = set(master for master, box, name in blocks if box.width() * dbu > 50.0)
macro_masters = [master for master in masters if master not in partition_masters]
block_layers = {}
for number, master in enumerate(masters):
    block_layers[master] = picture_layer(10 + number, master)
for master, box, name in blocks:
    top.shapes(block_layers[master]).insert(box)

# The view draws an instance smaller than a pixel as a white dot, so the
# instances are removed once their boxes are copied.
top.clear_insts()

# Pins are a few tens of nanometres wide, so each gets a square marker.
# Supply pins are straps many microns long and are skipped.
marker = int(round(float(pin_marker) / dbu))
for index in layout.layer_indexes():
    if not layout.get_info(index).name.endswith(".PIN"):
        continue
    for shape in top.shapes(index).each():
        box = shape.bbox()
        if max(box.width(), box.height()) * dbu > 3.0:
            continue
        top.shapes(pins_layer).insert(pya.Box(box.center(), box.center()).enlarged(marker // 2) & die)

# ----------------------------------------------------------------------------
# Labels
# ----------------------------------------------------------------------------

# Text is drawn as polygons, so its size follows the picture's scale.
generator = pya.TextGenerator.default_generator()

def label(text, centre, height):
    region = generator.text(text, dbu, height / generator.dheight())
    shift = centre - region.bbox().center()
    region.move(shift)
    top.shapes(text_layer).insert(region)
    top.shapes(halo_layer).insert(region.sized(int(height * 0.12 / dbu)))

# Partitions in a top are labelled by instance name, and so is the strip
# north of them. Register files are too narrow for text.
for box, name in partitions:
    label(re.sub(r"^u_", "", name).replace("_", " "), box.center(), box.height() * dbu * 0.16)

if partitions:
    strip = pya.Box(die.left, max(box.top for box, name in partitions), die.right, die.top)
    label("top logic", strip.center(), strip.height() * dbu * 0.25)

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier_levels = 1
view.set_config("background-color", "#101418")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("bitmap-oversampling", "1")
view.clear_layers()

# Listed from bottom to top of the drawing order
def show(index, fill, frame=None, dither=0, width=1):
    info = layout.get_info(index)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

# Partitions lie under the top's lanes, and cells and macros hide the
# straps and lanes, which are drawn faint.
for master in partition_masters:
    show(block_layers[master], 0x23434a, 0x70c0c8, 0, 2)

for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name in faint_layers:
        show(index, 0x56606a if name.endswith(".POWER") else 0x36584f)

show(cells_layer, 0x4d6f96)
show(flops_layer, 0x3a9a8c)

macro_colours = [(0x8a5a20, 0xf0a040), (0x7a3050, 0xf070a0)]
for number, master in enumerate(macro_masters):
    fill, frame = macro_colours[number % len(macro_colours)]
    show(block_layers[master], fill, frame, 0, 2)

# Outlines, pins and labels on top
show(die_layer, 0x101418, 0xa0a0a0, 1)
for master in partition_masters:
    show(block_layers[master], 0x23434a, 0x70c0c8, 1, 2)
show(pins_layer,  0x50e070)
show(halo_layer,  0x101418)
show(text_layer,  0xf0f0f0)

# Long side of the picture takes the given size
long_side = int(size)
box = die.to_dtype(dbu)
if box.width() >= box.height():
    width, height = long_side, max(1, int(round(long_side * box.height() / box.width())))
else:
    width, height = max(1, int(round(long_side * box.width() / box.height()))), long_side
view.zoom_box(box)

# The view leaves the background transparent, which some readers show white.
pixels = view.get_pixels(width, height)
pixels.transparent = False
pixels.write_png(png)
