import sys

import klayout.db as db

# two 6 um TopMetal2 lines 3 um apart over 80 um, beside the design
source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
index = layout.layer(134, 0)
for y in (0.0, 9.0):
    box = db.DBox(-200.0, y, -120.0, y + 6.0)
    top.shapes(index).insert(box.to_itype(layout.dbu))
layout.write(target)
