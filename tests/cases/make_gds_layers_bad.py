# Writes a small GDS with shapes on M1, M7, V7 and M8 for the layer check.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("gds_layers_bad")
for layer, datatype in ((19, 0), (70, 0), (75, 0), (80, 251)):
    index = layout.layer(layer, datatype)
    top.shapes(index).insert(db.Box(0, 0, 1000, 1000))
layout.write(sys.argv[1])
