# ============================================================================
# unit_area.py : cells and area of a flat netlist by unit
# ============================================================================
import collections
import re
import sys

netlist, libraries = sys.argv[1], sys.argv[2:]

# Cell areas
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

# Instances
keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
modules, cells, unmapped = set(), collections.Counter(), collections.Counter()
area = collections.Counter()
text = open(netlist).read()
modules = set(re.findall(r"^\s*module\s+([\w$\\.]+)", text, re.M))
for master, name in re.findall(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\(", text, re.M):
    if master in keywords:
        continue
    name = name.lstrip("\\")
    unit = name.split(".")[0] if "." in name else "(own logic)"
    if master in areas:
        cells[unit] += 1
        area[unit] += areas[master]
    elif master in modules:
        cells[unit] += 1
    else:
        unmapped[master] += 1

print(f"{'unit':32s} {'cells':>8s} {'area_um2':>12s}")
for unit in sorted(cells, key=lambda u: -area[u]):
    print(f"{unit:32s} {cells[unit]:8d} {area[unit]:12.0f}")
print(f"{'total':32s} {sum(cells.values()):8d} {sum(area.values()):12.0f}")
if unmapped:
    for master, count in unmapped.items():
        print(f"unmapped cell {master}: {count}")
    sys.exit(1)
