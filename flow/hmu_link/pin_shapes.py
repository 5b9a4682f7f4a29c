# Pin shapes onto the drawn metal of the top cell
#   klayout -b -r pin_shapes.py -rd input=IN.gds -rd output=OUT.gds

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

layout = db.Layout()
layout.read(input)
top = layout.top_cell()

copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawn = layout.layer(info.layer, DRAWN_DATATYPE)
    for shape in top.shapes(index).each():
        top.shapes(drawn).insert(shape)
        copied += 1

layout.write(output)
print(f"pin shapes: {copied} copied onto datatype {DRAWN_DATATYPE} in {top.name}")
