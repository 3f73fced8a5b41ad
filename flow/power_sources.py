# ============================================================================
# power_sources.py : TopMetal2 strap ends as supply sources for sign-off
# ============================================================================
# power_sources.py GRID.def prints the [power] sources of the top: both ends
# of every TopMetal2 strap of VDD and VSS, where the chip grid feeds them.
# A strap that stops short of the die's west and east edges cannot be fed
# there, so its ends are left out.
import re
import sys

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die_x0, die_x1 = (int(v) for v in re.search(r"DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", text).groups())
section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
print("[power]")
for net in ("VDD", "VSS"):
    body = re.search(r"^\s*- %s\b(.*?);\s*$" % net, section, re.M | re.S).group(1)
    points = []
    for width, x0, y0, x1, y1 in re.findall(
            r"TopMetal2 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", body):
        x1 = x0 if x1 == "*" else x1
        y = int(y0) / units
        if int(x0) == die_x0:
            points.append((int(x0) / units + 1.0, y))
        if int(x1) == die_x1:
            points.append((int(x1) / units - 1.0, y))
    if not points:
        sys.exit(f"power_sources.py: no TopMetal2 strap of {net} reaches a die edge")
    entries = ", ".join(f'["TopMetal2", {x:.2f}, {y:.2f}]' for x, y in sorted(set(points), key=lambda p: (p[1], p[0])))
    print(f"sources.{net} = [{entries}]")
