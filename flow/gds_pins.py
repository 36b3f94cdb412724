# -----------------------------------------------------------------------------
# gds_pins.py    block pin shapes copied onto drawn metal
# -----------------------------------------------------------------------------

import sys

import klayout.db as db

DRAWN, PIN = 0, 251

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)

# The merge puts the DEF's pins on datatype 251 only, and the DRC deck reads
# metal from datatype 0, so each top-level pin shape is drawn there too.
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN:
        continue
    drawn = layout.layer(info.layer, DRAWN)
    shapes = top.shapes(index)
    for shape in shapes.each():
        if shape.is_text():
            continue
        top.shapes(drawn).insert(shape)
        copied += 1

layout.write(target)
print(f"gds_pins: {copied} pin shapes copied to datatype {DRAWN}")
