# Knysna-RP notch check on the GDS

import re
import sys

import pya

# Read the layout and the notch box in microns
arguments = {name: globals().get(name) for name in ("gds", "notch", "tech", "cells")}
missing = [name for name, value in arguments.items() if not value]
if missing:
    print(f"notch_check: missing -rd {', '.join(missing)}")
    sys.exit(1)
layout = pya.Layout()
layout.read(arguments["gds"])
top = layout.top_cell()
x0, y0, x1, y1 = (float(value) for value in open(arguments["notch"]).read().split())
notch = pya.Box(*(round(value / layout.dbu) for value in (x0, y0, x1, y1)))
print(f"notch_check: {arguments['gds']}, top cell {top.name}, notch {x0} {y0} {x1} {y1} um")

# Collect the mask layers from the kit's layer map and the cell libraries
# The DEF reader also writes markers: the die's bounding box on DIEAREA, and
# placement blockages on a layer that it numbers itself. Both cover the notch
# by construction and are not masks, so only the kit's own layers are checked.
mask_layers = set()
layer_map = open(arguments["tech"]).read()
for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map):
    if name != "DIEAREA":
        mask_layers.add((int(number), int(datatype)))
for path in arguments["cells"].split():
    library = pya.Layout()
    library.read(path)
    for layer_index in library.layer_indexes():
        info = library.get_info(layer_index)
        mask_layers.add((info.layer, info.datatype))

# Count the shapes whose area meets the notch, layer by layer
failures = 0
checked = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    key = (info.layer, info.datatype)
    if key not in mask_layers:
        print(f"notch_check: layer {info.layer}/{info.datatype} is a marker of the DEF reader, skipped")
        continue
    checked += 1
    count = 0
    iterator = top.begin_shapes_rec_overlapping(layer_index, notch)
    while not iterator.at_end():
        shape = iterator.shape()
        if not shape.is_text():
            polygon = shape.polygon.transformed(iterator.trans())
            if (pya.Region(polygon) & pya.Region(notch)).area() > 0:
                count += 1
        iterator.next()
    if count:
        print(f"FAIL  layer {info.layer}/{info.datatype}: {count} shapes in the notch")
        failures += 1

# Report the verdict
if checked == 0:
    print("notch_check: no mask layer found in the layout")
    sys.exit(1)
if failures:
    print(f"notch_check: {failures} of {checked} mask layers reach into the notch")
    sys.exit(1)
print(f"PASS  notch: no shape on any of {checked} mask layers")
