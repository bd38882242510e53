import sys

import klayout.db as db

# A 6 um line runs 4 um beside a strap for 200 um, which breaks TM2.bR. The two 4.8 um straps 2 um
# apart and the short wide stub are legal and must not be reported.
LINES_UM = [
    (0.0, 0.0, 1000.0, 4.8),
    (0.0, 6.8, 1000.0, 11.6),
    (100.0, 15.6, 300.0, 21.6),
    (500.0, 14.6, 540.0, 20.6),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("wide_pair")
layer = layout.layer(134, 0)
for left, bottom, right, top_edge in LINES_UM:
    top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))
layout.write(sys.argv[1])
