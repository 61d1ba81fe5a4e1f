#!/usr/bin/env python3
"""TopMetal2 in the block's GDS: the shape count, which must be zero, and the kit's rule TM2.bR."""

import argparse
import json
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    print("check_topmetal: FAIL this Python has no klayout module (the kit's is at $PYTHON_EXE)")
    sys.exit(1)

failures = []


def fail(message):
    failures.append(message)
    print(f"check_topmetal: FAIL {message}")


def finish():
    if failures:
        print(f"check_topmetal: FAIL, {len(failures)} failures")
        sys.exit(1)
    print("check_topmetal: PASS")
    sys.exit(0)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds", help="the block's GDS")
parser.add_argument("--top", help="top cell, where the GDS has several")
args = parser.parse_args()

# Layers and rule values from the kit
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
    finish()
tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
layer_table = os.path.join(tech, "sg13g2.lyp")
rule_table = os.path.join(tech, "drc", "rule_decks", "sg13g2_tech_default.json")
try:
    with open(layer_table) as file:
        layers = {name: (int(layer), int(datatype)) for name, layer, datatype in
                  re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", file.read())}
    with open(rule_table) as file:
        rules = json.load(file)["drc_rules"]
    space, width, run = rules["TM2_bR"], rules["TM2_bR_w"], rules["TM2_bR_cr"]
    metal = layers["TopMetal2.drawing"]
    inductor = layers["IND.drawing"]
except (OSError, KeyError, ValueError) as error:
    fail(f"the kit's layer or rule table is not readable: {error!r}")
    finish()

layout = db.Layout()
try:
    layout.read(args.gds)
except (OSError, RuntimeError) as error:
    fail(f"{args.gds} not read: {error}")
    finish()
if args.top:
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
        finish()
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])}); name one with --top")
        finish()
    top = tops[0]
print(f"check_topmetal: {args.gds}, top cell {top.name}, TopMetal2 on layer {metal[0]}")

# Every shape on any datatype of TopMetal2, counted in place
count = 0
cells = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != metal[0]:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        name = f"{layout.cell(shapes.cell_index()).name} on {info.layer}/{info.datatype}"
        cells[name] = cells.get(name, 0) + 1
        shapes.next()
if count:
    where = ", ".join(f"{number} in {name}" for name, number in sorted(cells.items())[:5])
    fail(f"{count} TopMetal2 shapes in the block: {where}")
else:
    print("check_topmetal: ok   0 TopMetal2 shapes in the block")

# TM2.bR, as the kit's deck has it: lines with a part wider than the width
# (inductors left out) against all TopMetal2 drawing, over a parallel run
# longer than the run length
dbu = layout.dbu
drawing = db.Region(top.begin_shapes_rec(layout.layer(*metal)))
coils = db.Region(top.begin_shapes_rec(layout.layer(*inductor)))
half = round(width / 2 / dbu)
wide = (drawing - coils).sized(-half).sized(half)
pairs = drawing.separation_check(wide, round(space / dbu), min_projection=round(run / dbu) + 1)
rule = f"TM2.bR ({space} um between lines where one is wider than {width} um over a run of more than {run} um)"
if drawing.is_empty():
    print(f"check_topmetal: ok   {rule}: nothing to measure, because the block has no TopMetal2 drawing")
elif pairs.count():
    first = next(iter(pairs)).bbox()
    fail(f"{rule}: {pairs.count()} places too close, against {wide.count()} wide polygons, first at "
         f"({first.left * dbu:.2f}, {first.bottom * dbu:.2f}) um")
else:
    print(f"check_topmetal: ok   {rule}: {drawing.count()} polygons, {wide.count()} wide, none too close")

finish()
