#!/usr/bin/env python3
import re
import sys

import klayout.db as db

# A copy of a GDS with its first logic cell instance one site to the east.
SITE_UM = 0.054
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
logic = re.compile(r"(?!FILLER|TAPCELL|DECAP)\S+_ASAP7_75t_(R|L|SL)")
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if logic.fullmatch(name):
        break
else:
    sys.exit(f"gds_cell_moved: no logic cell instance in {source}")
before = instance.dcplx_trans.disp
instance.transform(db.DTrans(SITE_UM, 0.0))
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"gds_cell_moved: {name} at ({before.x:.3f}, {before.y:.3f}) moved by {SITE_UM} um")
