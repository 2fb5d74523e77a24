#!/usr/bin/env python3
# ==============================================================================
# check_topmetal2.py
# TopMetal2 shapes and spacing in a GDS
# ==============================================================================

import argparse
import os
import pathlib
import signal
import sys
import xml.etree.ElementTree as ElementTree

NAME = "check_topmetal2"
TIMEOUT_S = 1800

# TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and they
# run side by side for over 50 um.
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

# Purposes that are metal, as named in the kit's layer properties
METAL_PURPOSES = ("drawing", "pin", "filler")


def fail(message):
    print(f"{NAME}: FAIL, {message}")
    sys.exit(1)


def timed_out(signum, frame):
    fail(f"timed out after {TIMEOUT_S} s")


def topmetal2_layers(layer_file):
    if not layer_file.is_file():
        fail(f"{layer_file} is missing")
    try:
        tree = ElementTree.parse(layer_file)
    except ElementTree.ParseError as error:
        fail(f"{layer_file} can't be read: {error}")
    layers = set()
    for entry in tree.iter("properties"):
        name = entry.findtext("name") or ""
        if not name.startswith("TopMetal2."):
            continue
        source = (entry.findtext("source") or "").split("@")[0]
        try:
            layer, datatype = (int(part) for part in source.split("/"))
        except ValueError:
            fail(f"{layer_file}: the source '{source}' of {name} can't be parsed")
        layers.add((layer, datatype, name.split(".", 1)[1]))
    if not layers:
        fail(f"{layer_file} has no TopMetal2 entry")
    return sorted(layers)


def main():
    parser = argparse.ArgumentParser(description="Count TopMetal2 shapes in a GDS and measure TM2.bR.")
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("--top", help="top cell, if the GDS holds several")
    parser.add_argument("--spacing-only", action="store_true",
                        help="allow TopMetal2 shapes and judge only TM2.bR")
    arguments = parser.parse_args()

    signal.signal(signal.SIGALRM, timed_out)
    signal.alarm(TIMEOUT_S)

    try:
        import klayout.db as kdb
    except ImportError as error:
        fail(f"the klayout module can't be imported ({error})")

    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    layer_file = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
    layers = topmetal2_layers(layer_file)

    if not arguments.gds.is_file():
        fail(f"{arguments.gds} is missing")
    layout = kdb.Layout()
    try:
        layout.read(str(arguments.gds))
    except RuntimeError as error:
        fail(f"{arguments.gds} can't be read: {error}")

    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            fail(f"{arguments.gds} has no cell {arguments.top}")
    else:
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            fail(f"{arguments.gds} has {len(tops)} top cells, name one with --top")
        top = layout.cell(tops[0])

    # Shapes and labels on every TopMetal2 purpose
    shapes = 0
    labels = 0
    region = kdb.Region()
    for layer, datatype, purpose in layers:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_text():
                labels += 1
            else:
                shapes += 1
                if purpose in METAL_PURPOSES and (shape.is_box() or shape.is_polygon() or shape.is_path()):
                    region.insert(shape.polygon.transformed(iterator.trans()))
            iterator.next()

    # TM2.bR between merged lines
    violations = 0
    if not region.is_empty():
        dbu = layout.dbu
        merged = region.merged()
        half = int(round(WIDE_UM / 2 / dbu))
        wide = merged.sized(-half).sized(half) & merged
        pairs = merged.space_check(int(round(SPACE_UM / dbu)), False, kdb.Metrics.Projection,
                                   None, int(round(RUN_UM / dbu)) + 1, None)
        wide_edges = wide.edges()
        for pair in pairs.each():
            sides = kdb.Edges([pair.first, pair.second])
            if not sides.interacting(wide_edges).is_empty():
                violations += 1

    numbers = sorted({layer for layer, _, _ in layers})
    counted = f"{shapes} shapes and {labels} labels on TopMetal2 (layer {'/'.join(map(str, numbers))}, {len(layers)} purposes) in {top.name}"
    if violations:
        fail(f"{counted}, {violations} TM2.bR spacing violations")
    if shapes and not arguments.spacing_only:
        fail(f"{counted}, TopMetal2 is left to the chip")
    print(f"{NAME}: PASS, {counted}, 0 TM2.bR spacing violations")


if __name__ == "__main__":
    main()
