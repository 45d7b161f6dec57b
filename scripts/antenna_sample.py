# One gate under a Metal1 plate, for showing the antenna check both ways.
# klayout -b -r scripts/antenna_sample.py -rd out=FILE -rd plate=UM
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_sample")
activ = layout.layer(1, 0)
gatpoly = layout.layer(5, 0)
cont = layout.layer(6, 0)
metal1 = layout.layer(8, 0)

def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

# 1.0 x 0.5 um gate, contacted on the field poly
box(activ, 0.0, 0.0, 1.0, 2.0)
box(gatpoly, -0.5, 0.75, 1.5, 1.25)
box(gatpoly, 1.5, 0.6, 2.1, 1.4)
box(cont, 1.7, 0.91, 1.86, 1.07)

# plate: its area over the gate's 0.5 um2 is the ratio
plate = float(plate)
box(metal1, 1.6, 0.8, 1.6 + plate, 0.8 + plate)

layout.write(out)
