"""Pin shapes onto the drawing datatype."""

import sys

import klayout.db as db

PIN_DATATYPE = 2
DRAWING_DATATYPE = 0

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# Copy each pin shape of the top cell onto its metal's drawing datatype,
# so that wires of the level above meet metal at every pin
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawing = layout.layer(info.layer, DRAWING_DATATYPE)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1

layout.write(target)
print(f"gds pins: {copied} pin shapes of {top.name} copied to the drawing datatype, wrote {target}")
