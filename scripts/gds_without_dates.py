# Rewrites a GDS without the dates that KLayout stamps into its library and
# cell headers, so that a rebuilt layout gives the same file.
# klayout -zz -r gds_without_dates.py -rd in_gds=A -rd out_gds=B
import pya

layout = pya.Layout()
layout.read(in_gds)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_gds, options)
print("wrote", out_gds)
