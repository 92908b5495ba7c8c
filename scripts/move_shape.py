# Bad case for the layer comparison: a copy of a GDS with one shape of the top
# cell on the given layer moved sideways.
# klayout -zz -r move_shape.py -rd in_gds=A -rd out_gds=B -rd layer=19/0 -rd dx_nm=36
import sys

import pya

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()
number, datatype = (int(value) for value in layer.split("/"))
index = layout.find_layer(number, datatype)
shapes = [] if index is None else sorted(top.shapes(index).each(), key=lambda shape: str(shape.bbox()))
if not shapes:
    sys.exit("%s: the top cell has no shape on %s" % (in_gds, layer))
shape = shapes[0]
shape.transform(pya.Trans(int(round(float(dx_nm) / 1000 / layout.dbu)), 0))
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_gds, options)
print("moved %s by %s nm on %s, wrote %s" % (shapes[0].bbox(), dx_nm, layer, out_gds))
