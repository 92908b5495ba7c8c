# Picture of a placed DEF: cell outlines, fences, pins and the upper straps.
# OpenROAD's save_image wrote no file on this machine, so KLayout draws it.
# klayout -zz -r save_image.py -rd def_file=F -rd lefs="A B" -rd png=OUT

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_regions = True
config.region_layer = "REGIONS"

layout = pya.Layout()
layout.read(def_file, options)

# each placed instance as a box; macros on a layer of their own
top = layout.top_cell()
cells_layer = layout.layer(pya.LayerInfo(1000, 0, "CELLS"))
macros_layer = layout.layer(pya.LayerInfo(1001, 0, "MACROS"))
for inst in top.each_inst():
    box = inst.bbox()
    big = box.height() > 2 * layout.dbu ** -1
    top.shapes(macros_layer if big else cells_layer).insert(box)
top.flatten(True)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

colors = {"CELLS": 0x7fa8e8, "MACROS": 0x808080, "OUTLINE": 0x4070c0, "REGIONS": 0xe02020, "M4": 0x9050c0, "M5": 0xc09020,
          "M6": 0x40a040, "M7": 0x20a0a0}
widths = {"REGIONS": 3, "MACROS": 2}
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    base = (info.name or "").split(".")[0]
    if base not in colors:
        continue
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layer_index
    props.fill_color = colors[base]
    props.frame_color = colors[base]
    props.dither_pattern = {"CELLS": 0, "MACROS": 3, "OUTLINE": 1, "REGIONS": 1}.get(base, 5)
    props.width = widths.get(base, 1)
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
box = layout.top_cell().bbox()
width = 2400
view.save_image(png, width, max(200, int(width * box.height() / max(1, box.width()))))
print("wrote", png)
