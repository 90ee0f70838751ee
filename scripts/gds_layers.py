#!/usr/bin/env python3
"""Layers of a GDS"""

import sys

import klayout.db as db

# Keep only the named layers of a layout
# A rule deck then checks those layers over the whole block in a fraction
# of the time that the cell layers take.
if len(sys.argv) < 4:
    sys.exit("usage: gds_layers.py IN.gds OUT.gds LAYER[/DATATYPE] ...")
source, target = sys.argv[1], sys.argv[2]
wanted = set()
for item in sys.argv[3:]:
    layer, _, datatype = item.partition("/")
    wanted.add((int(layer), int(datatype or 0)))

layout = db.Layout()
layout.read(source)
kept = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if (info.layer, info.datatype) in wanted:
        kept += 1
    else:
        layout.delete_layer(index)
if kept != len(wanted):
    sys.exit(f"gds_layers: {len(wanted) - kept} of the named layers are not in {source}")
layout.write(target)
print(f"Layers: {kept} kept of {source} in {target}")
