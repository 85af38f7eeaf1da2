# Pin shapes into drawing

import sys

import klayout.db as db

# sky130 metals as GDS layer numbers: li1, met1 to met5
METALS = (67, 68, 69, 70, 71, 72)
PIN = 16
DRAWING = 20

if len(sys.argv) != 3:
    sys.exit("usage: gds_pins.py IN.gds OUT.gds")
source, target = sys.argv[1:]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
print(f"gds_pins: {source}, top cell {top.name}")

# Copy the top cell's pin shapes onto the drawing layer of their metal, so
# that a parent's wires find metal under each pin
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in METALS or info.datatype != PIN:
        continue
    shapes = top.shapes(index)
    if shapes.is_empty():
        continue
    drawing = layout.layer(info.layer, DRAWING)
    for shape in shapes.each():
        top.shapes(drawing).insert(shape)
    print(f"gds_pins: {shapes.size()} pin shapes on {info.layer}/{PIN} into {info.layer}/{DRAWING}")
    copied += shapes.size()

if copied == 0:
    sys.exit("gds_pins: no pin shapes on datatype 16 in the top cell")

layout.write(target)
print(f"gds_pins: wrote {target} with {copied} pin shapes copied")
