# ============================================================================
# unit_area.py : cells and area of a netlist by unit
# ============================================================================
# unit_area.py [--box MODULE].. NETLIST LIBERTY.. prints, for each instance of the top
# module, its cells and cell area with everything below it. A flat netlist
# is split by the first part of each instance name. A cell that neither a
# library nor the netlist defines is reported, and fails the run.
import collections
import re
import sys

arguments = sys.argv[1:]
boxes = set()
while arguments[0] == "--box":
    boxes.add(arguments[1])
    arguments = arguments[2:]
netlist, libraries = arguments[0], arguments[1:]

areas = {}
for library in libraries:
    cell = None
    for line in open(library, errors="replace"):
        found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
        if found and cell and cell not in areas:
            areas[cell] = float(found.group(1))

keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
text = open(netlist).read()
bodies = {}
for found in re.finditer(r"^\s*module\s+(\\\S+|[\w$]+)(.*?)^\s*endmodule", text, re.M | re.S):
    name = found.group(1).lstrip("\\")
    instances = []
    for master, inst in re.findall(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\(", found.group(2), re.M):
        if master not in keywords:
            instances.append((master.lstrip("\\"), inst.lstrip("\\")))
    bodies[name] = instances

unmapped = collections.Counter()
totals = {}


def total(module):
    if module in totals:
        return totals[module]
    cells, area = 0, 0.0
    for master, _ in bodies[module]:
        if master in boxes:
            cells += 1
        elif master in areas:
            cells, area = cells + 1, area + areas[master]
        elif master in bodies:
            below = total(master)
            cells, area = cells + below[0], area + below[1]
        else:
            unmapped[master] += 1
            cells += 1
    totals[module] = (cells, area)
    return totals[module]


top = [m for m in bodies if all(m != master for body in bodies.values() for master, _ in body)]
top = top[0] if len(top) == 1 else max(bodies, key=lambda m: len(bodies[m]))
units = collections.defaultdict(lambda: [0, 0.0])
for master, inst in bodies[top]:
    if master in boxes:
        unit = inst
        cells, area = 1, 0.0
    elif master in bodies:
        unit = inst
        cells, area = total(master)
    else:
        unit = inst.split(".")[0] if "." in inst else "(top logic)"
        cells, area = 1, areas.get(master, 0.0)
        if master not in areas and master not in boxes:
            unmapped[master] += 1
    units[unit][0] += cells
    units[unit][1] += area

print(f"{'unit':32s} {'cells':>8s} {'area_um2':>12s}")
for unit, (cells, area) in sorted(units.items(), key=lambda item: -item[1][1]):
    print(f"{unit:32s} {cells:8d} {area:12.0f}")
print(f"{'total':32s} {sum(c for c, _ in units.values()):8d} {sum(a for _, a in units.values()):12.0f}")
for master, count in unmapped.items():
    print(f"unmapped cell {master}: {count}")
sys.exit(1 if unmapped else 0)
