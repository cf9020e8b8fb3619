import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit("no cell %s in %s" % (top_name, source))

# An inverter outline with the SLVT implant, placed once in the top cell.
cell = layout.create_cell("INVx1_ASAP7_75t_SL")
implant = layout.layer(97, 0)
cell.shapes(implant).insert(db.DBox(0, 0, 0.162, 0.27))
top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(10.0, 10.0))))
layout.write(target)
