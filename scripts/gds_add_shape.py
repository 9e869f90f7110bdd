# a copy of a GDS with one box added to the top cell's M1, a bad input for the mask comparison
# usage: klayout -zz -r scripts/gds_add_shape.py -rd source=A.gds -rd copy=B.gds
import pya

layout = pya.Layout()
layout.read(source)
top = layout.cell("nma")
top.shapes(layout.layer(19, 0)).insert(pya.DBox(80.0, 70.0, 80.5, 70.018))
layout.write(copy)
print(f"masks: {copy} has one M1 box more than {source}")
