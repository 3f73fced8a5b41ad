#!/usr/bin/env python3
# ============================================================================
# outline_extents.py : layout shapes past the die outline
# ============================================================================
# $PYTHON_EXE scripts/outline_extents.py --level NAME --def FINAL.def --gds FINAL.gds
# prints, for each GDS layer with shapes (texts aside) outside the DEF's
# die area, how far they reach past each edge and their area there, as a
# reStructuredText table. It fails where any layer reaches past the outline, or where an
# input is unreadable.
import argparse
import re
import sys

import klayout.db as db

STACK = {19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
                66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2",
                134: "TopMetal2"}
NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 8: "Metal1", 14: "pSD", 31: "NWell",
         189: "prBoundary", **STACK}

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
args = parser.parse_args()

try:
    text = open(args.def_file).read()
except OSError as error:
    sys.exit(f"FAIL  {args.level} outline: {error}")
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
if not units or not die:
    sys.exit(f"FAIL  {args.level} outline: no UNITS or rectangular DIEAREA in {args.def_file}")
scale = 1.0 / int(units.group(1))
x0, y0, x1, y1 = (int(value) * scale for value in die.groups())

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"FAIL  {args.level} outline: {error}")
if len(layout.top_cells()) != 1:
    sys.exit(f"FAIL  {args.level} outline: {args.gds} has {len(layout.top_cells())} top cells")
top = layout.top_cell()
dbu = layout.dbu
outline = db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
far = 10 ** 9
sides = {
    "south": db.Box(-far, -far, far, outline.bottom),
    "north": db.Box(-far, outline.top, far, far),
    "west": db.Box(-far, -far, outline.left, far),
    "east": db.Box(outline.right, -far, far, far),
}

rows = []
failures = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    # Only shapes that overlap the space past an edge are read, so the
    # top's four partitions are not flattened whole.
    outside = db.Region()
    for box in sides.values():
        shapes = top.begin_shapes_rec_overlapping(index, box)
        shapes.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
        outside += db.Region(shapes)
    outside = outside - db.Region(outline)
    if outside.is_empty():
        continue
    reach = []
    for side, box in sides.items():
        part = outside & db.Region(box)
        if part.is_empty():
            continue
        bounds = part.bbox()
        depth = {"south": outline.bottom - bounds.bottom, "north": bounds.top - outline.top,
                 "west": outline.left - bounds.left, "east": bounds.right - outline.right}[side]
        reach.append(f"{side} {depth * dbu:.3f}")
    name = NAMES.get(info.layer, "")
    rows.append((f"{info.layer}/{info.datatype}", name, ", ".join(reach), f"{outside.area() * dbu * dbu:.2f}"))
    failures.append(f"{name} {info.layer}/{info.datatype} reaches {', '.join(reach)} um past the outline")

header = ("layer", "name", "past the outline (um)", "area outside (um2)")
widths = [max(len(row[i]) for row in rows + [header]) for i in range(4)]
rule = " ".join("=" * width for width in widths)
print(f"{args.level}: shapes past the die outline {x0:g} {y0:g} {x1:g} {y1:g} of {args.gds}\n")
print(rule)
print(" ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip())
print(rule)
for row in sorted(rows, key=lambda row: [int(part) for part in row[0].split("/")]):
    print(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
print(rule)
for failure in failures:
    print(f"FAIL  {args.level} outline: {failure}", file=sys.stderr)
if failures:
    sys.exit(1)
print(f"PASS  {args.level} outline: no shape reaches past the outline", file=sys.stderr)
