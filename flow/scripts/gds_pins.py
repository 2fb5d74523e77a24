#!/usr/bin/env python3
# ============================================================================
# gds_pins.py  Pin shapes of the top cell drawn on their metal
# ============================================================================

import sys

import klayout.db as kdb

# Metal1 to TopMetal2 as (layer, drawing, pin) in the kit's layer table
METALS = [(8, 0, 2), (10, 0, 2), (30, 0, 2), (50, 0, 2), (67, 0, 2), (126, 0, 2), (134, 0, 2)]

source, target, top_name = sys.argv[1:4]
layout = kdb.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds_pins: {source} has no cell {top_name}")

# The kit's deck (Pin.a to Pin.h) wants every pin shape inside drawn metal of
# its layer. The kit's map normally draws DEF pins on both purposes. Where a
# top-level pin is on the pin purpose alone, the missing metal is added.
added = 0
for number, drawing, pin in METALS:
    pin_index = layout.find_layer(number, pin)
    if pin_index is None:
        continue
    drawing_index = layout.layer(number, drawing)
    pins = kdb.Region(top.shapes(pin_index))
    metal = kdb.Region(top.begin_shapes_rec(drawing_index))
    missing = (pins - metal).merged()
    top.shapes(drawing_index).insert(missing)
    added += missing.count()

layout.write(target)
print(f"gds_pins: {added} pin shapes drawn on their metal in {top_name}")
