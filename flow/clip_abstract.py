#!/usr/bin/env python3
# ============================================================================
# clip_abstract.py : abstract obstructions held to the macro outline
# ============================================================================
# The abstract writer bloats every occupied layer to the bounding box of the
# whole layout, which takes in the Metal1 rails of the outermost rows. Those
# rails reach 0.22 um past the outline, as the cells' own rails do, so
# Metal1 keeps its obstruction; every other layer holds no shape outside
# the outline and is clipped to it.
import re
import sys

KEEP = {"Metal1"}

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
if size is None:
    sys.exit(f"clip_abstract.py: no SIZE in {source}")
width, height = float(size.group(1)), float(size.group(2))

lines = []
layer = None
clipped = 0
for line in text.splitlines():
    found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
    if found:
        layer = found.group(1)
    rect = re.match(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
    if rect and layer not in KEEP:
        x0, y0, x1, y1 = (float(value) for value in rect.groups()[1:])
        box = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
        if box != (x0, y0, x1, y1):
            if box[0] >= box[2] or box[1] >= box[3]:
                sys.exit(f"clip_abstract.py: {layer} shape {x0} {y0} {x1} {y1} lies wholly outside")
            line = rect.group(1) + " ".join(f"{value:g}" for value in box) + " ;"
            clipped += 1
    elif line.strip().startswith(("RECT", "POLYGON")) and not (rect and layer in KEEP):
        sys.exit(f"clip_abstract.py: unparsed line: {line.strip()}")
    lines.append(line)

open(target, "w").write("\n".join(lines) + "\n")
print(f"clip_abstract.py: {clipped} shapes clipped to {width:g} x {height:g}")
