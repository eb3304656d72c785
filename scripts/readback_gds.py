# ==============================================================================
# readback_gds.py    GDS outline and pins against the abstract LEF
# ==============================================================================

# Run as: klayout -zz -rd lef=BLOCK.lef -rd gds=BLOCK.gds -r readback_gds.py

import os
import sys

import pya

# sky130 GDS layers: li1 and met1 to met5, with their pin and label datatypes
# and the metal fill layers
GDS_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
FILL_LAYERS = {"met1": (36, 28), "met2": (41, 28), "met3": (34, 28), "met4": (51, 28), "met5": (59, 28)}
DRAWING_DATATYPE = 20
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
BOUNDARY = (235, 4)


def fail(message):
    print(f"FAIL views-readback: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

PIN_KEYWORDS = ("DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "END") + tuple(
    "ANTENNA" + kind for kind in ("MODEL", "GATEAREA", "DIFFAREA", "PARTIALMETALAREA",
                                  "PARTIALMETALSIDEAREA", "PARTIALCUTAREA", "MAXAREACAR",
                                  "MAXSIDEAREACAR", "MAXCUTCAR"))
HEADER_KEYWORDS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END",
                   "MACRO", "FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE", "PIN", "OBS")


def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": []}
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            try:
                if pin is not None:
                    if keyword not in PIN_KEYWORDS:
                        raise ValueError
                    if keyword == "END" and words[1:] == [pin["name"]]:
                        pin = None
                    elif keyword == "USE":
                        pin["use"] = words[1]
                    elif keyword == "LAYER":
                        layer = words[1]
                    elif keyword == "RECT":
                        pin["rects"].append((layer, tuple(float(value) for value in words[1:5])))
                    continue
                if in_obstruction:
                    if keyword == "END":
                        in_obstruction = False
                    elif keyword == "LAYER":
                        layer = words[1]
                    elif keyword == "RECT":
                        macro["obstructions"].append(
                            (layer, tuple(float(value) for value in words[1:5])))
                    else:
                        raise ValueError
                    continue
                if keyword not in HEADER_KEYWORDS:
                    raise ValueError
                if keyword == "MACRO":
                    macro["name"] = words[1]
                elif keyword == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif keyword == "PIN":
                    pin = {"name": words[1], "use": "SIGNAL", "rects": []}
                    macro["pins"][words[1]] = pin
                elif keyword == "OBS":
                    in_obstruction = True
            except (ValueError, IndexError):
                fail(f"unparsed line {number} in {path}: {raw.strip()}")
    if macro["name"] is None or macro["size"] is None:
        fail(f"no macro with a size in {path}")
    return macro


for name in ("lef", "gds"):
    if name not in globals() or not os.path.isfile(globals()[name]):
        fail(f"missing {globals().get(name, name)}")

macro = read_lef(lef)
supplies = [pin["name"] for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND")]
for use in ("POWER", "GROUND"):
    if not any(pin["use"] == use for pin in macro["pins"].values()):
        fail(f"the LEF has no supply pin of use {use}")

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

layout = pya.Layout()
layout.read(gds)
if not layout.has_cell(macro["name"]):
    fail(f"no cell {macro['name']} in {gds}")
cell = layout.cell(macro["name"])
dbu = layout.dbu


def to_box(rect):
    return pya.Box(*(round(value / dbu) for value in rect))


problems = []

boundary = layout.find_layer(*BOUNDARY)
outline = cell.bbox() if boundary is None else cell.bbox_per_layer(boundary)
expected = to_box((0, 0) + macro["size"])
if outline != expected:
    problems.append(f"outline {outline.to_dtype(dbu)} in the GDS, {expected.to_dtype(dbu)} in the LEF")

pin_shapes = {}
labels = {}
for name, number in GDS_LAYERS.items():
    index = layout.find_layer(number, PIN_DATATYPE)
    pin_shapes[name] = pya.Region() if index is None else pya.Region(cell.shapes(index)).merged()
    index = layout.find_layer(number, LABEL_DATATYPE)
    labels[name] = []
    if index is not None:
        for shape in cell.shapes(index).each():
            if shape.is_text():
                labels[name].append((shape.text.string, shape.text.trans.disp))

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

lef_rects = {name: pya.Region() for name in GDS_LAYERS}
shape_count = 0
for pin in macro["pins"].values():
    if not pin["rects"]:
        problems.append(f"pin {pin['name']} has no shape in the LEF")
        continue
    labelled = False
    for layer, rect in pin["rects"]:
        if layer not in GDS_LAYERS:
            problems.append(f"pin {pin['name']} on layer {layer}, which carries no pins")
            continue
        box = to_box(rect)
        lef_rects[layer].insert(box)
        shape_count += 1
        if not (pya.Region(box) - pin_shapes[layer]).is_empty():
            problems.append(f"pin {pin['name']} at {box.to_dtype(dbu)} on {layer} has no pin shape in the GDS")
        if any(text == pin["name"] and box.contains(point) for text, point in labels[layer]):
            labelled = True
    if not labelled:
        problems.append(f"pin {pin['name']} has no label inside its LEF shapes")

for layer, region in pin_shapes.items():
    stray = region - lef_rects[layer]
    if not stray.is_empty():
        problems.append(f"{stray.count()} pin shapes on {layer} in the GDS lie outside the LEF pins, "
                        f"first at {next(stray.each()).bbox().to_dtype(dbu)}")
    for text, point in labels[layer]:
        if text not in macro["pins"]:
            problems.append(f"label {text} on {layer} in the GDS names no LEF pin")

# The obstructions must leave every pin free on its own layer.
for layer, rect in macro["obstructions"]:
    if layer in lef_rects:
        covered = lef_rects[layer] & pya.Region(to_box(rect))
        if not covered.is_empty():
            problems.append(f"obstruction on {layer} over a pin at {covered.bbox().to_dtype(dbu)}")

# On a layer with supply pins alone the chip's straps run in the gaps of the
# obstructions, so the GDS may hold nothing there but the pins.
supply_layers = set(layer for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND")
                    for layer, rect in pin["rects"])
signal_layers = set(layer for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                    for layer, rect in pin["rects"])
for layer in sorted(supply_layers - signal_layers):
    gaps = pya.Region(expected)
    for obstruction_layer, rect in macro["obstructions"]:
        if obstruction_layer == layer:
            gaps -= pya.Region(to_box(rect))
    metal = pya.Region()
    for number, datatype in ((GDS_LAYERS[layer], DRAWING_DATATYPE), FILL_LAYERS.get(layer, (None, None))):
        index = None if number is None else layout.find_layer(number, datatype)
        if index is not None:
            metal += pya.Region(cell.begin_shapes_rec(index))
    stray = (metal & gaps) - lef_rects[layer]
    if not stray.is_empty():
        problems.append(f"{stray.count()} shapes on {layer} in the GDS lie in gaps of the obstructions, "
                        f"first at {next(stray.each()).bbox().to_dtype(dbu)}")

if problems:
    for problem in problems[:10]:
        print(f"  {problem}")
    fail(f"{len(problems)} differences between {os.path.basename(gds)} and {os.path.basename(lef)}, "
         f"first: {problems[0]}")

width, height = macro["size"]
print(f"PASS views-readback: GDS outline {width:g} x {height:g} um and {len(macro['pins'])} pins "
      f"({shape_count} shapes, supplies {' '.join(sorted(supplies))}) match the LEF")
