import sys

import klayout.db as kdb

# two 6 um TopMetal2 lines 3 um apart over 100 um, and a pair 40 um long that the rule allows
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("gsd_partition")
metal = layout.layer(134, 0)
for box in ((0, 0, 6, 100), (9, 0, 15, 100), (50, 0, 56, 40), (59, 0, 65, 40)):
    top.shapes(metal).insert(kdb.DBox(*box))
layout.write(sys.argv[1])
