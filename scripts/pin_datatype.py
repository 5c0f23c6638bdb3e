"""Copy the pin shapes of a GDS from datatype 16 to datatype 20 on every metal, in place."""
import sys

import klayout.db as db

PIN = 16
LABEL_PIN = 20
METALS = (68, 69, 70, 71, 72)  # met1 to met5

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
copied = 0
for layer in METALS:
    source = layout.find_layer(layer, PIN)
    if source is None:
        continue
    target = layout.layer(layer, LABEL_PIN)
    for shape in top.shapes(source).each():
        top.shapes(target).insert(shape)
        copied += 1
if copied == 0:
    sys.exit(f"{sys.argv[1]}: no pin shapes on datatype {PIN}")
layout.write(sys.argv[1])
print(f"{sys.argv[1]}: {copied} pin shapes copied to datatype {LABEL_PIN}")
