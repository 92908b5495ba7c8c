# Picture of a finished GDS with every standard cell drawn by its threshold,
# fill and decap cells apart, and outlines for macros that have no layout.
# klayout -zz -r gds_picture.py -rd gds=IN -rd lefs="A B" -rd png=OUT -rd width_px=N -rd note=TEXT
import re
import struct
import zlib

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# cell classes by master name
classes = [
    ("FILL", re.compile(r"^(FILLER|DECAP|TAPCELL)")),
    ("SLVT", re.compile(r"_ASAP7_75t_SL$")),
    ("LVT", re.compile(r"_ASAP7_75t_L$")),
    ("RVT", re.compile(r"_ASAP7_75t_R$")),
]
layers = {name: layout.layer(pya.LayerInfo(1000 + number, 0, name)) for number, (name, _) in enumerate(classes)}
layers["MACRO"] = layout.layer(pya.LayerInfo(1010, 0, "MACRO"))

# Macros without layout (the register files) are empty in the GDS, so their
# outlines come from their LEF at each instance's place.
sizes = {}
for lef in lefs.split():
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = pya.DBox(0, 0, float(width), float(height))

counts = {name: 0 for name in layers}
for parent in layout.each_cell():
    empty = []
    for inst in parent.each_inst():
        child = inst.cell
        name = child.name
        if child.is_empty() and name in sizes:
            parent.shapes(layers["MACRO"]).insert(sizes[name].transformed(inst.dcplx_trans))
            counts["MACRO"] += 1
            empty.append(inst)
            continue
        for label, pattern in classes:
            if pattern.search(name):
                parent.shapes(layers[label]).insert(inst.bbox())
                counts[label] += 1
                break
    # Empty cells would show as labelled boxes.
    for inst in empty:
        inst.delete()
print("instances drawn:", counts)
if not counts["RVT"] or not counts["FILL"]:
    raise SystemExit("no standard cells found in " + gds)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
style = {"FILL": (0xdcdcdc, 0), "RVT": (0x3a6fc4, 0), "LVT": (0x3aa04a, 0), "SLVT": (0xe0502a, 0), "MACRO": (0x505050, 5)}
for name in ("FILL", "RVT", "LVT", "SLVT", "MACRO"):
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layers[name]
    props.fill_color, props.dither_pattern = style[name]
    props.frame_color = style[name][0]
    props.width = 2 if name == "MACRO" else 0
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
box = top.dbbox()
width = int(width_px)
height = int(round(width * box.height() / box.width()))
view.save_image_with_options(png, width, height, 0, 2, 0, box, False)

# a tEXt chunk after the header says how the picture was made
data = open(png, "rb").read()
body = b"Comment\0" + note.encode("latin-1")
chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
header_end = 8 + 25
open(png, "wb").write(data[:header_end] + chunk + data[header_end:])
print("wrote", png, width, "x", height)
