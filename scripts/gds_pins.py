# ==============================================================================
# gds_pins.py    Pin shapes of the top cell copied to drawing
# ==============================================================================

# Run as: klayout -zz -rd input=IN.gds -rd output=OUT.gds -rd top=NAME -r gds_pins.py
# The flow streams pins on the pin datatype alone, where KLayout's rules and a
# parent's wires see no metal.

import sys

import pya

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

# li1 and met1 to met5
METAL_LAYERS = (67, 68, 69, 70, 71, 72)

layout = pya.Layout()
layout.read(input)
if not layout.has_cell(top):
    print(f"gds_pins: no cell {top} in {input}", file=sys.stderr)
    sys.exit(1)
cell = layout.cell(top)

copied = 0
for number in METAL_LAYERS:
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    drawing = layout.layer(number, DRAWING_DATATYPE)
    for shape in cell.shapes(pins).each():
        cell.shapes(drawing).insert(shape)
        copied += 1

if copied == 0:
    print(f"gds_pins: {top} has no pin shapes", file=sys.stderr)
    sys.exit(1)

layout.write(output)
print(f"gds_pins: {copied} pin shapes of {top} copied to datatype {DRAWING_DATATYPE}")
