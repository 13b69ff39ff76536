import pya

# supply nets are special wiring in the DEF and are left out
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.macro_resolution_mode = 1
config.produce_special_routing = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_net_names = True
config.net_property_name = "net"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()


def layer(name):
    found = layout.find_layer(pya.LayerInfo(name))
    return layout.layer(pya.LayerInfo(name)) if found is None else found


# outlines of macros and cells, physical cells dropped
outline = layer("OUTLINE")
macros = layer("MACROS")
cells = layer("CELLS")
heights = {cell.cell_index(): cell.dbbox().height() for cell in layout.each_cell()}
layout.start_changes()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if not cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
        target = macros if heights[cell.cell_index()] > 10 else cells
        cell.shapes(target).insert(cell.shapes(outline))
    cell.shapes(outline).clear()
layout.end_changes()

# clock wiring, by names without the DEF escapes as klayout reads them
clock_nets = set(open(clock_file).read().replace("\\", "").split())
clock = layer("CLOCK")
metals = ["M%d" % level for level in range(1, 8)]
for metal in metals:
    for shape in top.shapes(layer(metal)).each():
        if shape.property("net") in clock_nets:
            top.shapes(clock).insert(shape)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.clear_layers()

# wiring is taken from the top cell alone, because the via cells placed
# there still hold the supply's via stacks and rail vias
# cells are drawn over M1 to M4, whose wiring would hide them at this scale
colors = ["#5a1e1e", "#1e2a5a", "#1e4a1e", "#b09000", "#a040a0", "#008c8c", "#a85a20"]
styles = [("MACROS", "#18222c", "#e0e0e0", None), ("OUTLINE", "#808080", "#808080", 1)]
styles += [(metal, color, color, 1) for metal, color in zip(metals[:4], colors)]
styles += [("CELLS", "#b4bcc4", "#b4bcc4", None)]
styles += [(metal, color, color, 1) for metal, color in zip(metals[4:], colors[4:])]
styles += [("CLOCK", "#40ff40", "#40ff40", 1)]
for name, fill, frame, upper in styles:
    properties = pya.LayerProperties()
    properties.source_layer_index = layer(name)
    properties.source_cellview = 0
    if upper is not None:
        properties.upper_hier_level = upper
    properties.fill_color = int(fill[1:], 16) | 0xff000000
    properties.frame_color = int(frame[1:], 16) | 0xff000000
    properties.dither_pattern = 1 if name == "OUTLINE" else 0
    view.insert_layer(view.end_layers(), properties)

# at most 1600 by 800 pixels, drawn at three times that and averaged
box = top.dbbox()
margin = max(box.width(), box.height()) / 100
box = box.enlarged(margin, margin)
scale = min(1600 / box.width(), 800 / box.height())
view.save_image_with_options(image, round(box.width() * scale), round(box.height() * scale),
                             1, 3, 0, box, False)
